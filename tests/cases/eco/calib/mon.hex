0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
00213c0bfff82bfb
0000000000000000
0000000000000000
0000000000000000
00315426ffb732c5
0053fb9effd200b4
00415254fffb9e2a
00263c05fffc5176
005dc4e400035bb6
0036a8bc000297d1
0000000000000000
0000000000000000
005aced3ff81cf88
00c016e1ff77950e
00d700e3ffd9c71c
008cd03500125e95
00c5489000486fe1
00748af1002957fe
003b272e001ab591
0000000000000000
00657de3ff8842ba
010521ceff4ecc76
0175b061ffa538b0
0140aa54002e5b70
01553a1400a18120
00b4380e0089fc06
0062245800524d5d
002901fb002c4a0d
00520a29ff78d321
010bf33dff5830d8
01bf9874ff9b4574
01dba05a003ac3d1
01aa926500b6b9d1
00fc579c00c8f9e4
007cc42e008e1d9d
0039a3de004eea31
0047ec31ff647e29
0102846cff4dc7e4
01c288d3ffa12475
0205cb5e003c079d
01b52edd00adcc9d
0115e7fb00bb7b9a
009c3d4a008dc150
004d443e0057bdd4
003b3796ff66dad7
00fb9597ff4b039d
01bdf14affa0a84c
0207ccf8003cd327
01b5102a00ad1372
011172f700b9f505
0093d5860088ad20
0047a644004ea472
0042d1f9ff656d45
00fe7f46ff4e4c97
01be59f0ffa32905
020876b4003e3f1c
01ba2acb00acef43
010f223400b96131
00898309009403e1
002d9b8f00612d84
0035b0e7ff4c17cf
0104110dff35be45
01cbee50ff9eb59e
021077c800404352
01a549d000b4d39e
0116805200b75898
0085f08f00940156
0022aa9f00755ae8
fff28669ff9375d2
0093ed74ff439f58
0189e89eff7d681f
01fc604700389cac
0186b63d00a26769
00f0b41600ba7674
0090efcb009493f3
001dc9ad0073b74e
ffd4da29ffe42126
0010170fff93f71a
00dc5a2eff66875b
01a5fce2ffeeb9f2
0169c6f900380d1e
00dab83900ad264d
00616b22009299bb
0028dcb200807dca
ffe9320500135311
ffb96faeffe6dad8
002f8ce5ff761a6c
01177690ff7bf159
01523225ffa40235
010dc5e300694370
004de4cf009b403f
fff58994007993f1
0069df7e006dd83f
ffa279780033e1b5
ffabca12ff9d1f49
008f7655ff3aad6b
0123eec8ff6c44b9
0141f7fe00302862
0083be2d00aa2daf
ffd7fd320093ee57
00e5d05100c8d2f0
ffe32b0d00ac4336
ff750a2effd655d8
00293708ff372b8d
00fdbeadff641d50
0143f1330037e3d1
009d002200ce7793
ffd6293f00c3a006
010f837c00d6bb90
000ca1c000ee8728
ff76350d001922d3
fffe14afff4622eb
01012e68ff4fc231
01563bef0031f605
00a12c4000e08085
ffbefc4300dbde73
010c14cc00d9c5f7
fffbe1ba00f37d0c
ff52ca530015cb6b
ffe2654fff33419b
00eff504ff0c4e2f
017e45880019022f
00cb477d00dfe445
ffbea52c00d599d7
012e552f00f94a98
fff9df0a0114e6b4
ff2430570010aa4f
ffa8b4acfef964b2
00ee0869febd8e3f
01a4d6ecffe26869
00fd8b4d00ec84c2
ffd7027800e26b52
0147653b0107c797
001fb541014a4a6f
ff203ce0003f5af7
ff875ba2fee38836
00e4db7afe99fad7
01ebc570ffa5f593
015197ca00eb330a
fff5e806011d7bb0
013485ea00ec36f1
00304c850166752f
ff2abdee009371db
ff6a40d9ff1a272b
008c412afebc426e
01eb82d9ff6b67ae
01b53c2700c36501
00493cd5013a4e25
01111b6000ad3acd
003b0aea0138ec7c
ff29bbd600c7267e
ff2b8017ff8615a4
ffff25e1fefe145b
0170e252ff496ae8
01c226ff007860d4
009b9daf012693e8
00a46053006090fa
004abf3400dbb366
ff6031f300a65016
ff0bae10ffc0561a
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
000004f900000693
0000000000000000
0000000000000000
0000000000000000
00000154fffff737
000009b8fffffc47
0000068afffff6ff
00000483ffffeecc
00000864fffffd69
0000025b000003df
0000000000000000
0000000000000000
00000643fffff345
00000aeefffff78b
00000c10fffff57f
00000896ffffea3b
000009e10000034e
000007ff00000bc9
fffffb7fffffffc9
0000000000000000
000009cdffffe0f9
00000b6dfffffdcc
00000f48fffff921
000006beffffef9d
0000143ffffffff1
00000f53000002ba
00000126ffffee0b
000004d800000726
00000b8cffffcf74
ffffeb4f00000d65
0000184dfffff12d
0000089cffffe680
000015ebfffffca8
000013a300000289
000004e7ffffeb5b
000008e0000000f7
00000aeeffffd613
ffffedd3000006e2
00000a62fffff3be
00000ce5ffffe469
000012d7fffffb63
000011250000032f
000002cdffffe931
000005bb00000040
00000e46ffffd690
fffff19000000421
000005d1fffff572
000014afffffea7b
fffff60e00002272
000016f8fffff3ea
ffffff49ffffdd0c
00001013fffff5a7
000007befffffa45
ffffef970000149d
000013cf00000773
00000bb6ffffd44c
ffffedef00000a01
fffff56100001be6
00000696ffffcd0b
00000d21ffffe85e
00001a8f000044b4
ffffe62200003a86
0000109000001906
00001983ffffe898
ffffdd1600002796
00000bb7fffffacd
ffffb5afffffc99f
000027b1ffffe232
ffffa0170000dff1
ffff92ca00009bcb
ffffd28200003a49
fffffc5700000670
ffffd76700003001
0000066efffff863
ffffb90effffc8fc
00002302ffffdd0a
ffff8de00000e27a
ffff814c0000a1f9
ffffc2d000003cf0
fffff36d00000913
ffffda070000180c
00000228ffffe81c
ffffb6d2ffffbfb6
00002717ffffe88b
ffff7ea000010269
ffff7e7400006c4c
ffffb191000000e9
ffffeba1ffffe097
ffff8a90fffff323
ffffe584ffffce7d
ffffa675ffffc239
00000915ffffdcdc
ffff7f4c0001721f
ffffa1290000841c
ffff5bf4ffffc207
ffff7d0affffa6be
fffeba0ffffffb4f
ffff5fc4ffffd4e3
ffff6727ffffa893
ffffe910ffffd7ca
fffea7c100025588
fffff50300010883
ffff9027fffff2bd
fffed22dffff8c1e
fffeb82fffff4a8a
ffff323bfffeff99
ffff47f1ffff2652
fffffd1affff951a
fffcca28ffffdaf6
fffed29b00005c9b
ffff249f00006469
fffe9d5effffb840
fffe6a0affff021a
00003605fffe8c83
00006ba0fffe5724
0000a3dbffff11fa
00041879fffb8cc5
00014b6dfffbc9e1
ffff58b5fffe28b0
fffdaaa1ffff74ac
fffd56c3fffd7fb6
ffffda06fffdbd34
0002851efffec3a0
00034ae8ffff0d90
001c0d2100018417
0010e962fffd46e6
00080411fff9f2ec
00005d83fffc6180
0000638bfffa0983
fffe8841fffc1c9e
00024a5efffe0ffd
000588b3ffff74d0
0039026700030b3d
002bb2aa0003970a
001964a2fffb854a
0009f3e8fff7b2fa
0000cca6fffb2918
fffee0e9fffc7bcb
00027d44fffdf2d7
0005a39dffff6c95
0039ae180004cde6
002b2ca80006bfdc
00185b7efffe66f7
000992b2fff99bc5
fffde68900043ba3
0000413d0002239a
0003f253fffffae6
0006b510fffeec33
003bd28600007582
002d4c19000fbc6e
0013fbe4000da467
0002f5a000072b8c
0023f0a200273811
001b2f5400147044
0017d3350000e988
000ebf9ffffc2747
000657b3000778a4
00212ed100048b9c
00334934000f7238
00308bd200247b68
008bd31800229881
007d97cd00211495
0056536fffffb065
002eee53ffe7892f
ffd30c2a007450b1
ffd5332a004b0211
0013e65b000b61fc
0063816f00048eee
00d18d2dffefb870
0112cd660010c39c
00e5ba5b0008a1b1
00890917ffdf8a41
ffcbca2a00ce7b18
ff95d9f600f02a60
ffadd675007984d5
0035fccb0001eeaf
00baca45ffe12b4b
01455960000ac47c
01378df9002c42bd
00d0c8ba000e8cab
ffc90c5d00c83f64
ff74e308011fd9c0
ff5b98e100bec29d
ffe0eb34001e05ab
00f421cbffc65f60
0157621600130546
01129f120035f4ee
009147f4ffffa777
ffbba83300de0746
ff634e960125dd0a
ff63442000a1e1c6
000f5852ffe9fa15
01a30f87ffaec5ef
01ee62a40036dbf8
01284d36006037d1
003dee90ffdc0e2a
ffa07faf013143dd
ff313331016461a5
ff42754900ab7913
0057d939ffc9f954
01cc5c8affafe808
023d61cb00512053
015ed10d008e3cb3
003dc465fff1c8be
ff895875014ed436
ff2037300184cddc
ff2b12b300c033d0
004f6206ffc96836
01d440efffa87bdb
0226a164003f94db
013a7d220069cbaa
002bb1ceffcbfdbb
ff9e7b95014e89bd
ff320686017151c1
ff41e95e00a2f97e
0068fd06ffb5d97e
01ceb229ff913ade
0210ef4d0034d3c8
01161fc90042439f
00187f6aff7b48f1
ffec6a36015579a8
ff6287fc018e88c5
ff49380c00a7daa4
0063c83cff98d306

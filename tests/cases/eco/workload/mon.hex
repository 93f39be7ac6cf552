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
ffffff00fffff69f
0000000000000000
0000000000000000
0000000000000000
00000538fffffac0
fffff15effffeeed
00000085000007ce
fffff4c600000b9a
000002d7000001de
fffff984fffffd82
0000000000000000
0000000000000000
00000f44fffffc83
ffffefadffffe9be
fffff06c00000baa
fffffa1000000de0
000006630000033b
fffffc56000004d3
fffffba9fffffe86
0000000000000000
00001008fffff22f
fffff658ffffeaa5
ffffef2c0000084a
ffffef8c000010d6
ffffff8c000011ec
0000014d00000227
0000069f0000026d
fffffa2400000373
000011e6ffffecae
ffffeb77ffffdfca
fffff6a4000001a8
ffffea8b00000ef9
fffffe140000147f
000008bf00000735
00000599ffffff77
fffffd41fffffdc9
000013a6ffffedaf
ffffe89dffffde46
ffffefb9000006a7
ffffe79200000a49
fffffb3a00001318
000008cc000008e7
00000abdffffffb5
fffffbdefffffca5
0000143dffffec7d
ffffe9c4ffffde3d
ffffede1000006c3
ffffe5af00000eca
000011320000312a
fffff46b000015fa
000016040000060a
000011c2ffffdc07
00001de1fffff190
ffffe44effffd5a7
fffff239ffffff19
ffffdf2300001b42
0000135300003a29
00000c4200001b69
0000118d0000154b
00001a13ffffda4e
00002aeeffffe7e5
ffffeb45ffffd403
ffffebd2fffffd32
ffffddfd00001596
0000152b00003fe1
00000b190000214c
00001e2e00001ee7
00001357ffffe21f
0000273dffffe0d0
00000436ffffe2e0
ffffefdbfffff64a
ffffe5f000000724
000012c400003713
0000104c000025e2
0000201e00001b7d
00000d7fffffd989
0000208fffffe6bc
00000265ffffef64
fffff919fffff1a9
ffffde020000035c
0000109b00003703
00000cf400001cde
0000258b00001be0
00000bd0ffffdb55
00001b85fffff2e9
fffffacbffffe950
fffffd8efffff114
ffffec96000001de
0000220b000024bc
00000ce700001fee
000016c80000155f
0000121dffffd3ec
00001caafffff9e4
00000002fffffecf
ffffebd8ffffeebc
fffff1b2fffff68b
000017cd000015af
00000c3200000e03
00001cc50000144c
0000091bffffda8c
00000eb0fffffaa8
00000703ffffff03
fffff6fafffff8cc
ffffe304fffffbfa
000004d90000141f
00000087fffffa72
000022b7000005c4
00001177ffffd7d6
00001b72000007fa
fffff67cfffffe87
fffffe33fffff7fd
ffffe6c300000add
ffffe1dffffff3cf
00001abaffffdfa6
0000252ffffffb07
000002ef0000023f
0000184000000a36
fffff1a300000dad
fffffceefffff5b2
ffffecce00000208
ffffde60ffffef55
fffff2d1ffffd4c6
000033c7ffffdb82
00000cf40000011d
000016610000191b
fffff166000019e2
fffff4effffffde0
fffff3d8fffffbac
ffffd91efffffad7
fffff510ffffcbe7
000031baffffd628
00000c45000003d4
000015e400002a0f
ffffdfc800001829
ffffec43fffff5a0
00000105fffffad8
ffffe291fffff072
fffff3a8ffffd4fd
00003016ffffd586
0000209800000df7
000017fe0000210c
ffffe62d00001625
ffffe8c5fffff41a
fffffc0bfffff4c0
ffffe41cffffe843
fffffc21ffffdba7
00002716ffffd7c6
000024f600000b50
00001ca800001949
ffffe96200001e81
ffffe2e0fffffb4c
fffff6c7ffffec03
ffffd46cffffe192
fffff874ffffcfaf
000038faffffde28
0000194400001497
0000172700000238
ffffecf300000ae2
fffff1f2000007fc
fffff425ffffff3e
ffffe2afffffeef5
ffffed93ffffdedf
00002f33ffffe1ee
0000206b00000db9
00001ec4fffffc3f
ffffdfed00000db1
ffffea10fffff9fc
00000739fffffc6b
fffff96cfffff57b
fffff5bffffff2b2
0000257bffffe96c
00001e5200000c80
000011ccffffea14
fffff85800000d1e
ffffeb7bffffef72
000007afffffe3f6
000006aafffffcef
ffffed9ffffffdda
000019c4ffffeaba
000018b9000008f3
000006dcffffe2ea
000004eb00000bc0
ffffe157fffffe2e
00000755ffffec97
00001bc0ffffe9db
0000054cfffffc33
00000eb7000001cd
ffffff0e00000cba
00000a29ffffde8a
00000436000007cf
fffff4b1ffffedbe
000011d3fffffd2a
00002aa5fffff41b
000022120000035f
000010ecfffffddc
ffffffcd00000763
000015d8fffff282
00001781000018f5
fffff86500000019
00001506fffffc2e
00002723fffffaf5
00002869000002cf
00001fec00000733
fffff80600000753
00001c4cfffff363
000018c7000021e9
000007b100000a97
00001b4900000989
00001d4600000044
000021db000006b4
00001b1c00000a88
ffffef2200001a9d
000021ce00001075
0000172900002d0c
fffff94500000c7f
000012ae000016d5
00002a0200000a81
0000240200001590
00000f490000013d
0000032800001723
00002cee00001676
00001de7000026d9
fffff9020000006e
000020b0000013c5
000035c4000017e7
0000336d000019ca
0000163f00000942
000009fe000016e5
0000406d00000267
000040f1000015e3
000010a0ffffed0f
00002d3400000d82
00002af200000ca2
00003d2e0000098d
000016730000061d
00000a1900001842
0000267600000e82
0000224c00001307
fffff769ffffe9c7
0000182600000952
fffffb4d0000146b
0000220d00000e01
00000931ffffe63a
fffffb91fffffe12
00009cb5ffffdd7d
fffffc810000407a
ffffd24fffffffcf
ffffe1eb0000004b
ffff9dd600001845
ffffd83200001964
ffffe2aaffffd9e8
fffffd92ffffcbd0
0001e8feffffa9b5
00009a4200001829
ffff90930000434b
ffff8fd000001331
ffff14e400005350
ffff1c6d00001ed7
ffff4e0affffff29
ffffafdeffffcc3a
000695d2ffffb0f4
00034902ffff0b24
0000d6d3ffffab71
ffff1d2d0000a948
fffec5a600013541
fffe965b0000a80c
fffe79c90000443f
ffff0b4100002ff2
000cc70bffff99f1
0009530ffffd4975
0003e586fffd4b21
00008559ffff7046
ffffaa3800002cc6
fffe7c9900014a7e
fffe3a630000ba95
fffe8c3e00006b6b
0010170500004ba5
000dd1c7fffc6651
00082192fffb4d34
00027ecbfffd57f4
0000edd1fffd65f9
ffff03a2ffffeba3
fffe588a00017834
fffe5e7900010141
00155b6e0000affb
00117d79fffc257b
000c7430fff8f8e9
000611e0fff9e8c6
00059ca1fff7c861
00006b7ffffba48d
fffee98bffff5fe5
fffea29b00020ebe
001ea59afffc665d
00192b40fffbdb08
0011b488fff80200
000bf8f4fff5d0b7
000e8119fff5c091
00087d80fff76756
00028faefffb1fc8
00003d6affffee02
00281b34fff635a6
00262e08fffb1417
001b039afffb3fdd
0012bd53fff71ae8
0014fef2fff8aac1
0011e780fff7a2c5
000bba64fff9179a
000503a9fffcb37c
002fbb52fff38034
00312d06fff72f1e
00283143fffdb063
001b483ffffca027
001a8a2500016248
0016ac07fffd107c
001450c0fffd5944
000e58b2fffed791
00397838fff7014c
00393242fff82356
0033fe39fffec26b
0026614100047c3a
002567ad0007deb4
001c8dc20004c148
001943c60001fe56
0016a5ec00024df6
00402b5ffffbfa26
0040d767fffba295
003abbcaffffa41f
00317c5300048a5d
0032aa580004ced3
002b533200097584
00227208000981b3
001ddc5f00066e87
00426bffffff2e72
0049d85100004e8a
0044bfc20002229a
0039c2690003f1fc
003e73d20001f210
003c6dd10003db39
00369fc1000ddf2d
002ad5ac000f4067
00424310fff19a47
00512df50003fae9
00552b640005bd6c
0049584700042f44
004bad2f00007294
0045f886fffff2d7
0044197e00065660
003c87ab000fa883
003788b1ffd9b0a9
004e2eb3fff8fd40
005b44830008a957
00575fa30005c864
0051a5120006f3a1
004da5e6000353e5
004a20a300066dff
00451b4c000c23e2
002bc9fcffd98f8c
0045e2a4ffeab09e
0057a65600030dc0
00578fa5000b7156
0049ddbf000fd847
004929fa0012cae0
004b3ce800138695
004847440014151b
0013ff3effee438b
003c7998ffe7266c
005ced29fff91c03
0058470d00091489
00543d5d00116d42
003bc8970021fb3f
003f5b2b0030a3c2
00456e27002e6ada
ffc4a34f00278436
0005a007fffc2093
005b5fa6fff0af5a
0074e2370002c3fd
00742a91000ee923
0047254c00243b47
002fee1d003b1bc7
003449960046f85c
ff717dd7006b9f49
ffab431c00246828
002072c4fff87301
0076a1f4fff71223
0069ec6c0009acd1
0040435c0020ab01
002a3bac0037f8b9
002ac7730042513b
ff5d7ea3005fcac5
ff9a5a050017d076
0015a670ffeda3ba
006c05cefff0bb69
00a21883000a58d8
001f4ced001dad65
ffeeb318001e9598
000f922b002f1f81
ff793e3afffd5b03
ffd8a4c1ffaa00e4
007f833aff99ad26
00dfb7b2ffcbe2fa
017de14e0001ce2f
0085f5fb003dd40c
ffb9a4fe00159e3a
ffb2b6a8fff1b0f9
ff99569effae83c5
003449e3ff12ba0a
011e1fc4ff018426
01bf1204ff70c341
02a17cebffd15a2a
01910590006b59f0
0032c8050058d33e
ff7b008effe3fd56
ff98a214ffa21411
0072dd03feba441f
01b0d6a3fe6a4eab
02a46602feeb5ddb
039cd419ff974a9f
02adcc47008e658d
011e95cf00ca233a
ffdcff640041e86d
ff68ed3eff986c8b
00777722fea65b2c
0203c617fe26cffb
0356608afe8a749e
044d9c8fff636848
039777760086d950
021023d2011a0629
0092991e00cce6fe
ff1ff5deff762b94
004ba395fe9461fd
01ffbf7dfe109ec7
03a6d712fe5cc190
048b195bff476bf9
0431be8a006fe977
02d0fe5001284587
01485b360124e394
ff112a0fff25e924
0034941efe652815
01d7800efdfe1263
038f016cfe47f6cd
04710a20ff34f3c2
04573ce20062bdbb
0339e35f012746c5
01c5d54f013c7853
ff23d319fec057e3
0051e6a4fe20b139
01df44edfdd964fe
0372d7a6fe3860b1
046c301eff2858b2
045fa7d8005a4c23
0354c2b5012a1262
01f3350a0150e003
ff19e854feb653a4
00438139fe15b944
01cd3a47fdd03ea8
0363e941fe2c060a
04288a9aff22e24a
04741a550054c7b6
038a322a013c7814
020b9ca701668270
fef2f56fff10a1cf
fff6a65bfe78f724
01575628fe1b0eb8
02e7480afe49f625
034d940eff2870f9
04081124003562a4
03b1b6b701403397
025cf070019ef6b8
feccde27ff650286
ff94119bff04d18a
00afc342feab5a04
02049d60fea03be0
0235ecb1ff587c57
030c461c0007c80e
034011fb01021d7d
028dc1ff01addd40
fecb5dacff7ff2e0
ff536431ff5b53a3
001e8b22ff3602e4
0123a465ff225c06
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
fffffd48ffffff9f
0000000000000000
0000000000000000
0000000000000000
000001050000046d
fffffe9c00000183
0000021e00000043
0000013efffffec5
fffffecdfffffbe4
fffff9e7000001a9
0000000000000000
0000000000000000
0000037900000812
000004c8000009f7
0000008b000004ba
000005f8fffffd69
fffff53f00000108
fffff86000000a69
00000c5bfffff98e
0000000000000000
000005b1000003bb
fffffdc700000343
ffffef45fffff567
00000743fffff30c
fffff3e900000de2
00000410000003cc
00000e04ffffeeaf
fffff0de0000084a
fffff84a00000968
fffffb23000008b0
fffff81bfffffd84
00001d0700000591
0000029d00000a0f
000009400000084d
00000eb4ffffe793
ffffeca40000043f
fffff4ee00000daa
fffff98400001041
fffff9a900000052
0000234100000432
fffffab700000496
fffff5f5fffffbfd
00000e5bffffdd3b
ffffe41700000ac4
00000e4500001c61
000001a800000f97
000003abfffffa59
000024c0ffffff9a
fffffafbfffffcc4
ffffe737fffff708
ffffead2ffffd2c3
ffffdee6fffffad6
000053fa00001195
00002fad00001b14
00001008fffff5a7
000031a1fffff1d0
000003e00000020e
ffffeb6ffffff642
ffffebc0ffffca47
ffffe059ffffe68f
000065ca00004423
00003d9e00003f2f
00000f4100000fab
00003597fffff7e4
000010990000048c
fffff993fffff2ab
ffffef30ffffc54d
ffffd8d3ffffdd2c
0000bda400006e07
0000832300005e56
00003f0300002584
00004d7f000013d6
00006e3bffffedbb
0000113affffdbca
fffff852ffff9f16
ffffd143ffffcebe
0001b53900003f18
00015a8fffffbbeb
0000e3afffffa776
0000bbe0ffffb9ee
0000b132ffffbc6b
000041dcffffc6a2
fffff4c6ffff9b32
ffffd60affffbbf7
00020e0a00007792
0001dd29ffffaf13
00016354ffff6c76
00010be0ffff8983
0000c917ffff8936
000045a1ffffb114
0000040affff98a3
ffffe6e9ffffade8
000243a500009052
00020e11ffffae9e
00018939ffff4666
000115b7ffff4525
0000b577fffee387
00003878ffff2cf9
fffffadbffff43d2
fffffdd9ffff76c0
0002cfb50000a283
0002a058ffffaed4
0001fdd1ffff0504
00014e95fffeb40e
0000ff3efffe1b19
00002ed8fffe553a
ffffdfadfffea30c
ffffeedafffef551
00038e60ffffe2b6
00035399ffffbbd0
0002b801ffff0278
0001e445fffe54b0
0001aebefffde77e
0000b49bfffd9f9b
00002231fffdc43c
00000585fffe54af
0004c6b2fffe084c
000429a9ffff3981
000361e6ffff4456
00029bcffffe8d52
000299e9ffff3389
000211c4fffe3752
0001da9afffd5105
000175fcfffd2b9d
0008e40afffd1ba3
00090762fffe37d1
0005983affffd9fb
00035cc0ffffe152
0003180f00013893
0002cc3d00004710
00036eeefffe9566
0003e749fffd2d4b
000c3c6a00014e51
000e76f9fffe9911
000c1be70000591a
0005e71a00016ff2
0005630b00031ab5
0003383200027555
000425630000db95
000588e4fffe8f16
00108bcd000d3d58
001145610003ccac
001150ac0001807c
000c542f000293f8
000a5ec9fffd7519
00066997000136d9
00065cf70001d0b4
0007f5faffff5451
0027410f000fba1a
001f11de0006aec8
001783e100016987
001072c7fffddec2
00106bfcfff278fa
000d8c23fff435ce
000c09b1fffdfe3b
000c8d6300001671
005a7c06000d8c31
004b16600001b144
0033320800009444
001c8866fffa7ba9
00258f14ffeef9ac
0019a206ffe2e466
001a353dffe95ceb
0016bf15fffaac3e
00a29a12000ffc6f
00a16a5b00061572
007df64bffff3cd9
004b6008fffdbbfc
006338e1fff5879a
0035c4a1ffdf4c43
002b09f7ffd31faa
002a749cffe029ad
00d64184fff728fa
01004b46000cca0b
00ef7b9100093193
00adfbffffff94e0
00c88285ffec8676
00757ab2ffdf3ad0
004731b2ffcc6663
003912d7ffc78803
00eca16effcffd3c
01326676ffed6212
0151a25600058aff
012397a8fffd3c13
012579fafff1184e
00c57ac0ffdde1be
00785d01ffd06131
004e8554ffc48a84
010e370cffc16ff5
01430773ffcf4009
0179f9a0ffeee588
01715d5dffff89fa
01577fde000d290b
01009d8a0000d1fb
00acc152ffeb4fe0
006c7800ffd8d0af
013349e3ffccd2e5
015ba455ffd1f7d3
018c6a33ffe17264
01928d3dfffe60b9
016eacdf0018f50c
0119c03c00273a82
00c9e4af001a2774
0087b0a6ffffdeeb
01449f5bffdc748b
016fc4eeffe7db00
019b675affee4aa5
01a2b0c1fffd85a4
017c45e000169e37
01304b83002a88e6
00eadd8000315c2e
00aeeec4001cb849
0139eb99ffd0a9fa
017da35dfff380ac
01b1914cfffbf7af
01b40ed70006314d
01980836001cb6f2
0140d6d200228e35
010c4078002bad5f
00e9d5c1002e7a26
00da49e5ffafd7bb
015f3d48ffe51b5c
01c61f9400049847
01d8a870000f6f86
01bbb4fe001de343
015a7e4700280fce
01151f6700240046
010a5e3f0021a4cc
0046cdfeffbd34a0
00cf1b10ffc17178
0186e4ebffed68e1
01e24ed5000c2569
01b001bd001c0864
0170eccb002e5861
0126b4c50032f876
010d56390025158a
ffdeb338fff86fe0
002c149affc2e40a
00e46ec7ffc362ed
018ba79efff5b908
0158067f0025c486
013caeea00496ca7
01177b3200546cd0
010c1f69004d6d95
ffabcb5d000f09a6
ffd9c3e1ffd22f38
006acf01ffa73b5a
0118111affd6d8a1
0139d1ac00147478
00f16c7d0064cf27
00b912130074af56
00cb26150077493c
ff9947f7ffde88b6
ffd960daffb4e68f
004fc3afff7a0835
00f98a46ff985c6a
0168d1ebffdccccf
0102d0ea00656a38
0074d2270079de1b
00601c6a00675ce7
ff943c64ff94df2e
0001a206ff7c4b9f
007c7e2eff56c478
011ae728ff5bec37
01a24325ffbf4216
014345be0055aac2
00837cfa008ae833
00285f8b00531db4
ff8b1a4aff5931ea
00215569ff43f433
00b9022fff3f2d7a
01523f29ff55d0c3
01d2de9bffcb6d2a
01721cb4004feacd
00a9fec3009281d9
001ccb2e0073028b
ff72be5bff4fcd79
00147a90ff1b9fe4
00cef960ff1f0a66
0182dbc7ff532333
01f669aeffc85f64
019d3dca00603750
00c9fef2008ef404
0029f93400762df9
ff894f1dff603856
fff8791aff1e5895
00aa4135fefbe9c0
01819138ff3459ca
01f2060bffb94a64
01bf93d6006f4ab7
00f7e33d00b1560d
0049bb53008693b7
ffb51fd3ff3aaa1b
001e8cfcff2755d3
00926b45ff017857
01591a4aff1ad829
01d1ebcfffa55d54
01b8a946006ba083
010b3f5b00cb8285
0065c7f200b1e1ad
ffd2a480ff0dfb13
004f7360ff07dab1
00b9248dff0c81bc
0147f1ccff1eade1
01c5a4dfff9a0611
01bb01c5004cdb7e
011743fa00bb9e14
007207d600bab2cc
ffe37e7eff1e5dc2
0064ee56ff0ca950
00cb5096ff1a4003
0145216eff317355
018cfc13ff9fd92b
01baeb50002ed69f
014a9687009d2b11
00a1023d00a55a04
ffcd3466ff5a38e0
004ccff6ff431787
00bdd492ff5400b3
011c22b0ff6309e2
0136f9f1ffb6c4f0
0176cc6e00097abe
015fcc8c007d195a
00ee52a100aa4c09
ffaaf058ff8e77ab
00067013ff73690a
0079782aff7d9dbe
00deb074ff98eee6
00ecc54affbfaa4a
012a3f1effeda47b
013e02f6003b6079
01115f5e0097afc8
ff9e364affaa4010
ffd0a637ff8aa550
00285b36ff81c0ee
00921d9cff977a8b
00ad5e65ffb4167d
00ed0b3dffec6fdb
01036ed0001c2afa
00fe8f66005d8b58
ffab7af5ffba534d
ffc368deff9ffb11
fff93f18ff8e142d
004d990bff9039a8
006b3653ffb7ec75
00af8018ffec87a9
00c6b86e0028d289
00bd7d6d004cb5c6
ffc31402ffcd4cf9
ffd34f04ffaf1ef6
fff07865ffa69b21
0022d1d0ffa55c44
003abe23ffc91a9e
006aa128ffe849a3
00864ea30021fb3a
007916e80051a58b
ffe35a01ffe45211
ffe76d8effc63e5f
fffdbc7bffb974f8
00151c47ffbea999
002aa824ffd9a3d2
00420faaffeb2b17
0053587b00100f63
0049e2b9003ef997
fff953d5fff00f65
fffa394bffdeeea5
0007776affcf7cb0
001ad13bffd022c7
0029d2b8ffe47efb
003563b7ffef95ff
003cafca00063c0f
00323a240026c741
0004005efff28189
00040569ffeb4b2f
000c91b2ffe249aa
001b42a2ffdf1288
00234c0bffeac930
00305816fff2e8bf
0036ac990000b205
0030096c0016613c
00074336fff65a2d
00078e87fff18211
000ab2e6ffec5961
0014e8beffe95b94
0018150bffeddeb6
00276945fff2f758
00302a96ffff5696
002e30dc000cf364
0005d858fffbf120
000775dffff686b2
000973e7fff30273
000d4185ffefb00c
000f1db0fff53391
001a3c78fff66e9c
0025abb1ffff4d9c
00267693000b5367
000518ab000054fd
0005c750fffd152d
00094e98fff8e363
000bbd59fff76e1c
000b3abcfffcb9a8
000ecb7dfffb6dec
0016c1a9fffed02e
001b55b9000807ef
0003c4900002b875
0003b1b100019530
0005a5c8ffff5fca
0009db30fffd95aa
0007f6d00000f689
00098bc2000024c2
000c628dffff54f8
000fd70400034858
0001da1100023729
0001facb00030e70
0002b8aa000244ba
00051f3100018e9d
00040b640001d175
00066afc000197b9
00080a720000821b
0009be690000903a
000091bf0000d39d
000106e3000232eb
0001432000029030
00028fb3000250a9
0001f680000146a3
00036d3c00008bc5
00055638000022be
000671b1ffff6148
0000b09600000d98
0000b2930000cb3a
0000ff14000199d2
000162b60001f60f
0001151100013f79
0001d30f00009b49
0002ee95000007a5
00046426ffffbc99
00003518ffffad9b
00009d2600003407
00007b3a00009d5b
0000f7f700014fd7
0000907600009252
0000c4dd00009c4c
00011e1e0000319e
0001afafffffcf03
fffffa33ffffa05b
00000164ffffc81b
0000571afffff64c
0000409500003d1d
00003b8f0000271f
0000834f00005059
0000abf500004c62
0000dff8ffffff06
ffffebdfffffb2f6
ffffdbd3ffffdbb9
00000e17ffffd83f
0000294cfffff2b0
00001f9bffffe3ad
00002591ffffee3e
0000678a00000c9a
000072af00001977
ffffe960ffffca32
ffffd257ffffe9d4
fffff1b8ffffe0b7
ffffe12bffffd5f6
00000a83fffff3b0
00000621ffffe0f3
0000348b000004d7
0000450600001820
fffffac9ffffd1ac
ffffd5060000020c
fffff910ffffef47
ffffeccafffff2e5
0000119ffffff44d
fffff74effffd94f
0000295ffffff606
000028defffffe56
fffff400ffffd0a3
ffffdb21000008c8
fffffff2fffffbf7
fffff056fffff657

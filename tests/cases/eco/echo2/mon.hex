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
fffff9dbfffffcbc
0000000000000000
0000000000000000
0000000000000000
fffff7b400000dd6
00001724000008ae
00000360fffff674
fffff53900001113
fffff1aeffffe8fe
00000693fffffcaf
0000000000000000
0000000000000000
00000921fffffe0f
00001040fffff90f
ffffedbc00000525
fffffb68000019d2
ffffe77cffffe247
0000177100000e3b
fffffa660000063e
0000000000000000
00000976fffff022
0000044f00001108
fffffb87000012da
00000c430000013f
ffffde04fffff8f0
000020cb000011ee
ffffe9d5fffffaeb
00000377fffffa04
0000168cfffffc9d
0000066100001c53
00000120fffffd7f
fffffed3fffff880
ffffdd81ffffe1c2
fffffe0000001918
ffffed090000091b
0000037dffffdcff
0000149800000ef2
0000022300003622
fffff5530000092d
00001ce6ffffedc8
fffff750ffffd8f1
fffffdd30000054a
ffffcf3c00000ed5
00000610ffffe927
0000243e000012bb
00000043000045c5
fffff16900001f2c
000012affffff7a0
fffff363ffffd655
0000028800000d07
ffffd5a500000d5b
00000211ffffdfe5
0000215b000017c4
0000002700004b1e
ffffec3300001faf
00000b44fffff7ee
fffffadfffffe96c
ffffff43000019a1
ffffe59dfffffa14
fffff86effffd07b
00001257000010ba
00000fe800004e1d
fffffa4200001b24
0000114c00000510
00000778ffffebf9
0000087600001922
ffffea86fffffd41
fffff278ffffc6f1
00001fd200000a98
fffff3a300004ad7
fffffa6300001e64
00001c20ffffed59
0000194ffffffea0
0000040f000025b6
ffffecdb00000a8d
ffffeeb5ffffcea4
0000196400000f93
fffff03a0000635b
0000074200000931
00001fb6ffffe898
00002c87fffff8e2
fffff4fb0000061a
000000520000046d
00000255ffffcfed
00000d82000018c5
fffff0ae00003816
0000028100000d22
0000029f00000b55
00002e88ffffde97
fffff37d00000403
000017f400000d93
000001caffffdc87
fffff75400000732
ffffee5f00002649
0000039b000018e0
0000099c00001c2c
00003483ffffe064
000027f8fffffd63
0000040b0000031e
fffff5e9000003f2
fffff1ac00000a14
000008be00000e70
0000158c000019a5
ffffe6e400003f71
00001f29ffffd520
00002316000022a3
0000134dfffffc7c
0000012dfffff527
ffffd3690000084b
0000116dffffed8a
0000074d00000175
ffffec6000002b31
000026d5ffffde8a
00001c67000028bd
00000f68fffff1df
00000f13fffffe43
ffffd13e00000359
00001b55ffffe612
000008cb00000cff
0000003600002b6c
000010bbffffbdcf
0000223400000fe7
00001051fffff64c
00000900000019d1
ffffdf57ffffff02
000011d9ffffe83e
ffffec8c000009e3
00000b5100001372
00001c06ffffc5ee
00001ba4fffffd9f
00001649ffffee6e
000023ae00002862
fff91d1efffc5747
00001f50ffffdbee
ffffe870000017de
0000097c00000ae7
0000108effffc0f3
0000213cfffff620
000013b3ffffd948
00002b8c00001dff
fffc13d6fffd62a5
fffd27e5fffed276
fffff41f00001af7
0000000300000a16
00000d92ffffd42e
00001117fffff953
00001a99ffffd01e
00000a1e00000b2b
0004b1e6fffaa1b5
0005c5e5fffc2017
fff758920002cefc
00000d2dfffff335
00000af4ffffdc59
00000be7fffff050
0000112bffffe1b8
fffff7bbfffff872
ffff55de00004d6e
00001f80fff6c179
fff1ab3dfffd7379
0005ba410005503c
03b9a344fffff1ba
fffdfe870004d1e1
fffe9e49fffc6f17
0004476200060751
fc45bfb200003837
0000095f03b05d4b
fc380751fffd6706
fc4c211e000537af
07733c97000005cf
fc4465ce0004c06f
0000a883fff78de3
0005bd21000978d9
f88c308700003637
03b9a05803b06e8e
fc38197afc43cb6f
0005c3a100054217
0b2cd6a0ffffff01
fffe05900004b298
fc470837fff799fa
0007aee9000496e3
fc45d35d00003620
fffff8c403b070ad
fff1bafafc43bf62
0005b736fc4ba3c6
0ee6830600000ca5
fffe030803be5c9c
fc46f75603b1469c
0007be9ffc4aecf7
f88c368000004181
fffff27f076a094a
fff1c92af88a2941
0005a61300054c66
12a00f0f0000053d
fffe00650004d19b
00008a3d03b14b4d
03c147affc4ae7f0
f892f38afc4a43c0
ffffea290b23adfa
03ab678df88a2192
fc4c0a1300055b95
1659aea500000b4f
fc445ad90004cfd7
00008a7e076af0ef
0007a5ccfc4aeaa0
f88ff1d3f88fa566
0002ebe10ede4c55
03ab64a3f4d08733
f8926bff00055868
1a13466300000489
f88acb6c0004dab4
03ba1383076af9fb
0007b39af8915e63
f8875f50fc4c08d9
fffa595e129aafc8
03b3f726f11423c0
f8926b1103bf02e7
1dccee4000000000
f88ac8c0fc4b4453
03ba15e00b248856
0007c311f4d7ccb6
f88cc47000000000
03b99dc812a014e8
07733b90f11988e0
f4d326a803b99dc8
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
00000315fffffe10
0000000000000000
0000000000000000
0000000000000000
fffffeb900000085
fffffc6ffffffdd2
fffffdf0fffffcae
00000139fffffd4d
0000059bfffffc43
000003cfffffffde
0000000000000000
0000000000000000
0000008f00000610
fffffb01fffffd9f
fffffbdbfffff8d5
0000011bfffff936
000008b1fffffa36
00000666000000f3
000001ed000002de
0000000000000000
fffffbe800000f08
fffff79d000001b1
fffffb53fffff7a3
00000311fffff5c4
00000e08fffff9c9
00000b09000002d9
000002af00000697
fffffe4100000455
ffffef490000145b
ffffea0c0000034e
fffff432fffff6f1
000003fffffff443
00000e92fffff9e0
00000bc900000455
000002ae00000825
fffffd45000004fd
ffffec4b00001333
ffffe7070000004c
fffff222fffff33a
0000035bfffff221
00001a98fffffb1c
00000a32000006db
fffff9a7000008cf
fffff574000001bd
fffff02f000006f2
fffff30cfffff3b4
0000077bffffea59
00001a45ffffef86
00003c6fffffffea
00001afc00000d1c
fffff66f00000bd6
ffffe842ffffff54
fffff82efffffb2c
fffffd32ffffe394
00001d6bffffdcc3
00003c34ffffeabe
0000548000000ab2
00002f1100001e19
fffffecf000016c9
ffffe4ebfffffffc
0000021bfffff8b4
0000073affffdf2e
00002aa2ffffd669
0000500fffffeadf
00005db4000013f8
00003a1300002d96
00000513000028ac
ffffe61e000009d9
00000961fffff697
000011dcffffe373
00003488ffffdaaa
0000595dffffee74
0000637d000013e3
0000417e0000305e
0000114e000031e6
ffffef4900001613
000009d5ffffecb4
00001783ffffe0f6
00003c8effffde66
00005fbbfffff15a
0000660f00001723
00004687000030a1
000017dc00003533
fffff64b0000221c
000010dcffffe15b
00001e59ffffda0e
00004192ffffded4
000062cafffff6cb
000062f700001c74
000045250000337c
00001bae000037b0
fffff9eb0000280f
00002025ffffdd0f
00002f43ffffd85c
00004d22ffffdfd8
0000659ffffffad3
000065e200001e37
000046c100003604
00001ee6000039f2
ffffff6200002c5b
000024ebffffdf22
000034abffffdc06
00005212ffffe333
00006a1cfffffcda
00005c8e00001b7e
00004b7b0000338a
00002b1300003b45
00000ae200003123
00002220ffffebac
00002a40ffffe89e
00003ea8ffffebab
0000551bfffffe25
00003b9e000015ba
00003c0200002c22
0000300a000037e4
00001a1100003445
00001a68fffff75f
000020bffffff8c4
0000299bfffff90f
0000343200000277
0000240f00000a90
0000284e00001a81
0000284000002c25
00001e5400003334
0000109efffff9cc
000016dcfffffd17
00001cc0ffffff58
000020ce0000021e
0000187c00000338
00001e2700000ad3
000022d3000019aa
00001e51000028aa
00000ad0fffffb66
00000ffdfffffb06
00001523fffffe66
000016c40000015b
00001065000005a0
00001369000008d0
0000175800001115
0000163f00001ccc
000008c9ffffffc6
00000be3fffffde4
00000f4dfffffeb5
000010ad000002bd
00000abd00000497
00000bae000007d4
00000ed800000b71
00000f5a00001167
000006810000022f
0000088f000000da
00000acdffffff9d
00000ba1000000e3
0000086affffffc6
0000085a0000032c
00000a0c00000565
00000d3c0000076c
000003db00000130
00000541000000fe
00000662ffffff6b
000007ccfffffe70

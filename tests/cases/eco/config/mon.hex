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
00071d57001c3c71
0000000000000000
0006f864fff4c047
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
00071d57001c3c71
0000000000000000
0006f864fff4c047
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
00071d57001c3c71
0000000000000000
0006f864fff4c047
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
00071d57001c3c71
0000000000000000
0006f864fff4c047
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
00071d57001c3c71
0000000000000000
0006f864fff4c047
0000000000000000
0000000000000000
fff09ceb003e2f83
0000000000000000
00192b12fff15db4
00071d57001c3c71
0000000000000000
0006f864fff4c047
0000000000000000
0000000000000000
fff09ceb003e2f83
0000000000000000
00192b12fff15db4
00071d57001c3c71
0000000000000000
0006f864fff4c047
0000000000000000
0000000000000000
fff09ceb003e2f83
0000000000000000
00192b12fff15db4
00071d57001c3c71
0000000000000000
0006f864fff4c047
0000000000000000
0000000000000000
fff09ceb003e2f83
0000000000000000
00192b12fff15db4
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
fff09ceb003e2f83
0000000000000000
00192b12fff15db4
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
fff09ceb003e2f83
0000000000000000
00192b12fff15db4
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
fff09ceb003e2f83
0000000000000000
00192b12fff15db4
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
fff09ceb003e2f83
0000000000000000
00192b12fff15db4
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
fffffd93000003a5
0000000000000000
0000000000000000
0000000000000000
00000243000000c9
00000154000003c8
fffffdd2fffffe85
fffffc1c00000418
ffffe3c5ffffecb4
ffffe940fffff1ec
0000000000000000
0000000000000000
fffff916ffffffd3
fffffcf7000011c6
ffffe6fc00000766
000004b5fffff681
ffffe969ffffe184
ffffd383ffffe215
ffffed4cfffff6cd
0000000000000000
ffffdc00fffff7d8
fffff5c7000011b8
ffffe4a900001294
fffff3acffffff1d
ffffefa6ffffdaed
ffffd2c8ffffe7fd
fffff990fffffa65
000009d70000011c
fffffa26ffffeb61
000004120000109e
ffffe7e200001172
fffff2eafffff9bc
fffff114ffffd83e
ffffd7c6ffffe711
fffff748fffffcd3
00000e33000006c9
00000210ffffed6b
000015d1000014ef
ffffeeb5000015aa
fffff4befffffa49
fffff236ffffde84
ffffe1e9ffffe741
0000019800000a45
00000383000003b3
0000389e00001510
00001bc300002f8c
fffffcd0000050f2
fffff28f000014f9
ffffe3b2ffffd926
ffffde3dffffe6e8
ffffffe900000fe1
fffffa6c00000759
00000bbf00002a6c
fffffd36000047bf
ffffed130000501e
ffffcf5f0000139b
ffffdd46ffffd071
ffffdcbeffffe264
ffffff4a00000eee
fffff8c000000805
fffffba9000025e8
ffffef7b00004112
ffffe16800004d6d
ffffcc8d00000fab
0000023affffd027
000029fcffffe8d3
00001eaf00001c24
000000c900000922
000047f500001ee6
0000525bfffffbd1
000048570000244f
000015faffffd955
00009ba2ffff1251
0000a057ffffd87b
0000f359ffffd53c
0000634b0000087b
0000ba9cffffecee
00012076ffff83c6
00011ef3fffefb38
0000e8aeffff02e5
0001d808fffe1572
00017de1fffee5f9
000187bfffffc580
00018449ffffccc8
000092d400013286
0001b96dffff519d
00023970fffe84b4
0002211afffd9f49
00039bbffffceea6
00034b6ffffe1b73
0002b932fffedac0
000218a3ffffda84
fffe24bd00034d00
0000f0b40000aa64
0002ef7efffe7ce5
00038993fffd86f9
000557a0fffd0feb
0005ae60fffd010c
00051371fffe3d9f
0003c3b3fffef54e
fffcf0860008157d
fffda9710002bb1e
0001c4d6fffffa32
00046beefffd9df1
00064903fffd7d56
0007838dfffdd1bd
00082029fffde9cc
0006a136ffff39a7
ffff125d0010f54c
fffa75ca000773b8
fffd5aa90000c7fa
0002947ffffeb9da
0004ed98fffe641c
00083bb5fffe2d70
000986e6fffe89da
0008fee3ffff0efe
000471a80018f80f
fffc2f6c000e31c3
fffaf03100045c18
ffff6b07ffff6f05
00028af5ffffb01a
0007550cffff2fbb
000a2795fffeaa87
000a39f0ffff4164
000a49cd001dd7b9
00020918001360e3
fffdb7ab0009550a
fffe48270002c3d6
0002e5330000898f
0006d8e6ffffe851
000a1282fffefde1
000a5688ffff2454
000b6f1a001ed4a8
0003c09f00135173
ffff7fbb00093c5a
ffff924200034f5f
00020d55fff93c11
000a121ffffc7e1c
000d26b2ffff2f5a
000bc115fffe72d9
001753cc00157cab
0005c90d000b521f
fffa6a3c00006a33
fffa8dacfff9db13
0005d3f4ffe9363d
0010e88ffff2fd46
0014a3b3fffe6c51
000f98d800027231
00342dcf0011fd4f
001e0c04000bc2ec
00052c1dfff91b70
fffdd27affea7bb7
00198f07ffe32fb7
00256d05ffecfd4d
0024685e00001a57
0015ae13000a8813
004c9f7200241267
0035d68b00281ea5
0016115000148871
000d6c52fff205cb
0027f1eafff20e4a
003df12fffee7b3f
003db57c0001e480
0026bbdf0012f404
00587ad000361e87
0049eb6600454610
00255e16003d562e
001580ec0017843f
0038faf00007b3d8
004b93a4fff276ed
004ca073fff9cfd1
0036a774000aa499
0068243d0042bba5
005b8031004c33f0
003eed57004ba793
002e4b33002de164
006b42f000047651
007535d2fff3d18b
005fd944ffec9a72
003cbd0bffee7eb5
00a2252e0032fd40
0083bfe3004699cc
005cafee004398af
005794800024a959
009f771ffffb93da
00b568e5fff41e7c
0095b9fdfff2724c
00573e5cffdfe903
00f58dab0008657f
00d037c8003d2dba
008fdfcd0043f1b0
007c583d001dfb10
00b72803fffd74aa
00d7cd76fff5432c
00bfa283fffbc790
007a8b77ffeb9ccf
01297da9ffda1060
010ec0dc0030d904
00c50d9c004cdf36
009dee9f0028b4bb
00d72c610006a63f
00e8ddecfff57c32
00d87fe5fff58815
009dbbf5ffeaab32
01298dfaffadd9d3
012dafad00075a51
00fc047f003d6b89
00d1f279002d7376
012b6545000e9343
011c31aa0002d4a0
00f710e4fff0c95d
00ce832effdbe554
00fa2c36ff6dedde
012d5875ffa359b9
01305ec9ffe92302
012c7c87001042c2
0195ea4c001cc6e8
016a34ff00346211
01231a890015b15f
00f4224fffe4784e
00c5c59eff28c97a
01293478ff342f14
01737af0ff7203eb
0195e7c4ffccb52f
021c13480016912e
01c67a5500805042
01509581007423a3
01078e6600224d15
00b20510feee8aca
0115e407fed56ba5
01a3c6a8ff03bb8f
02102f06ff7d0e49
027b10f80016e6ae
022141b700bed271
0176c5d700e49114
0103831d008de183
00b6078dfed21feb
010f34a4feac1d21
01a687d4fec4f55a
02426eb9ff4d1a50
0273541e002fd982
021b99fd00f8cd87
01700c37013c6209
00e3e0cd00ee46f8
00827640feebb652
00f17982feb1e7a8
019ba078fec0abb6
023b82a9ff4cb5b9
0254b1070039b174
01edc7d0010d649e
01400d47015fb713
00be879b01294dc9
002dc0d1ff203bba
00a18032fec2b844
016ac59afec2037f
0222ed94ff4f00ac
02407c7d002fa0f8
01d502d0010081cb
012b14600154536c
00b78b41012b06cd
00025473ff4d9057
006bf30cfed2cb2a
013c32bffebd3333
02060d9fff439242
022aa2bd002a4058
01c254e900f5bb25
0116d6ae01436e66
00b31a73011d747a
fffbfe96ff7dfac5
005a1d66fefeb001
011d5b92fed574d4
01e68b2dff4a16b1
01e1630f0038109c
0192215300f0e1bf
00f57f60013b839b
008b2f8e011362c9
000e28f7ffb9944a
0048d868ff5e8a2c
00ee56e6ff2f2d37
019b7bb2ff7b719b
016aa9a500389c47
0134bc5600cd291e
00be99bf0117e5e9
00657be300fd2cd4
002c0149ffe5d0c4
00378006ffac69e5
009e7b86ff8af9a2
012aa00affbb5d55
00d4b6e600393552
00baa761008b62c9
00721e0300c0a505
003fd93b00bdb014
003687200006d21d
003dc4c2ffe9d727
00639a85ffcef322
00a91a35ffe9861b
00626a28002753d7
004a55560050118b
00306e54005f5aa9
0028ba19005ed690
0021ed2c000ca4b8
0038df3d0006626e
00503b44ffff3565
0062dfa000044f42
0039e7ea0012eab7
0023754a001623f1
001ce3890015ef71
003906a0001ad0f5
0016f543fffa70fb
002dc2a9ffff6064
0041914000087277
0045c0c8000f2f0e
00278f48001196ee
0012372200013867
0015643cffed5cea
0040251bffeedde3
001288dcffeb9b0c
002bc3a8fff2b931
003cf1590001d26b
003b74fe00107e3e
0023dc3c0018c99c
00093dda000c42bc
0000bb98ffef41e5
002397eaffe204b6
00088e89ffebaf8f
0020acc4ffef444c
00343855fffddd2f
003551160010be1d
0019ed7e001d3155
00070873001a72dd
fff7d0d100067185
0002c8b1fff10c9d
000295b2fff10edf
0010c3dcfff53ebb
00206da3ffff07db
0024ec90000fe99f
0009ed340018f4db
fffc0d65001d0dee
fff1efec0014ddaa
fff35d410006d3ea
0003a0c4fff7a73a
0009db6cfff9238f
000f33cc00012a4e
0011110d000c93ca
00009d7300117382
fff5116c001624ba
ffeba41b0012f8b3
ffec6b90000c8d41
0004228dfffc7bd6
00086aa9fffcc83d
000a6ff4000120df
000780ed0008baa9
00004a68000805f1
fff7f40d000ba389
ffeeedf9000ab93e
ffebbb6e0006caae
0002aca4fffecbbc
0004a7a2fffef3e6
0006f9da00013257
0005de480004aead
00018e7000037561
fffdfcf70003ae25
fff86a6d0003ebb2
fff42cb1000207d8
00014388ffffbaca
0001d9d300000307
00025862000053f1
0002d4a200023fe2
0000ed8300016028
00002e060001fd5c
fffe1a54000213aa
fffb12230001f745
00009acc000003e7
0000d118fffffe1f
0000af4dffffd3e9
0000dccb0000591b
00001cd700006d71
ffffec590000f4f1
ffff114f00014c2b
fffd8c2500014ad7
000082ad00001279
000082a3000014e1
0000428fffffcb2a
0000187e0000271b
ffffd92700008c08
ffff740b0000eca7
fffebfe500011959
fffda41f0000d676
00008621000009c8
000083ec00001d03
0000341cffffe76b
fffff553000042af
fffff641000078d2
ffffa74e0000cc4e
ffff2c1b00012484
fffdf478000101e5
00006c2ffffffe70
0000877e00002269
000034ffffffda40
0000049200002aae
fffff6d900000b48
ffffde31000035d4
ffffe19a000033af
ffff86d200005fb6
fffffb9cfffff03f
00003f4f00001473
0000439c00000d62
00000554000012b5
fffff3b9000006a0
ffffe7c900000f40
0000076d000004b9
ffffdcff00002bc9
ffffe288ffffdab3
000021da000004bd
00002f4b00000aef
fffffe8800002229
fffff19500000aa5
ffffe18d00000036
000019caffffdf04
00000a6c00000bc0
ffffe142fffffcbb
00001b96ffffef85
0000132400000279
ffffdb8d00001e86
fffff96c00001151
ffffe35efffff2fd
00001741ffffe053
0000060500001f61
ffffdb44000005f8
00001430ffffe8b9
000025ea000009ba
ffffef1400002a08
ffffef30000001ac
ffffcfb2ffffd639
00001b82ffffdd93
00000f2100000ee2
ffffda27000007bc
00000873ffffe6f2
0000063100001608
00000130000025fe
fffff0b200001d3f
ffffcac3ffffe6a9
00001c11ffffda07
00001fc600000f05
ffffe45b00000036
0000077fffffeed4
fffff8fe00000cd2
fffffb96000013b5
fffff65200001ccc
ffffc621ffffde5b
0000219bffffd19f
000028a200001014
ffffdffdfffffde4
00000787fffff108
fffff87900000892
0000047d0000147b
ffffff2500001003
ffffd2d8ffffd80f
00000a8affffd24a
00001b4000000743
fffff16afffffb23
fffffd16fffff911
fffffe2100000fa8
fffffd14000012de
fffffd970000109b
ffffca2cffffd6c8
ffffef17ffffe0bd
000029c3ffffff76
fffff9c80000081b
ffffeb5b00000859
0000008d00000494
ffffed1100000c03
ffffffec00000bf0
ffffcd3cffffd5b4
fffff013ffffe47a
0000281cfffff8c8
fffffe0300000cc9
ffffe5f800000a91
fffffa55ffffffdb
fffff22d00000ab0

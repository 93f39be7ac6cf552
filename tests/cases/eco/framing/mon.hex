0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
000d496cfffca0e6
0000000000000000
0000000000000000
0000000000000000
ffff6f440006d7f5
000088550009e2b6
000379140004b035
00092f9bfffe8016
001ababffffd357d
0013cc2effff2348
0000000000000000
0000000000000000
fff741c500012fa3
fffdb7f7001367c3
0001515f0012d62d
000cb8ce0006286b
001d10da00040a61
001f314a0000d0e0
0010eedd0001026a
0000000000000000
ffe4412dffeb2b9f
fff740f6000dde2e
fffe155f001ab1d1
0009a40e001203d8
001fdc0a0009f0f8
00227baa0002cf68
00162a4ffffdccd7
0007448cfffa9fca
ffcdff6affe8044e
ffe7f589000b5cf7
fff98c2a001aa407
000b01380016554e
00254dda000b3bd2
002a83460003970a
001a5e03fffb934c
00072ecffff30a33
ffbcd60efff95bec
ffd67f8b0020f775
ffed30c7002945b0
00081219001b1c07
0023e9a7000f53b2
002ed4150003a1ee
00208a2dfffaca84
0009f6a5fff0a630
ffb3c6f8ffff137c
ffcc8d180030f0a5
ffe3beec003c8070
000146460028394b
0036f7d80011a7e5
003471ec00037874
001ea24ffff583f5
00063559ffe97cad
ffb019f0000a1b96
ffd79f9500396156
fffbb67300415f14
001cfab8002b0136
00803c080011dc6e
0066f1ab0004b39a
002d4d42fff3a803
ffffdea7ffdc285a
ff7e9942001eb17d
ffd0d09b005735bd
001adda60054a590
005cfd740031a296
00bfb392001a114c
00be70c400016b30
0069a952fff2b1d5
00114b7bffd93b39
ff2a3e5e001ed90b
ff9629b7006849fa
0010b3020073e7d5
0079ee8e0048a6b2
00cd1670001ee908
00d936a2fff651c5
009d0cd3ffdfd478
0034ff50ffccfe04
ff0dd44700310511
ff67d68700735850
fff5829b0081062a
00795d520057a928
00d9bdaa001b0165
00d6f1b5ffe4cb86
008e6a94ffbec7d3
0033f1f8ffa86f90
ff269892004f29c1
ff6e785e0092b7db
fffb5b98009ca8ff
00877ef500642d32
0104b38100142a20
00e25b44ffcd36fb
00766e04ffa8f783
fffbdefbff949a5d
ff3e3191003961f9
ff8e6c8a0091a422
00289c9e00addd42
00bfad990073ac93
014c3d1f00120252
01106f4dffb7dbf1
007a9092ff8b3946
ffdaf919ff865a0a
ff38dfb80008e989
ff96e12e005dc35d
00474ac90093e1c0
00fa69c8007203d9
016d751c001015e0
0138104affb7dcda
00936b42ff80a48d
ffdd2cafff768dfe
ff293cb8fff6209f
ff94368a003bdd9a
004bcf12006f4f4e
010bbf42005e8cdc
015e868500123096
01349e68ffc79283
0099be69ff9b164e
ffe989f9ff8b82cd
ff284fd3ffdb7302
ff8cf04100263609
003b331700628dc2
00f7e5820057a4a8
012668750015026a
010332d5ffd22cef
007bc76dffb7b16d
ffdd51fbffbf0354
ff567715ffa9dfe6
ff9f6404ffea904e
0031cf52003f526c
00ccc75c004d9a6a
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0016228e00058b30
0000000000000000
0000000000000000
0000000000000000
001e50a3ffe445fd
0036bde1ffee44ba
003ef96c0003c7ce
002c68c2000ba3c3
00464de000061863
0017f1880000032b
0000000000000000
0000000000000000
002066b5ffcee585
004e8c6dffca54c0
007230a3ffe3cdcb
006d7a68ffff77c0
00c80306ffeb9137
007848f3ffff7edb
002fe131ffff3838
0000000000000000
00227e5affd7a026
00520060ff9f839e
00a09665ff9b23dc
00d2d156ffbdcd79
016450b5ffbf40bf
0129921a0010bc7d
00abf6c90024b263
003ddfe20011f3c3
00486d5c00104d6c
00513c6effab910f
00b5fa8cff65738e
012b3ec7ff72bccb
01b93c79ffaa0623
01a222e400270083
011e2650006b9fa3
00854ce90054c96c
005acc87002b069f
0057f4aeffde97f1
00b16e98ff6d599e
014baa36ff559025
01d09a75ffa7092c
01ce60260037af39
014cd865009a94ad
00a2339000976460
005d4d74001c8f03
0057e5e2fff01c11
00a4ba32ff861392
0147379bff57ac3e
01d15815ffa750b4
01cb6bd60035500b
0149d6a3009398c3
00a26ce9008cbe85
00583e700020ee8c
0055f18dfff16f48
00a6c2ffff8420bc
014b7f83ff566232
01e9712bffa94229
01ce99ce00382ded
013fa2750081d4d8
00a10bab0063a633
0029f72b002ec256
0033da1bfffd7d32
009a4f03ff86f30d
0159951cff50946b
01d510cfffa5b259
01cfa8c0003c3fcc
013f586e00828483
00a361730060f517
00072e430043f999
fff831730008689b
005767b9ff7e41f3
012bff71ff430e3d
01b71459ffa6fd95
01a1f5d7003db1d8
011f884b0074e6ae
00a05f5b005b9e6a
003679a00066f34f
002144930030100a
006948d0ffa08ed5
011eae09ff4e677e
01869782ffbd9a52
015e43a400403010
00cd90bb007912c9
006dba630047d998
006c68800079666a
006c0b39006dbad7
00a0f48affebc4ec
0125f43cff903754
01561eeaffdf1fe5
00fd356e0022e168
006e1d8c0052ac4e
000e5b8c003cb299
006c440d0059cbf6
00a7293f007703bc
00db1e29002c4ab2
01331a6bffd387f5
014ef1f3ffdfd96d
00d6cf85fff4db4b
00387d28fff6efa8
ffdd072efff50ff4
00713921004aad46
00c15a9200520faf
0110012b002ca23d
0151fbdfffedc4c6
01637a04ffd0582c
00dc1aabffc18a1e
003d9a1bffa1e6c3
ffe57482ff94109d
00792871005ad913
00d4e1940042ae11
013794b700154c7e
017aacc0ffe4eed0
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
fffec2e70005b04f
0000000000000000
0000000000000000
0000000000000000
fffd5fcb00042ce2
ffff10880006351c
ffff9ffb00095203
fffec05b00099529
0011c2a00002d3cb
000b8d11ffff4088
0000000000000000
0000000000000000
0006c42b00093897
00087b970008f085
000c005a0007b571
0010c54600053203
00447b4dfffa7caa
0040a8d8fffb55ae
002014af00005bf5
0000000000000000
0020411f00196590
002161430018db74
002574e800113cd9
003350630003574c
006c263cffff3d8b
007c056ffffbec63
005d478d0006743f
00246d1f0006c850
0034986b003b9cc6
003b29d4003052ee
003e9e7d00284b23
004e617700133d44
007b500800059bf9
0090f375fffba06b
007c254200029f36
0044a1490005ae74
003cd6c50058d7df
00481c6a0040ac62
004da4c00032ae91
005d0dd7001d7528
008a8e770004d256
009e82befff7fc85
008a1b21fff777e3
00577109fff2f180
0051191700729cee
005cf7f1005012ca
005eeea60036eeb4
006c9faf001c99d8
009cc61600044858
00b05861fff784b6
009a0eadfff39e09
00681582ffe65356
0062cde700979868
0073dffa006ec8c2
0076d87400498b7c
0080b2ae0022148e
00b6eb98ffff4ec4
00c4fa73ffecab73
00ae4a5affe910b0
007840ddffd8f168
008f3c8a00ba107c
009cfd4e008f57cd
00a26a26005ff9f1
00a6a181002a0ae7
00f33a39ffecc94e
00e706fbffd4ee37
00c4bfcaffcc7a3c
008e54e9ffbd083f
00df4f7100c7787a
00f321c8009de4ba
00f20ea9006aceef
00f430640024a1fd
0137876bffdbae4e
0119dc34ffb4216c
00e36d3dffa6bb82
009e6323ff959293
010c824700cb5717
0146a1830095edf2
014c5d3a006841f8
0141f7a80026187c
01749d5cffe75e81
014bdc91ffa6f162
010e62f5ff83b09b
00c4c977ff6bc396
01030b8b00e18c3b
016cb38d00943f3f
019f85e7005f2f79
0197570d002a5768
01958aa4ffd6f94f
01544ebaff9c2c92
010d8483ff6806cd
00c9d74cff47df5f
00f7399800dc0648
0160c59b00922f4d
01ade5670049d887
01bdd6ea000ede0d
0190f9a9ff9e1a6f
014bf4a3ff64e504
00fae638ff3825c6
00ab8909ff175ab1
0102533900bdca1b
016aebed0083fcc4
01b24417003bab85
01bbcf9fffe8b501
018e2828ff7c46d9
01463409ff2b273b
00f6a02efeffa9e7
00a26349feeb1b3b
00f8fb54009f7443
016d1682007186ac
01bcca950037c501
01c30ed7ffe32bc4
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
00004af6ffff398a
0000000000000000
0000000000000000
0000000000000000
0000bc69ffff0a93
000266a3ffffe7f5
00024340ffffc480
0000fbdbffff9fde
00009a3f0000253a
0000b42400004c6f
0000000000000000
0000000000000000
0003ce3afffc97a8
000341df00009eb1
000242aa0001fbe4
00011d420001b7f5
fffd48db0005b5b4
ffffe35800032f4e
000145dc0001fcd2
0000000000000000
0012d50bfff3060b
000f5964ffffbad0
000332d700054bc6
fffd3eaf00075cf5
fff1e1e4000cd719
fff58ad5000a9a93
fffd89a100068bf0
0000bb8900049475
002c49e8ffe75964
0031ee7bfffa4a20
0019ae31000d2f97
fffc55ab000e10f2
ffef94e20013f397
ffe7bf92001020ba
fff0d607000c9752
fffbc7690008cea1
004abc6effce274a
004fe5d0fff292a6
004059f0000e0893
00133d57001b0b09
ffff03de00247e24
ffe4078e00155d65
ffe41aa4000d90a6
ffefcef5000a7d40
00793cd2ffb3d879
006f5a06ffe5c373
005ae80b000f6df7
0032b9520025b416
00202769003a3684
fff0e37e002d1188
ffde3f0b00127ec1
ffe0d3810007cdc6
00b27e58ffb79135
00ace0ecffd5521a
00830837000a0f5e
0050f26a002f425f
004de2d700556875
001eb9d8005d42bb
ffea2e55003e28ea
ffd55d3c000d9ded
00e44a7dfffc3e2c
01090672fff15654
00ede22e0006c22a
009494a00035db17
00a4fae20060475a
00594a8600818338
00246613007d9740
ffe3ce4d0046683f
00e97ae1004a15b8
01457ef5004b7717
01623dd5002d5ff2
011df8a400346b2f
0123aed8003c9f7a
00ab7c1e0075a162
0063004a0090fc29
0028953c0072eabb
00b5f833006c5e5a
015c77ec0090258d
01b1aa0e006f0edb
019443dc003954e8
018f0959000f067b
010b75a30023a991
00a425190064de35
0065ad64006b2d54
007642f800b4c8d8
01334efd00bf195a
01e01563009dda2b
01f67823004ee837
01f4b99ffff7ac15
015c6570ffcfab1e
00d6e196fff6b1cf
008b27930027d42c
0095719200fc802a
0101f1ba010d5384
01c44e6e00c89311
0233c7ae005e9669

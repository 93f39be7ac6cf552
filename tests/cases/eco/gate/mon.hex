0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
001b9234ff9186a1
0000000000000000
002a60d0ffe249b2
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
001b9234ff9186a1
0000000000000000
002a60d0ffe249b2
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
001b9234ff9186a1
0000000000000000
002a60d0ffe249b2
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
001b9234ff9186a1
0000000000000000
002a60d0ffe249b2
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
001b9234ff9186a1
0000000000000000
002a60d0ffe249b2
0000000000000000
0000000000000000
003100ab00f5aaaf
0000000000000000
ffc7a1fc0062efff
001b9234ff9186a1
0000000000000000
002a60d0ffe249b2
0000000000000000
0000000000000000
003100ab00f5aaaf
0000000000000000
ffc7a1fc0062efff
001b9234ff9186a1
0000000000000000
002a60d0ffe249b2
0000000000000000
0000000000000000
003100ab00f5aaaf
0000000000000000
ffc7a1fc0062efff
001b9234ff9186a1
0000000000000000
002a60d0ffe249b2
0000000000000000
0000000000000000
003100ab00f5aaaf
0000000000000000
ffc7a1fc0062efff
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
003100ab00f5aaaf
0000000000000000
ffc7a1fc0062efff
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
003100ab00f5aaaf
0000000000000000
ffc7a1fc0062efff
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
003100ab00f5aaaf
0000000000000000
ffc7a1fc0062efff
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
003100ab00f5aaaf
0000000000000000
ffc7a1fc0062efff
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
ffffff8200000053
0000000000000000
0000000000000000
0000000000000000
ffffffe100000066
0000006f00000020
000000210000001a
000000a1000000eb
00000349000000cd
ffffffb800000200
0000000000000000
0000000000000000
fffffc740000071a
0000012f00000158
00000170ffffff45
0000012f000000d1
000002a300000022
fffffce6fffffc6c
000002fafffffe8b
0000000000000000
000005b300000967
00000d71ffffffd8
00000268fffffd20
fffffedaffffffcb
ffffff18fffffff3
fffffbb9fffffbdf
fffffc8afffff8a9
0000032afffffca1
0000002200000be6
00001aa5fffffe46
000011aafffff51c
ffffff0ffffffc84
000003ff00000010
fffffbc8fffff691
fffffd4afffff6e0
00000b91fffff2a9
00000e7a000005a3
00001695fffff61b
000014cc000008bd
00000bf0000012d4
ffffeb6f0000095b
fffffadcfffffb7b
0000029dfffff7ce
00000d3cfffff3b5
0000140f0000033c
00001a8600000590
00001dad000005fd
fffff7ad000012c1
ffffe7d500000daa
fffff87f0000025d
0000037ffffff8de
00000e5ffffff2bc
0000122400000059
00001aff000003f2
000021ab000007e1
fffff8a90000105f
ffffe69100001091
fffffd05fffffd25
0000068efffff075
00000d4efffff167
0000161c00000236
00001d4900000789
0000210b000009da
fffff3ca00000df3
ffffdc2f000014b2
ffffffed00000357
00000489ffffe1ac
00000404ffffe06f
0000288000000434
0000258b000003a0
00002a0200000b27
fffff57b000010dc
ffffda6a00001546
fffffca70000061e
0000076bffffe399
ffffff45ffffda8a
000027f9fffff6f4
00002d59fffffea9
00002b7b00000811
fffff93e00000f30
ffffe3340000167c
000001d100000ee6
fffffb2effffe9d2
00000250ffffdfca
00001fefffffe474
00001feefffff2d7
00003ad400000aec
000002f600000c34
ffffe7c400001645
0000040900000fa7
000001ddfffff028
fffffddeffffe39f
00002867ffffe5e4
00001327fffff255
00002ba400001131
000004da00000fd8
ffffe18d00000301
fffffe5400000cdb
000000aeffffe85c
fffff8e5ffffea6e
00006b16ffffc2c2
00003369ffffd8a4
0000156ffffffe48
ffffe893fffffca2
ffffe7e7fffffa31
00000190fffff1cd
fffff684ffffdd0c
fffff8a3ffffde5a
0000e27fffff830f
00009447ffffaa09
00003382ffffdff7
ffffe6e7fffff9bb
ffffc971ffffea8c
ffffe6c2ffffe636
fffffff9ffffb965
fffff2e8ffffcd53
000197f2fffefab4
00016ee3ffff67da
0000d98dffffcab8
00002df1ffffd31e
00000f0affffeca9
ffffd011ffffd3f6
ffffeb0dffffb124
00000b00ffffbbab
0002c1c2fffe892e
000227feffff5753
00018fd5ffffff14
0000b07b0000168d
00012d150000efa2
000079d700000ea9
ffffcffbffff7582
fffff2d2ffff9406
0007203cfffd9b21
00057f9affff2014
0003749400006ab0
00025a0d0001291e
000320dc000299da
0001b21d000188b7
00009f74ffffe341
ffffdea3ffff35d2
000ca83afffaee8d
000b4d85fffeb23c
0007ce330000b213
0004bbff00020835
0005d0790003995f
0003e63700036e90
0002044900019394
0000c994ffffb100
000cae56fff3485b
0011975ffffbb9c3
000e5fb000003bfc
0009a7ba0002617d
000ab91300070a6d
000614db00062a65
00031c3c0004ef57
0001211b00024e1d
0006313cffe4fac6
00167143fff3c5b9
0016c3df00010b38
0010cb9300060d77
000d87bd00109d4a
0007366e000d8100
0002883800093f5c
ffff0cb6000626a3
fffde655ffceb3ff
001d914effe1fa78
00221119fffe9977
00174667000e351d
0009be0b00202f48
fffe49f6001a04cc
fffab363001192bb
fff948eb00098b60
00057d2cffb400d9
0030f1c6ffc316b5
003e9f6afff6887b
0024fd5e001994f2
000cfa450038730d
ffebeddb00262021
ffe608620015e46b
ffe9a0df000a9e1f
00018a98ffaefd74
00517a70ffafbc12
006eef45ffe9da47
004954ac002c5c95
002c757e005ab12f
ffe5c96e0041467c
ffcda454001b970c
ffd1e34a00070b93
ffe6da8affc54c2f
004f77d0ffa89498
00998f0cffe1d6af
00821a650031c159
0050eaf70067d607
fff448c2005dd746
ffc4abfd002cf96e
ffc087570006a111
ffec86f8ffe079f2
0036f48fffb2eaf9
009812e5ffdc5487
009f05a500334329
004d9081006b7312
ffef714600627d65
ffbe5544002e503c
ffbde88f0004e74c
ffe3bfaeffed130b
002c345cffb45430
009296f6ffd80d37
009d7ff70032a1b0
00490b65006ee8a7
ffd25e1c0055cdb1
ff9f0c0700157a1a
ffb73fddffe63c89
ffae99b6ffe70d81
fff40318ff9fbb48
008a14f2ffbe0c66
00ae6482002f043b
00549dea008099e3
ffca64c10053d24b
ff995600ffef4d21
ffbd86c7ffb63408
ffb9c5c4ffe319ad
ffde05d8ff675c19
007ceab9ff7a6a7f
00c218ed00199795
00785a0f0099dd4e
ffaef120006ec4ce
ff96685bffe24b62
fff41496ff9d205c
ffb6514200195deb
fff5277cff7942c4
00cf3566ff482b44
0122140cffef0796
0124606b009de351
ffd74ad600ad5c9a
ff6208fcfff8fe3d
fffab1e5ff8b0d6d
ffc500d40013cae3
ffbbec9dffbdc5a9
00dd939eff649a67
01bc3bffffd764c0
01ae80bc00803d36
0076635300b69cf5
ff8ee0300034b5da
ffd6e7ecffa2502b
00112dd0ffb38ea4
ffae9793ffb6bd10
008c0f57ff8fc160
01bb30bcffd7049e
019aca8e005eec4b
00a3539300899ddb
ffd1017e0024ab61
fffcbc71ffb4f384
002d7f15ff788e50
ffb85ad6ff991828
00633742ff8dcc0c
017c64e7ffdda02d
0183e3d900527005
009120fb005fec1d
ffba75defff125f5
fff57900ff8d93fd
0009ac92ff6845e5
ffa5cfb5ff986fa7
00397e1aff964fde
0152ca15ffdbaff4
018421c4004df488
009676af0058fe1d
ffbecc13ffee2d31
fff27b15ff8e0da8
000c203cff5fad2d
ffa89882ff9a4099
0036efc9ff9dfa5e
014da950ffde8ec9
01d4fbc40042f52a
00c66b0300628573
ffc0b4eb00020fd8
fffdfe4bffc4e058
0046acc9ff6f43ac
ffef2844ffa77fa1
006a0ce7ffa55bfa
0183cfa5ffcfc797
023c430800206d2a
01467d33006696a9
ffe5dba50026ecba
ffcd1472ffe811c7
005765aeff8d3773
000842a8ffebb076
009065f7ffdc2d87
01b7f0fbffcd8cae
025b0c79fff674af
01c7df160047b617
00504cd30042c454
ffb3e28300030b8a
007d30a8ff728d90
fffa9602fff84333
0039266200151c86
016f7111ffe9e727
01c78558ffe024b5
01d7f761fffb053d
00d28317002ae4f8
fff8363d0023960a
00704547ff8b8dcc
0031c01fffd78284
0018d9f8000a31dd
00cbba24fff95bec
013c53bfffe7a459
015709c1ffe5ace7
00d4e52effed8941
00522399001465af
0025191bffe9f1e8
0023b9ecffeeafc5
0042e823ffefbc89
00ad787effed183b
0130d30affe872e4
013089a5fff83d32
00ada85dfff9102e
00493ef800087b4e
00217f1d000e7e34
001b7bf50011c81f
00420124fff95a0a
00b49ad8ffe291c8
0123f5c9ffe4b8ae
01357dec00044956
00cdf86a001b2807
0062f7b4002d954f
003c0bb700054ce1
004299f500094f0d
006941c0fff5dd13
00bf414affe01fe3
01264181ffe05888
0139041900033062
00d37163001cce4b
006a3d5d002f4fcc
003e36f900044bdb
004573bf0008c658
006af208fff365c3
00bfecdeffdae211
00d499ffffe36ae9
01266eaf0001720b
00f53ad100204b04
006868c70018c783
0038c31200010655
0031fd2e0013f836
003984690008ed59
00718d0effed4cdb
005bcd4cffefecbb
00acac82fffa38ac
00d6e911001e373b
0094bde1002592e7
00231e54fff4cb17
002a9f89000f9397
001807d60015c110
002171c000021b7d
001534e6fff69613
0045e07dfff58271
00724c65000a58be
007a966c0021b91e
00088c0bffef4530
001a42fb000292df
001285360011c124
0002e3a20008a275
00001903fff91b9b
00163b18fff65211
002d1aaa0002efac
00368f430010e87d
ffff0c76fff6abaa
0008ae6dfffd993c
000817e2000876b8
fffeee780005f05c
fffdab64fff76a43
000a7513fff5c694
00133f81ffffce68
0010d1c900086954
00017045fffe313d
0002f6b40001532c
fffedc980004840d
fff9c69b00004e1b
fffd0ffffff5f361
0009cf7efff52de8
00110ad6fffe51fc
000c43fd00055ab2
00026567fffee46e
0002bfae0003392b
fffd56690004f784
fff85921fffeb5bf

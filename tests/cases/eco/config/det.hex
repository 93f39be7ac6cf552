0006d9d300000025
001eeed301000021
00221ad302000025
0000000003000000
0000000004000000
0000000005000000
00076bf106000021
00138be307000021
0000000008000000
0000000009000000
000000000a000000
0009e1d30b000025
001bd8d30c000025
00224ed30d000021
0013a8f20e000021
000bf2cf0f000045
0010c2d310000025
001a1cd311000021
002203d312000021
0000000013000000
0000000014000000
0000000015000000
000d8cd916000061
0019d6fa17000061
0000000018000000
0000000019000000
000000001a000000
000c77d31b000025
00247ed31c000021
002475d31d000021
00099df41e000021
000000001f000000
000855d320000021
00228fd321000025
00186ed322000021
0000000023000000
0000000024000000
0000000025000000
000dfaf326000041
001765ea27000041
0000000028000000
0000000029000000
000000002a000000
0009bcd32b000025
001f8cd32c000025
0016d4d32d000025
000843f52e000061
0014dde02f000045
000ee3d330000025
001511d331000021
0019f2d332000021
0000000033000000
0000000034000000
0000000035000000
001a27ed36000061
002038e937000045
0000000038000000
0000000039000000
000000003a000000
001107d33b000021
00217bd33c000021
002055d33d000021
000fa2fb3e000021
001d1df83f000021
0008b2d340000021
001b38d341000021
001d87d342000025
0000000043000000
0000000044000000
0000000045000000
001247ee46000021
0000000047000000
0000000048000000
0000000049000000
000000004a000000
000820d34b000021
001b55d34c000021
002255d34d000021
001948ec4e000065
000eb3f04f000061
000931d350000021
00195cd351000021
002263d352000021
0000000053000000
0000000054000000
0000000055000000
0017e7fb56000021
00189df057000021
0000000058000000
0000000059000000
000000005a000000
0004c0d35b000021
001f84d35c000021
001976d35d000021
0010b1f35e000021
0021cae05f000021
000d88d360000021
0018a9d361000025
001c17d362000025
0000000063000000
0000000064000000
0000000065000000
001e38c266000041
00219cfc67000021
0000000068000000
0000000069000000
000000006a000000
000445d36b000021
001c52d36c000025
002130d36d000021
000ddff16e000041
00200bf66f000061
00076cd370000021
001cefd371000021
001d63d372000021
0000000073000000
0000000074000000
0000000075000000
001058f776000061
00157eeb77000021
0000000078000000
0000000079000000
000000007a000000
0005dad37b000021
0016bcd37c000021
002139d37d000025
00186ffb7e000061
001332ee7f000061
000b23d380000021
001619d381000021
0020ead382000025
0000000083000000
0000000084000000
0000000085000000
0019adfc86000061
00233af687000021
0000000088000000
0000000089000000
000000008a000000
00080ed38b000021
00153cd38c000021
002181d38d000021
000866fb8e000021
001214c18f000041
000396d390000021
001e72d391000021
0022fcd392000025
0000000093000000
0000000094000000
0000000095000000
001566f996000061
00169af397000061
0000000098000000
0000000099000000
000000009a000000
000926d39b000021
001859d39c000021
0015d9d39d000025
000c53f99e000061
001a94f99f000061
00025bd3a0000021
001679d3a1000021
001b12d3a2000021
00000000a3000000
00000000a4000000
00000000a5000000
000c58e1a6000061
000886e3a7000041
00000000a8000000
00000000a9000000
00000000aa000000
000c9ed3ab000021
0014f0d3ac000021
001f36d3ad000021
000cbffcae000021
0019f5cbaf000025
0011b6d3b0000021
0021a0d3b1000025
001f12d3b2000021
00000000b3000000
00000000b4000000
00000000b5000000
000b49e3b6000021
00000000b7000000
00000000b8000000
00000000b9000000
00000000ba000000
000a4cd3bb000021
002391d3bc000021
001aaed3bd000021
001233d5be000021
00125fefbf000061
000c75d3c0000021
001dafd3c1000021
001e5ed3c2000025
00000000c3000000
00000000c4000000
00000000c5000000
00092ee3c6000061
001759d9c7000065
00000000c8000000
00000000c9000000
00000000ca000000
000ec3d3cb000021
002107d3cc000021
00180fd3cd000021
00099af0ce000025
001f8bfacf000061
000c5dd3d0000021
00168fd3d1000025
001799d3d2000025
00000000d3000000
00000000d4000000
00000000d5000000
000d94f0d6000021
000d29e7d7000021
00000000d8000000
00000000d9000000
00000000da000000
000683d3db000021
0015f7d3dc000025
00171dd3dd000025
0013afe0de000021
001988ebdf000041
000f6cd3e0000021
00206cd3e1000021
00162dd3e2000025
00000000e3000000
00000000e4000000
00000000e5000000
001566f7e6000021
001c87d9e7000041
00000000e8000000
00000000e9000000
00000000ea000000
0009fdd3eb000025
001fa7d3ec000025
0018dfd3ed000021
0015adedee000021
00158af9ef000021
000b83d3f0000021
001fdad3f1000021
002416d3f2000021
00000000f3000000
00000000f4000000
00000000f5000000
000a4af6f6000021
001612e5f7000041
00000000f8000000
00000000f9000000
00000000fa000000
000b5cd3fb000021
001d17d3fc000025
001c0dd3fd000021
00000000fe000000
001c59d8ff000021
0000000000000100
0006a6e801000121
001dc8d302000121
002ccbd303000121
003bc8d304000121
0000000005000100
001f6be306000161
001018d707000161
002ccfd308000121
003bd0d309000121
000000000a000100
000000000b000100
0006a4e80c000121
001dced30d000121
001891f60e000161
001bbbe80f000161
0000000010000100
0006afe811000121
001dcdd312000121
002ccdd313000121
003bccd314000121
0000000015000100
001aa4fc16000161
002af8a817000161
002cd1d318000121
003bcad319000121
000000001a000100
000000001b000100
0006a4e81c000121
001dced31d000121
001eede21e000161
00300dfb1f000161
0000000020000100
0006b1e821000121
001dc8d322000121
002cc9d323000121
003bccd324000121
0000000025000100
0018d1af26000161
00124beb27000161
002ccfd328000121
003bcdd329000121
000000002a000100
000000002b000100
0006a1e82c000121
001dcbd32d000121
00295dfb2e000161
002733f62f000141
0000000030000100
0006aae831000121
001dc9d332000121
002cced333000121
003bcad334000121
0000000035000100
001b6ef236000161
002129f537000161
002cccd338000121
003bc9d339000121
000000003a000100
000000003b000100
0006afe83c000121
001dd2d33d000121
002922f83e000161
001d2df23f000161
0000000040000100
0006a7e841000121
001dcad342000121
002cd0d343000121
003bcbd344000121
0000000045000100
002905f146000141
001a33fb47000161
002ccfd348000121
003bc9d349000121
000000004a000100
000000004b000100
0006a5e84c000121
001dcbd34d000121
0028aef64e000161
001e7fef4f000161
0000000050000100
0006b2e851000121
001dd2d352000121
002cccd353000121
003bced354000121
0000000055000100
00196ef756000161
001e8deb57000161
002cc9d358000121
003bccd359000121
000000005a000100
000000005b000100
0006ace85c000121
001dc9d35d000121
0019b0f75e000161
0024a0f35f000161
0000000060000100
0006a9e861000121
001dd0d362000121
002cccd363000121
003bd0d364000121
0000000065000100
002cb8f466000161
002775fc67000161
002cd0d368000121
003bd1d369000121
000000006a000100
000000006b000100
0006a6e86c000121
001dc9d36d000121
002eedf56e000161
001cf4f96f000161
0000000070000100
0006a8e871000121
001dced372000121
002cd1d373000121
003bced374000121
0000000075000100
0021c1eb76000161
002235f777000161
002ccbd378000121
003bccd379000121
000000007a000100
000000007b000100
0006abe87c000121
001dcad37d000121
0027aaf37e000161
002e2cdf7f000161
0000000080000100
0006aee881000121
001dccd382000121
002cccd383000121
003bcbd384000121
0000000085000100
001414b886000161
002c1af987000161
002cc9d388000121
003bcbd389000121
000000008a000100
000000008b000100
0006a8e88c000121
001dd2d38d000121
002307f68e000161
00222dfa8f000161
0000000090000100
0006b0e891000121
001dcdd392000121
002cd1d393000121
003bd0d394000121
0000000095000100
0020c6dd96000161
00277fee97000161
002cd2d398000121
003bcad399000121
000000009a000100
000000009b000100
0006a6e89c000121
001dcfd39d000121
002366f19e000161
001f61fc9f000161
00000000a0000100
0006ade8a1000121
001dd2d3a2000121
002cccd3a3000121
003bd0d3a4000121
00000000a5000100
002efbefa6000161
002675fda7000161
002cd0d3a8000121
003bccd3a9000121
00000000aa000100
00000000ab000100
0006a9e8ac000121
001dcfd3ad000121
0021c1f9ae000161
001ff9b9af000161
00000000b0000100
0006b2e8b1000121
001dced3b2000121
002cd1d3b3000121
003bccd3b4000121
00000000b5000100
00240fefb6000161
00225dfdb7000141
002cccd3b8000121
003bcdd3b9000121
00000000ba000100
00000000bb000100
0006a8e8bc000121
001dcad3bd000121
001518f7be000161
00249ee0bf000161
00000000c0000100
0006ace8c1000121
001dd1d3c2000121
002cced3c3000121
003bc8d3c4000121
00000000c5000100
001cd4efc6000141
00272feac7000161
002cd0d3c8000121
003bcfd3c9000121
00000000ca000100
00000000cb000100
0006a5e8cc000121
001dcdd3cd000121
002afbf3ce000161
001a34d4cf000161
00000000d0000100
0006aae8d1000121
001dcad3d2000121
002cccd3d3000121
003bd0d3d4000121
00000000d5000100
001a62e5d6000161
0027d5aad7000161
002ccfd3d8000121
003bc9d3d9000121
00000000da000100
00000000db000100
0006a4e8dc000121
001dc9d3dd000121
001766f6de000161
001fa9f2df000161
00000000e0000100
0006aae8e1000121
001dccd3e2000121
002ccbd3e3000121
003bced3e4000121
00000000e5000100
001ae8ede6000161
002825efe7000161
002cc8d3e8000121
003bc8d3e9000121
00000000ea000100
00000000eb000100
0006a4e8ec000121
001dc8d3ed000121
00215fe5ee000161
002a35f7ef000161
00000000f0000100
0006a4e8f1000121
001dd0d3f2000121
002cc7d3f3000121
003bced3f4000121
00000000f5000100
002085ebf6000161
002443e7f7000161
002ccbd3f8000121
003bd1d3f9000121
00000000fa000100
00000000fb000100
0006aee8fc000121
001dcfd3fd000121
002cb5fafe000161
00182feeff000161

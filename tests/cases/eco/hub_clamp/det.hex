000000180000006d
000000360100004d
0000001c0200006d
0000006f03000049
000000d304000029
0000008f0500004d
0000004306000069
000000170700002d
000000c108000021
0000006909000025
000000720a000045
0000004a0b000045
0000000f0c000025
000000800d000041
000000ff0e000041
0000005c0f000065
ffffff7310000045
ffffffc111000061
ffffff3512000045
ffffff7213000065
ffffff6a14000045
ffffffc515000021
ffffff2d16000045
ffffff6617000025
fffffff618000049
ffffffe819000029
ffffff471a000049
ffffff011b00002d
ffffff0d1c00002d
ffffffb91d000049
ffffff651e000069
ffffffd71f000069
ffffffa920000069
fffffffa21000029
ffffff5c2200002d
ffffff4f2300002d
ffffffe024000041
ffffff5a25000061
ffffff0d26000025
ffffffa127000065
0000009228000069
000000a729000049
0000008b2a000069
000000ce2b000029
ffffff172c00004d
ffffffe52d000069
ffffffb92e000049
ffffffd92f000029
7fffff7130000025
7fffffcc31000041
7fffff3532000045
7fffff0b33000045
0000000034000000
0000000035000000
0000000036000000
0000000037000000
0000000038000000
0000000039000000
000000003a000000
000000003b000000
936a95cd3c000041
7c619a483d000045
ffffffbd3e000069
96df4eff3f000041
ba978c8d40000061
3f64186041000065
39a162c942000061
48db229143000061
ffffffcb44000029
856c8aa645000041
3a83adf846000041
0000000047000000
9f94806348000065
5d688ab749000065
489a51df4a000041
000000064b00002d
00e1e5e34c000021
0b63d6834d000025
000000564e000049
97b4ddf64f000041
33e835e350000061
d7b6668651000065
000000075200002d
6d9a18d553000041
bae5a57154000045
000000d755000069
69b7f2e256000061
0000000057000000
ba79262258000041
7a2ac0b759000061
1c0340b45a000021
b70b51195b000025
2e57384e5c000065
38639b995d000021
000000005e000000
f465dd685f000025
6ae7f76c60000025
0000000061000000
5deeef1762000025
0000000063000000
a4198d2964000025
ffffffff65000069
c63bee8e66000041
5267d43b67000045
0000006a68000029
0000000069000000
ffffff166a00004d
38005d6e6b000021
5aad7f6d6c000061
427e65aa6d000041
ffffffe86e000029
000000006f000000
ffffffa970000049
ffffffe171000069
0000004f7200006d
ffffff567300006d
430e6d6974000061
7bd3635875000045
0b038e5876000045
7f5af26277000025
994b7d6a78000065
ac11a3ca79000041
197b71bd7a000045
e0417fe27b000041
b41408c17c000041
79ccb03e7d000065
6e54299d7e000045
2855d5677f000045
0000002c8000004d
ffffff048100006d
ffffffa58200004d
4d57a8df83000041
4cc46a2784000065
b7faea8985000061
1ce8f61a86000045
7ba527a487000041
ffffff6a88000029
0000000089000000
000000008a000000
ffffff0b8b00002d
fdc40b1c8c000021
000000008d000000
0a02f2c48e000041
000000008f000000
e53a0d2a90000045
6125a10591000025
0000000092000000
5a9bbf0493000045
df69ea8794000061
000000c795000029
bda44fa896000045
0000004f97000069
48eb27e898000021
65e2804499000025
000000009a000000
b8b89f6e9b000045
c3f41fa29c000041
21a6779f9d000045
ab5228199e000045
000000549f00006d
98022082a0000041
ba45edc7a1000045
00000017a200002d
859c2d1ba3000045
506b5a2aa4000045
000000a5a5000049
98a04231a6000045
c88ab7b2a7000025
00000035a800004d
adf8beb9a9000041
0000005daa00002d
4d9b118bab000025
57a066eaac000061
5b1d0dc1ad000061
47704648ae000021
2d63d95aaf000061
7a374cfab0000061
00000000b1000000
45ae2797b2000065
5fb5e9afb3000061
00000000b4000000
a7407948b5000021
ffffff3bb6000069
00000000b7000000
68a51139b8000065
ff613694b9000061
f8339992ba000065
ffffff88bb00002d
daa3341ebc000025
46ca37d9bd000021
7d6ea4c1be000041
88a3f51ebf000025
00000080c000002d
caf30b20c1000045
ffffff44c200002d
9867459bc3000041
0000000dc400004d
afc257d2c5000045
00000000c6000000
1c76f543c7000045
a8695a7bc8000045
9dcc5498c9000021
9aa429a2ca000025
2463b913cb000025
ed1a89e6cc000041
98b6f63bcd000065
5b060089ce000045
a5fb392fcf000065
ffffffa3d0000029
81b3f33ad1000061
ffffff35d200006d
e8e83537d3000065
7d98cd85d4000065
de1dab97d5000065
61d01ccfd6000045
ceafc5a2d7000065
20571c5bd8000041
00000000d9000000
00000000da000000
a0580811db000041
ffffff0edc000069
00000000dd000000
ce7cb41bde000065
1a442391df000061
6041cc32e0000065
167080bce1000041
902a061ce2000065
4aa4364ae3000041
fcabc846e4000025
00000000e5000000
00000000e6000000
ffffff36e700006d
9866556be8000061
711cb53ae9000025
37b18b61ea000045
87f2ef11eb000021
e7a5ea8aec000021
ff801b83ed000065
e894827dee000061
0ce96158ef000045
09b8eda0f0000061
0000007ef1000049
d91e0970f2000061
00000017f300006d
f55a1620f4000065
6cfa1f63f5000025
8d38558df6000065
bd9e9b44f7000045
31616213f8000065
00000000f9000000
00000000fa000000
5e175014fb000065
00000000fc000000
d35e773cfd000045
000000d6fe000049
00000000ff000000
0001001800000161
0001003601000141
0001001c02000161
0001006f03000141
000000d304000121
0000008f05000141
0000004306000161
0000001707000121
000100c108000121
0001006909000121
000100720a000141
0001004a0b000141
0000000f0c000121
000000800d000141
000000ff0e000141
0000005c0f000161
ffff007310000141
ffff00c111000161
ffff003512000141
ffff007213000161
8000006a14000141
800000c515000121
8000002d16000141
8000006617000121
ffff00f618000141
ffff00e819000121
ffff00471a000141
ffff00011b000121
8000010d1c000121
800001b91d000141
800001651e000161
800001d71f000161
ffffffa920000161
fffffffa21000121
ffffff5c22000121
ffffff4f23000121
ffffffe024000141
ffffff5a25000161
ffffff0d26000121
ffffffa127000161
0000009228000161
000000a729000141
0000008b2a000161
000000ce2b000121
ffffff172c000141
ffffffe52d000161
ffffffb92e000141
ffffffd92f000121
ffffff7130000121
ffffffcc31000141
ffffff3532000141
ffffff0b33000141
0000000034000100
0000000035000100
0000000036000100
0000000037000100
0000000038000100
0000000039000100
000000003a000100
000000003b000100
cb4b77cd3c000141
2ded8f483d000141
f56649bd3e000161
f637c4ff3f000141
f904ca8d40000161
7d55bb6041000161
b93c00c942000161
577b829143000161
f23038cb44000121
a53f35a645000141
a0585cf846000141
0000000047000100
85588e6348000161
973f6ab749000161
459212df4a000141
566654064b000121
64e9b3e34c000121
318e01834d000121
25396d564e000141
43c9cdf64f000141
12abece350000161
fec8a78651000161
2ca3180752000121
b50d6ad553000141
833e157154000141
067cbbd755000161
1e8c82e256000161
0000000057000100
4e5c1c2258000141
442c3fb759000161
76ef7db45a000121
c9d555195b000121
035b984e5c000161
225a2a995d000121
000000005e000100
7c539f685f000121
e08d206c60000121
0000000061000100
0ecf321762000121
0000000063000100
6368fb2964000121
cf16e0ff65000161
aca2288e66000141
65029e3b67000141
48ebba6a68000121
0000000069000100
f48873166a000141
24b9f96e6b000121
d1eff46d6c000161
044145aa6d000141
d1b0dfe86e000121
000000006f000100
99f9d3a970000141
daf6a9e171000161
3df97b4f72000161
db42235673000161
1030c56974000161
1a39ef5875000141
4637f55876000141
c64e366277000121
c903cd6a78000161
fe9927ca79000141
13d57dbd7a000141
6484e8e27b000141
87a738c17c000141
77aae73e7d000161
95ce159d7e000141
7afd85677f000141
4cbd9e2c80000141
d569980481000161
e0da70a582000141
b1f6b5df83000141
a4895c2784000161
d541028985000161
4365171a86000141
be074ba487000141
f7ebc76a88000121
0000000089000100
000000008a000100
fa11c40b8b000121
e65eb91c8c000121
000000008d000100
7d5902c48e000141
000000008f000100
91b6342a90000141
c5c8720591000121
0000000092000100
794e690493000141
83776a8794000161
2613ecc795000121
659c41a896000141
0ce7ca4f97000161
8db422e898000121
2f78224499000121
000000009a000100
6ca5d56e9b000141
85e812a29c000141
71e62d9f9d000141
e41059199e000141
0b8608549f000161
ce719f82a0000141
c4b896c7a1000141
065e0e17a2000121
a281781ba3000141
3f0e462aa4000141
291ad3a5a5000141
4d620e31a6000141
97a795b2a7000121
02f37835a8000141
59bc4eb9a9000141
7acdb75daa000121
9d6a678bab000121
7be1fdeaac000161
316fa1c1ad000161
962a9548ae000121
4d3a3d5aaf000161
e976d9fab0000161
00000000b1000100
7fd66997b2000161
af0c14afb3000161
00000000b4000100
5d07a248b5000121
b8695f3bb6000161
00000000b7000100
440f1839b8000161
b1636c94b9000161
87f35d92ba000161
aa772b88bb000121
5c3baa1ebc000121
afc077d9bd000121
8ed46fc1be000141
9ac3771ebf000121
2bd02280c0000121
deef7d20c1000141
ee567744c2000121
b0eb9c9bc3000141
44259a0dc4000141
955131d2c5000141
00000000c6000100
861dab43c7000141
88afa67bc8000141
39922298c9000121
dd0b8fa2ca000121
65a77b13cb000121
6d90d2e6cc000141
e94a4b3bcd000161
630be089ce000141
c2e7fd2fcf000161
f47912a3d0000121
37817b3ad1000161
c3035e35d2000161
f842d337d3000161
c37c0c85d4000161
f3ff9297d5000161
706d3ecfd6000141
e73a33a2d7000161
562b475bd8000141
00000000d9000100
00000000da000100
6101c811db000141
cfc53f0edc000161
00000000dd000100
82d16a1bde000161
3a214291df000161
4b9e1932e0000161
801686bce1000141
83ae841ce2000161
85d6bf4ae3000141
e02e9046e4000121
00000000e5000100
00000000e6000100
bb911f36e7000161
1b27076be8000161
a2f42e3ae9000121
68f3dd61ea000141
d2945211eb000121
de486f8aec000121
ce00ae83ed000161
f448887dee000161
4316ee58ef000141
87c72da0f0000161
10a2927ef1000141
5cee0e70f2000161
60226017f3000161
d8614c20f4000161
d482aa63f5000121
ea76f98df6000161
831b4444f7000141
2fcf3813f8000161
00000000f9000100
00000000fa000100
c94b6f14fb000161
00000000fc000100
9262ce3cfd000141
1c9c02d6fe000141
00000000ff000100
0000000000000202
0000000001000202
0000000002000202
0000000003000202
0000000004000202
0000000005000202
0000000006000202
0000000007000202
0000000008000202
0000000009000202
000000000a000202
000000000b000202
000000000c000202
000000000d000202
000000000e000202
000000000f000202
0000000010000202
0000000011000202
0000000012000202
0000000013000202
0000000014000202
0000000015000202
0000000016000202
0000000017000202
0000000018000202
0000000019000202
000000001a000202
000000001b000202
000000001c000202
000000001d000202
000000001e000202
000000001f000202
0000000020000202
0000000021000202
0000000022000202
0000000023000202
0000000024000202
0000000025000202
0000000026000202
0000000027000202
0000000028000202
0000000029000202
000000002a000202
000000002b000202
000000002c000202
000000002d000202
000000002e000202
000000002f000202
0000000030000202
0000000031000202
0000000032000202
0000000033000202
0000000034000202
0000000035000202
0000000036000202
0000000037000202
0000000038000202
0000000039000202
000000003a000202
000000003b000202
000000003c000202
000000003d000202
000000003e000202
000000003f000202
0000000040000202
0000000041000202
0000000042000202
0000000043000202
0000000044000202
0000000045000202
0000000046000202
0000000047000202
0000000048000202
0000000049000202
000000004a000202
000000004b000202
000000004c000202
000000004d000202
000000004e000202
000000004f000202
0000000050000202
0000000051000202
0000000052000202
0000000053000202
0000000054000202
0000000055000202
0000000056000202
0000000057000202
0000000058000202
0000000059000202
000000005a000202
000000005b000202
000000005c000202
000000005d000202
000000005e000202
000000005f000202
0000000060000202
0000000061000202
0000000062000202
0000000063000202
0000000064000202
0000000065000202
0000000066000202
0000000067000202
0000000068000202
0000000069000202
000000006a000202
000000006b000202
000000006c000202
000000006d000202
000000006e000202
000000006f000202
0000000070000202
0000000071000202
0000000072000202
0000000073000202
0000000074000202
0000000075000202
0000000076000202
0000000077000202
0000000078000202
0000000079000202
000000007a000202
000000007b000202
000000007c000202
000000007d000202
000000007e000202
000000007f000202
0000000080000202
0000000081000202
0000000082000202
0000000083000202
0000000084000202
0000000085000202
0000000086000202
0000000087000202
0000000088000202
0000000089000202
000000008a000202
000000008b000202
000000008c000202
000000008d000202
000000008e000202
000000008f000202
0000000090000202
0000000091000202
0000000092000202
0000000093000202
0000000094000202
0000000095000202
0000000096000202
0000000097000202
0000000098000202
0000000099000202
000000009a000202
000000009b000202
000000009c000202
000000009d000202
000000009e000202
000000009f000202
00000000a0000202
00000000a1000202
00000000a2000202
00000000a3000202
00000000a4000202
00000000a5000202
00000000a6000202
00000000a7000202
00000000a8000202
00000000a9000202
00000000aa000202
00000000ab000202
00000000ac000202
00000000ad000202
00000000ae000202
00000000af000202
00000000b0000202
00000000b1000202
00000000b2000202
00000000b3000202
00000000b4000202
00000000b5000202
00000000b6000202
00000000b7000202
00000000b8000202
00000000b9000202
00000000ba000202
00000000bb000202
00000000bc000202
00000000bd000202
00000000be000202
00000000bf000202
00000000c0000202
00000000c1000202
00000000c2000202
00000000c3000202
00000000c4000202
00000000c5000202
00000000c6000202
00000000c7000202
00000000c8000202
00000000c9000202
00000000ca000202
00000000cb000202
00000000cc000202
00000000cd000202
00000000ce000202
00000000cf000202
00000000d0000202
00000000d1000202
00000000d2000202
00000000d3000202
00000000d4000202
00000000d5000202
00000000d6000202
00000000d7000202
00000000d8000202
00000000d9000202
00000000da000202
00000000db000202
00000000dc000202
00000000dd000202
00000000de000202
00000000df000202
00000000e0000202
00000000e1000202
00000000e2000202
00000000e3000202
00000000e4000202
00000000e5000202
00000000e6000202
00000000e7000202
00000000e8000202
00000000e9000202
00000000ea000202
00000000eb000202
00000000ec000202
00000000ed000202
00000000ee000202
00000000ef000202
00000000f0000202
00000000f1000202
00000000f2000202
00000000f3000202
00000000f4000202
00000000f5000202
00000000f6000202
00000000f7000202
00000000f8000202
00000000f9000202
00000000fa000202
00000000fb000202
00000000fc000202
00000000fd000202
00000000fe000202
00000000ff000202

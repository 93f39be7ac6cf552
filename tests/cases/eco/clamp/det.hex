000c09e400000021
0000000001000000
000c30e502000021
000ca3ee03000021
000beff704000061
0000000005000000
0000000006000000
0000000007000000
000ed7f308000021
000b29e309000021
000000000a000000
000d4bea0b000021
000000000c000000
000c15a60d000021
000000000e000000
000857f00f000061
000db8ec10000021
0009ceeb11000021
0006cbf612000041
0009f5c413000021
000c0ae914000061
0000000015000000
000ebefa16000021
000df69717000041
0008b1f318000021
000cbee819000021
000b65e71a000021
000b1cf91b000021
000000001c000000
000b5ef41d000021
000000001e000000
000d35c91f000021
000d30f120000021
0008fec121000021
000caae222000021
0007cdf723000021
000cdceb24000021
0009f3ef25000021
0000000026000000
0000000027000000
000b57f328000021
0000000029000000
000e54f62a000021
000000002b000000
000000002c000000
000c1df52d000021
0008bace2e000021
000b38f82f000021
0000000030000000
000ad4f531000021
0000000032000000
0006dfd633000041
000e52e334000021
0009aee035000021
0000000036000000
000b809537000021
000e41fa38000021
0000000039000000
000c95f43a000021
000823dc3b000021
000000003c000000
000c85e33d000021
000000003e000000
000c3ff83f000021
000a71ec40000021
000bc3f641000021
0000000042000000
000a2cdd43000041
0000000044000000
000e1df545000021
0000000046000000
000d159b47000021
000a39f748000021
000eb0dd49000021
000b55f54a000041
0004bfad4b000041
000ebcee4c000021
000991f14d000061
000daff44e000021
000bbcca4f000021
0008cdf250000041
0000000051000000
000b7ae552000021
000b28ef53000021
000b08e154000021
000cd9fd55000021
0000000056000000
000d918d57000061
0000000058000000
000dd7f759000021
000b14ec5a000041
00084fe05b000021
000b36d05c000021
000000005d000000
00097bf75e000061
000aa2ea5f000021
000d7bf260000021
0000000061000000
000e5def62000021
000addf763000021
000954f864000021
0007e5eb65000041
0000000066000000
0000000067000000
000c87ea68000021
000cf5ed69000021
0009d4896a000021
000dd4eb6b000021
000c16f26c000061
000000006d000000
000c27ea6e000021
000000006f000000
000e39ed70000021
000a7bd071000021
000ccff572000041
0000000073000000
000ecafa74000021
000ac5f075000041
0000000076000000
000ceca977000021
0000000078000000
000cdefa79000061
000bf7e27a000021
000697f67b000061
000000007c000000
000000007d000000
000abaf37e000061
000000007f000000
000c88e780000021
000efbf181000021
000b56e582000041
0008ace883000021
0009a8f484000061
000b9ddf85000021
000b7cf586000041
000c45b087000061
000a5eeb88000021
000af0f689000061
0009e4ba8a000021
0007ddc58b000021
000bd2ed8c000021
000ddce18d000021
000000008e000000
0007d2e18f000021
0008c0ee90000061
0008b0e591000021
0006f6bc92000041
0000000093000000
000e22fa94000021
0009f7b695000041
000efcfb96000021
000b78a097000061
000d33a498000021
000be7f999000021
000836f69a000021
000d56f99b000021
000c22ed9c000021
000000009d000000
000000009e000000
000000009f000000
000bf9eba0000021
000e79f5a1000021
000c6ff9a2000021
0008caeca3000021
00000000a4000000
00000000a5000000
000d96f5a6000021
00000000a7000000
000c57f3a8000041
000ecff5a9000021
000917e3aa000021
000b86fbab000021
000d3bf8ac000041
000bdef7ad000021
00000000ae000000
000ccafbaf000021
00000000b0000000
0009d4efb1000041
000872bdb2000041
000df3f2b3000021
000b95f1b4000021
000973f5b5000021
000821f1b6000061
0007cbc1b7000041
000cc7f1b8000021
000dd5dcb9000021
0007e9ceba000021
00000000bb000000
000d19e6bc000021
000a4bf7bd000021
000a58e7be000021
000960e6bf000041
0009e3c3c0000021
000792f6c1000041
0009f2d1c2000041
000e0df7c3000021
00000000c4000000
000a6ce5c5000041
000cf8d5c6000021
000bcc84c7000021
00000000c8000000
000defdec9000021
000b7afaca000061
00000000cb000000
000ea6f7cc000021
00000000cd000000
000668cece000021
0009fff7cf000021
00000000d0000000
000b69f4d1000061
000cb3ead2000041
000b94ead3000041
00000000d4000000
000e6efdd5000021
000b3cf2d6000021
000e5567d7000021
000b5bfcd8000021
00000000d9000000
000da5fcda000041
000a45ebdb000061
000d08e4dc000021
00000000dd000000
00000000de000000
00000000df000000
00000000e0000000
000709f8e1000041
00000000e2000000
000dd7e9e3000041
00000000e4000000
0006f8c6e5000021
00000000e6000000
000d2a87e7000061
00000000e8000000
00000000e9000000
00000000ea000000
000a9ce5eb000021
000eeaf7ec000021
00000000ed000000
00000000ee000000
00000000ef000000
0006b9ddf0000021
00000000f1000000
00000000f2000000
000bb2f4f3000021
00000000f4000000
0009bdedf5000041
00000000f6000000
000edb87f7000021
00000000f8000000
000cfff9f9000021
000ed6e3fa000021
000efaf4fb000021
000b16d9fc000021
00000000fd000000
000cdceffe000061
00000000ff000000
000000e400000129
0000000001000100
000000e502000129
000000ee03000129
000000f704000161
0000000005000100
0000000006000100
0000000007000100
000001f308000121
000001e309000121
000000000a000100
000001ea0b000121
000000000c000100
000000a60d00012d
000000000e000100
000000f00f000169
000000ec10000129
000000eb11000129
000000f612000149
000000c41300012d
800c09e914000161
0000000015000100
800ebdfa16000121
800df59717000145
000f3af318000121
000a25e819000121
001099e71a000121
0008b6f91b000121
000000001c000100
000d2df41d000121
000000001e000100
000730c91f000121
000000f120000129
000000c121000129
000000e222000129
000000f723000129
000000eb24000121
000000ef25000121
0000000026000100
0000000027000100
000001f328000121
0000000029000100
000001f62a000121
000000002b000100
000000002c000100
000000f52d000129
000000ce2e000129
000000f82f000129
0000000030000100
000000f53100012d
0000000032000100
000000d633000149
800e51e334000121
8009ade035000125
0000000036000100
800b7f9537000121
00148bfa38000125
0000000039000100
000761f43a000121
000bf1dc3b000125
000000003c000100
000e37e33d000121
000000003e000100
000b9ef83f000121
000000ec40000129
000000f641000129
0000000042000100
000000dd43000149
0000000044000100
000000f545000121
0000000046000100
0000009b47000121
000001f748000121
000001dd49000121
000001f54a000141
000001ad4b000145
000000ee4c000129
000000f14d000169
000000f44e000129
000000ca4f000129
000000f250000149
0000000051000100
000000e552000129
000000ef53000129
800b07e154000121
800cd8fd55000121
0000000056000100
800d908d57000165
0000000058000100
000ae2f759000121
000d58ec5a000141
000050e05b000121
000b33d05c000121
000000005d000100
0003d6f75e000161
000d9fea5f000121
000000f260000129
0000000061000100
000000ef62000129
000000f763000129
000000f864000121
000000eb65000141
0000000066000100
0000000067000100
000001ea68000121
000001ed69000121
000001896a000125
000001eb6b000121
000000f26c000169
000000006d000100
000000ea6e000129
000000006f000100
000000ed70000129
000000d071000129
000000f572000149
0000000073000100
800ec9fa74000121
800ac4f075000141
0000000076000100
800ceba977000125
0000000078000100
000d9efa79000161
0009a4e27a000125
000e02f67b000161
000000007c000100
000000007d000100
0005e2f37e000161
000000007f000100
000000e780000129
000000f181000129
000000e582000149
000000e883000129
000000f484000161
000000df85000121
000000f586000141
000000b087000161
000001eb88000121
000001f689000161
000001ba8a000121
000001c58b000121
000000ed8c000129
000000e18d000129
000000008e000100
000000e18f00012d
000000ee90000169
000000e591000129
000000bc92000149
0000000093000100
800e21fa94000121
8009f6b695000141
800efbfb96000121
800b77a097000165
000d4fa498000125
000e29f999000121
0000bcf69a000125
000f3ef99b000121
000a13ed9c000121
000000009d000100
000000009e000100
000000009f000100
000000eba0000129
000000f5a1000129
000000f9a2000129
000000eca3000129
00000000a4000100
00000000a5000100
000000f5a6000121
00000000a7000100
000001f3a8000141
000001f5a9000121
000001e3aa000121
000001fbab000121
000000f8ac000149
000000f7ad000129
00000000ae000100
000000fbaf000129
00000000b0000100
000000efb1000149
000000bdb200014d
000000f2b3000129
800b94f1b4000121
800972f5b5000121
800820f1b6000161
8007cac1b7000141
000b04f1b8000121
000768dcb9000125
0005f5ceba000121
00000000bb000100
000defe6bc000121
00046ef7bd000121
000f86e7be000121
000833e6bf000145
000000c3c000012d
000000f6c1000149
000000d1c2000149
000000f7c3000129
00000000c4000100
000000e5c5000141
000000d5c6000121
00000084c7000125
00000000c8000100
000001dec9000125
000001faca000161
00000000cb000100
000000f7cc000129
00000000cd000100
000000cece000129
000000f7cf000129
00000000d0000100
000000f4d1000169
000000ead2000149
000000ead3000149
00000000d4000100
800e6dfdd5000121
800b3bf2d6000121
800e5467d7000125
000e16fcd8000121
00000000d9000100
001584fcda000141
0003b4ebdb000161
001243e4dc000121
00000000dd000100
00000000de000100
00000000df000100
00000000e0000100
000000f8e100014d
00000000e2000100
000000e9e3000149
00000000e4000100
000000c6e5000121
00000000e6000100
00000087e7000165
00000000e8000100
00000000e9000100
00000000ea000100
000001e5eb000121
000000f7ec000129
00000000ed000100
00000000ee000100
00000000ef000100
000000ddf000012d
00000000f1000100
00000000f2000100
000000f4f3000129
00000000f4000100
8009bcedf5000141
00000000f6000100
800eda87f7000125
00000000f8000100
000702f9f9000121
001012e3fa000121
0007a9f4fb000121
00072bd9fc000121
00000000fd000100
0008fbeffe000165
00000000ff000100
0000000000000200
000000ef01000229
0000000002000200
000000fd03000249
0000cbd404000221
000000ed05000229
0000000006000200
0000007b0700022d
0000000008000200
0000000009000200
000000eb0a000229
000000e80b000249
000000e30c000229
000000000d000200
000000e10e000229
000000000f000200
0000000010000200
0000000011000200
0000f3d812000221
0002b0f213000221
800eebfb14000221
000000f115000249
800eaaf916000221
8009ca9b17000245
0000000018000200
000661fa19000241
0013faf21a000221
000000001b000200
000000001c000200
0010c2f01d000221
000000f01e000229
00083fca1f000241
000000f220000229
0000000021000200
000146fb22000221
000315c223000245
000000f824000249
0000000025000200
0000000026000200
000000ae2700024d
000000e228000229
000000e729000229
000000002a000200
000000002b000200
000000002c000200
000000ed2d000269
000000002e000200
000000002f000200
000000f830000229
0000000031000200
0000000032000200
0000000033000200
0000000034000200
0000000035000200
000000f636000269
8006c1f437000261
00103ce338000245
000000fb39000229
0003c3c73a000221
000e3bf63b000241
000000003c000200
000e7df13d000221
000000003e000200
000000003f000200
00038ac740000221
000000f541000229
000000df42000249
000000924300022d
000000e244000229
0000000045000200
000000eb46000229
0000000047000200
0002f3e548000221
000000e949000229
000000004a000200
000685f74b000221
000000e74c000249
000000f94d000229
000000eb4e000229
000000eb4f000249
0000000050000200
000000f651000249
0000000052000200
000000f853000229
800c34f254000221
0000000055000200
000000f556000229
80075da557000225
000000f258000229
0000000059000200
000dcff25a000241
000395e05b000221
000be7de5c000221
000000f25d000229
0006d4ed5e000221
001110f55f000221
000000b76000022d
000000f661000249
0000000062000200
000000f063000229
0000000064000200
0000000065000200
0000000066000200
000000e567000269
000000ea68000249
0000000069000200
000000006a000200
000000006b000200
000000d46c000229
000000006d000200
000000006e000200
000000006f000200
000000f170000249
0001f2fb71000221
000000f172000229
000000ea73000229
0000000074000200
800da9f775000221
000000f776000269
8006b1ac77000225
000000f178000229
000996e479000221
0008acd17a000245
00144fd27b000221
000000f47c000229
000000007d000200
000870f67e000221
000000007f000200
000000dc80000269
0000000081000200
0000000082000200
000587f583000221
000164f584000221
000086fb85000241
0000000086000200
0000008987000249
0000000088000200
000000f089000249
000078f38a000221
000174f18b000241
000000fa8c000249
000000f18d000229
000000008e000200
000000008f000200
0000000090000200
000056ef91000261
00039ff192000241
000000f29300022d
800919f994000221
0000000095000200
800d8ef496000221
8008e0c897000261
000bdcf198000221
0000000099000200
000000009a000200
000000009b000200
00082cfa9c000261
000000009d000200
000000f39e000269
000000ec9f000229
000000fba0000249
00000000a1000200
000081f3a2000221
0001fabaa3000261
00000000a4000200
000000f8a5000229
000000a6a600022d
00000000a7000200
00000000a8000200
00000000a9000200
00000000aa000200
000000caab000269
00000000ac000200
00000000ad000200
000000ebae000249
000000a4af00024d
000000f5b0000269
0004d1f8b1000221
0005e7f3b2000221
000000f0b3000229
8009b9f8b4000221
00000000b5000200
8009d9f8b6000221
800b6283b7000265
00000000b8000200
000528f6b9000245
00000000ba000200
000000debb000249
00000000bc000200
00080cf6bd000221
00000000be000200
00000000bf000200
00011ff4c0000261
000451f2c1000221
000155f4c2000221
000000e8c3000269
000000ecc4000249
00018fdfc5000221
0000ddf1c6000221
000000d2c7000269
00000000c8000200
000000eac900026d
000000e4ca000229
000000fbcb000229
00000000cc000200
00000000cd000200
00000000ce000200
000000fbcf000229
00000000d0000200
00000000d1000200
000000fcd2000269
00000000d3000200
000000e0d4000229
00000000d5000200
800da9fad6000221
8009ea80d7000241
0010c3f3d8000221
00000000d9000200
0011b6eeda000225
0003c2f4db000221
00000000dc000200
00000000dd000200
00000000de000200
000000fbdf000249
000000e0e0000229
000000dde100022d
000000f0e2000229
000000e4e3000269
000000d3e4000249
00000000e5000200
000000f8e6000229
00000000e7000200
000000f6e8000229
00000000e9000200
000000f8ea000229
00015af2eb000261
00000000ec000200
000000f7ed000229
000000f0ee000229
000000e8ef000249
00000000f0000200
000000fbf1000229
00000000f2000200
000000d8f3000229
000000c3f4000229
800c5af4f5000241
000000ecf6000229
800853d3f7000261
000000f9f8000229
000805f4f9000241
0007bdc8fa000221
000000abfb00022d
00000000fc000200
000000f0fd000229
00000000fe000200
00000000ff000200
0002a3fa00000321
000000e401000329
0000000002000300
000121f903000321
0000000004000300
000000f405000329
000000f106000369
0000009d0700036d
000000e708000329
000000f409000329
000000f00a000349
000000000b000300
000000ef0c000329
000000000d000300
000000ec0e000329
000000000f000300
0000000010000300
0003b6e411000321
00057de712000341
000142f713000341
0000000014000300
0000000015000300
0000000016000300
800db28d17000345
0011d5f618000321
000765f819000341
001097ed1a000341
0002fbeb1b000321
000000e61c000329
000000001d000300
000000f51e000329
000000001f000300
0000000020000300
0001b1e621000321
000000e422000329
000166dd23000345
0000000024000300
0003a2fc25000321
0000000026000300
000000ae2700034d
0000000028000300
000000e829000329
000028f02a000321
000000002b000300
000000f82c000329
000000002d000300
000000d32e000329
000000002f000300
000000f530000329
000000f03100032d
000000c93200032d
0007a3f633000321
80087ecc34000321
8009c0f535000321
000000f536000369
800853d337000341
001275ef38000345
0000000039000300
000000003a000300
00090fdb3b000325
000000f43c000329
000000003d000300
000000d73e00034d
000000003f000300
000010e840000341
0000000041000300
000000e842000349
0000000043000300
000000d844000329
0000000045000300
0000000046000300
000000644700032d
0003d1fc48000341
000000fa49000329
000000da4a000349
000000004b000300
000000e64c000349
000000f14d000329
000000f54e000329
000000f64f000369
000198c050000321
0000000051000300
000000ef52000369
0000000053000300
800cbdf554000341
800ce9bf55000321
000000bd56000329
0000000057000300
0000000058000300
0008afe559000321
00099ddc5a000341
0006ebf05b000321
000cd1f95c000321
000000f75d000329
000000005e000300
00102ef45f000321
0000000060000300
000000e661000329
000000ed62000329
000000d36300032d
000252f464000321
0000000065000300
000000ef66000369
000000966700034d
0000000068000300
000000fb69000349
0000b9f16a000321
000000f76b000329
000000f66c000329
000000f76d000349
000000006e000300
000000006f000300
000000987000032d
000187ef71000341
0000000072000300
000000e173000349
8008c4f274000361
8009a2f275000361
000000f476000329
0000000077000300
000000e078000349
000deef779000321
000a82f67a000321
00115ff87b000321
000000007c000300
000000eb7d000329
00029ef87e000321
000000fc7f000369
0000000080000300
000000ee81000329
0000000082000300
0000000083000300
0001c9ee84000325
0000000085000300
0000000086000300
0000000087000300
0000000088000300
0000000089000300
000000008a000300
000707e48b000321
000000008c000300
000000ee8d000329
000000e58e00034d
000000ec8f00032d
0000000090000300
00055df991000321
0000000092000300
0000000093000300
0000000094000300
800a90e695000321
800c49f496000321
0000000097000300
000c4df798000321
000c94f799000361
000000f89a000329
000a11ee9b000341
000000009c000300
000000f49d000329
000000009e000300
000000f39f000329
000000f5a0000349
00000000a1000300
000000d2a2000329
0004f1faa3000321
00000000a4000300
000000e9a5000329
00000000a6000300
000000baa7000369
000000eea8000329
000000f5a9000329
0000d4ecaa000341
000000eeab000329
000000ebac000369
00000000ad000300
000000fbae000329
000000ebaf000329
00000000b0000300
000000f9b1000369
0001c0e2b2000361
000000eeb3000349
800c1bf5b4000341
800c44fbb5000321
00000000b6000300
800b9e7ab7000325
00000000b8000300
000718f8b9000325
000562f1ba000321
00000000bb000300
000a6dfdbc000321
0008a6f1bd000321
000f18bfbe000325
00000000bf000300
000000ecc0000329
00000000c1000300
00000000c2000300
000000f6c3000369
00000000c4000300
000000ebc5000349
000000d0c6000329
00000000c7000300
00000000c8000300
000092f5c9000321
000312f6ca000321
000000d1cb000329
000000f8cc000329
000000eacd00032d
000000f7ce000329
000000f1cf000369
000000f9d0000329
00000000d1000300
000000f5d2000349
00000000d3000300
000000efd4000369
800d30ded5000321
00000000d6000300
800ab2acd7000361
00000000d8000300
000000f9d9000329
000f44e1da000345
000308f4db000341
00000000dc000300
000000ebdd000349
000000f7de000329
000000e1df000329
000000f9e0000329
00063deae1000345
000000e1e200032d
000000f7e3000329
000000bbe4000349
0007f3ece5000321
00000000e6000300
000000f4e7000369
00000000e8000300
000000d7e9000329
00000000ea000300
000097f6eb000341
00000000ec000300
00000000ed000300
000000e4ee000329
00000000ef000300
0003f6f3f0000345
000000ecf1000369
000000faf2000329
000000d9f3000329
000000fdf4000329
800dfac8f5000321
000000eff6000369
00000000f7000300
000000ecf8000369
0004adebf9000321
00000000fa000300
0003aeebfb000321
000671dffc000321
000000dffd000349
00000000fe000300
000000eaff00034d
0002a0fa00000421
000000fb01000429
0000000002000400
000000e403000429
00013fee04000421
0000000005000400
000000ea06000429
0000000007000400
000000fa08000469
000000cc09000449
000000000a000400
0000ccf90b000421
000000000c000400
000000e10d000429
000000000e000400
000000c10f00042d
0000000010000400
0000000011000400
0006c6fe12000421
000000ec1300042d
800954f014000421
0000000015000400
800da4fb16000441
0000000017000400
0014a7e818000421
0000000019000400
00126bfc1a000441
000000001b000400
000000f01c000429
000d9df81d000421
000000ef1e000449
0001b8fa1f000441
0000000020000400
0000009321000429
0000000022000400
00004cce23000445
000000f624000429
000000922500042d
000000f626000469
0000000027000400
000230da28000421
000000da29000429
000000002a000400
000000002b000400
000000002c000400
000000e82d000469
000000df2e000429
000000fa2f000429
0000000030000400
000364ef31000425
000000c93200042d
0002f5c533000445
0000000034000400
800b12de35000445
000000fb36000429
800bac9037000421
000febe338000465
000000ed39000429
00097ce73a000421
000000003b000400
000000fb3c000449
000000003d000400
000000a23e00044d
0007a6f43f000441
0000000040000400
000199fa41000421
000000e042000429
000392e743000421
0000000044000400
000000fb45000449
0000000046000400
000000b447000449
0000000048000400
000000e549000429
000000f94a000469
0003b3e44b000425
000000f64c000449
000000004d000400
000000ea4e000429
000000004f000400
0000000050000400
000000ca5100042d
000336fb52000421
0000000053000400
800c50df54000421
800efef655000421
0000000056000400
80072ac657000445
000000f558000469
0000000059000400
000fedf15a000421
000000005b000400
000ba7f45c000421
000000f15d000469
00089fdd5e000421
000f44ea5f000421
000000ed60000449
000000dc61000469
0000000062000400
000000f463000449
000293e764000421
0003e5f665000421
000000ea66000469
0000006c6700044d
0000000068000400
000000f969000429
000326b56a000421
000000ed6b000449
000000ee6c000429
000000e16d000449
000000fa6e000429
000000006f000400
000000f270000469
000379e171000421
000000d872000429
0000000073000400
0000000074000400
800b2cea75000421
000000da76000449
800c4e8377000445
000000ef78000429
0000000079000400
000000007a000400
001354ed7b000421
000000007c000400
000000007d000400
0003bef37e000441
000000007f000400
000000ea80000449
0000000081000400
00019df282000441
0000000083000400
0000000084000400
0000000085000400
00034ff686000421
000000ca87000469
0000000088000400
000051fd89000421
000000008a000400
00040af58b000441
000000008c000400
000000008d000400
000000af8e00042d
000000ee8f00042d
000000f190000469
0002bef291000461
0004e9f692000441
0000000093000400
800937f294000441
0000000095000400
800612fc96000421
0000000097000400
0000000098000400
000d80f899000421
000000009a000400
000000009b000400
000000009c000400
000000e79d000449
000000009e000400
000000d99f00044d
0002b0dea0000421
00000000a1000400
000000eea2000429
00012acba3000421
000000f2a4000429
00000000a5000400
000000f9a6000449
00000094a7000469
0001c5e9a8000421
00000000a9000400
000000f0aa000429
000000f7ab000449
000000f4ac000429
000000f7ad000449
000000f5ae000429
000000f0af000469
00000000b0000400
00000000b1000400
00055af2b2000421
000000d1b3000429
800ad9f7b4000421
00000000b5000400
800c90f9b6000421
800cf18fb7000445
000c01f4b8000421
0005aee9b9000445
00000000ba000400
00000000bb000400
00000000bc000400
000605f6bd000421
001308f6be000421
000a6bf4bf000421
0000fdccc0000425
00000000c1000400
00000000c2000400
00000000c3000400
00000000c4000400
00036ff2c5000421
000000f0c6000429
000000e3c7000469
000000f7c8000429
00000000c9000400
0000feebca000421
000000efcb000429
000000f5cc000429
00000000cd000400
000000f3ce000429
000000f9cf000469
00000000d0000400
00000000d1000400
000000d9d2000429
000000fbd3000449
00000000d4000400
800c20f6d5000441
00000000d6000400
800c4985d7000421
000d96f8d8000421
000000e7d9000429
00107df0da000445
00000000db000400
00135df4dc000421
00000000dd000400
000000f5de000449
00000000df000400
00000000e0000400
0004e0f9e1000425
00000000e2000400
000000fce3000429
00000000e4000400
00000000e5000400
000000bee6000429
000000bee700046d
00000000e8000400
000000d6e9000429
000000f7ea000429
00000000eb000400
00000000ec000400
00000000ed000400
000000e3ee000429
00000000ef000400
0006f5f2f0000425
00000000f1000400
000000f5f2000449
000000f7f3000429
00000000f4000400
800c5bf5f5000441
00000000f6000400
800e2a7af7000425
00000000f8000400
0005d2f6f9000421
000c36b3fa000421
00000099fb00042d
00076bfdfc000421
00000000fd000400
000942effe000425
00000000ff000400
0000f1e700000541
0000000001000500
000000f802000529
000000e303000549
0000000004000500
000000fb05000549
0000000006000500
000000760700052d
0000000008000500
0001f6fd09000521
000000f80a000549
00009bf90b000521
000000da0c000529
000000000d000500
000000fa0e000549
000000ef0f000529
00000bfd10000521
000210f511000521
00025ae112000541
000000f013000529
800dfef914000541
000000e815000529
0000000016000500
80077ccf17000565
000fd7fd18000521
00069bef19000541
000000001a000500
000000001b000500
000000e61c000549
000abad71d000521
000000001e000500
000000001f000500
000065fa20000521
000563e821000521
00019dd922000525
000598fa23000521
0000000024000500
0000000025000500
000000e926000529
000000f227000549
000293f328000521
000000f229000529
000000d52a00052d
000000f72b00052d
000000e92c000569
000000f72d000549
000000002e000500
000000ef2f000529
000000f430000529
000000de3100052d
000000fb32000569
00031ce133000521
800d7cf534000561
0000000035000500
000000f136000529
800dbf7837000521
001135ed38000525
000000fd39000569
0004c0d53a000521
000fcbe33b000525
000000003c000500
000f9bf63d000521
000000003e000500
000000003f000500
00016abf40000521
0001b8fa41000521
000000f442000529
000000ca43000529
000000f744000529
0000000045000500
000000f946000569
0000000047000500
000000f948000529
0000000049000500
00036dfb4a000521
0006ebf64b000521
000000f64c000529
000000f94d000529
000000004e000500
000000fb4f000529
0001f3e850000521
000000f151000549
0000000052000500
000000cf53000529
800a8cfb54000561
800eadf055000521
0000000056000500
0000000057000500
000000eb58000549
00094fd659000521
000fa5fa5a000521
0003b8ce5b000525
000000005c000500
000000f45d000569
000000005e000500
000e73f55f000521
000000da6000052d
000000fa61000529
0000000062000500
00027ff863000521
0000000064000500
000406da65000545
000000f866000569
000000f067000569
000000ca68000529
000000dc69000529
000000006a000500
000000006b000500
000000006c000500
000000ea6d000529
000000006e000500
000000ee6f000529
000000de7000054d
000060e471000541
0000000072000500
000000f373000529
800caddb74000521
800d3af875000521
0000000076000500
800925b977000561
000000e578000529
000ca4b379000525
00098ef37a000525
001497fa7b000521
000000f77c000529
000000007d000500
0009daf07e000521
000000007f000500
000241ed80000521
0000000081000500
000000d182000569
000052e083000521
00024bb784000525
000129f085000521
000000dd8600052d
0000007887000549
0000000088000500
000000d789000529
000000fc8a000549
000000008b000500
000000f68c000529
000000008d000500
000000fc8e00052d
000000c38f00052d
0000000090000500
0000000091000500
0000000092000500
000000f993000529
0000000094000500
8009e1f295000541
800dc5fc96000521
8009c19797000565
0000000098000500
000df0ee99000541
00035bda9a000525
000000009b000500
00099cf89c000521
000000009d000500
000000f19e000529
000000009f000500
000000faa0000549
000000f6a1000529
00000000a2000500
000070d1a3000541
000000f1a4000529
00000000a5000500
00000000a6000500
0000009ba7000529
00000000a8000500
000000f4a9000549
00000000aa000500
000000efab000529
000000daac000529
00000000ad000500
000000f2ae000529
00000000af000500
00000000b0000500
00000000b1000500
0002deeeb2000541
00000000b3000500
00000000b4000500
8007f8e9b5000521
00000000b6000500
00000000b7000500
00000000b8000500
000593f7b9000565
00089ed9ba000541
000000debb000529
00000000bc000500
00088df8bd000521
00000000be000500
0007f8edbf000561
000362fac0000561
00040be5c1000541
000246f2c2000521
0000d6fac3000521
000000f9c4000529
000204ebc5000521
000000f9c6000549
00000000c7000500
000000dec8000549
000000f3c9000529
00000000ca000500
000000f8cb000529
000000f4cc000529
000000f3cd000529
00000000ce000500
000000cfcf000529
00000000d0000500
000000efd1000529
000000fbd2000529
000000c9d300052d
000000f6d4000529
800981f7d5000521
800df2f9d6000521
800738f7d7000541
0010bce0d8000521
000000efd9000529
001162f4da000525
000603f9db000561
00000000dc000500
000000ebdd000549
00000000de000500
000000f8df000529
00000000e0000500
0004b7f1e1000565
000000d4e200052d
000000d3e3000569
000000f0e4000569
000664fae5000521
000000fbe6000549
00000000e7000500
00000000e8000500
00000000e9000500
000000ecea000529
00000000eb000500
000000e8ec000529
000000f5ed000529
000000efee000569
00000000ef000500
0006c7ecf0000525
000000faf1000569
00000000f2000500
00000000f3000500
00000000f4000500
800ccefbf5000541
000000f3f6000529
800911d3f7000561
000000ecf8000529
0004ace3f9000521
000861f5fa000521
0001c3dafb000565
00097bd7fc000521
00000000fd000500
0006b1fafe000561
00000000ff000500

0000000000000000
000ac4ee01000041
0000000002000000
0000000003000000
0000000004000000
0000000005000000
0000000006000000
0000000007000000
0000000008000000
0006f5f509000021
000cabfb0a000041
000c60e80b000041
000b08f80c000021
000aa8ed0d000041
000000000e000000
00096ff60f000021
000c73f810000021
00091ce611000061
000a24f612000021
0006c7c013000021
000993e514000061
000bb8e715000021
000ce3e116000021
000bd7f117000021
0007bbf718000021
0000000019000000
000000001a000000
000c39fb1b000021
000e50f91c000021
000000001d000000
000c21a91e000021
000ebbf81f000021
000ae7e520000021
000995fb21000061
000c26f922000041
000b64b723000041
000918ed24000021
0008b4cf25000021
0000000026000000
000aeef727000021
000badf528000061
0009fee929000021
000a9af82a000061
0009e4f92b000041
000ddecc2c000021
000bb3e92d000021
0009fff42e000041
000000002f000000
000a02f830000041
0009e1fd31000041
0000000032000000
000b1aee33000021
0000000034000000
000cb1f835000061
0007bdeb36000041
000e6bfb37000021
0000000038000000
000ba6f939000021
000000003a000000
000974e53b000021
000000003c000000
000962db3d000041
000edff23e000021
000000003f000000
000e9eea40000021
000571c841000041
0000000042000000
000c9be043000021
0000000044000000
000ca0f245000021
000a66c246000041
0000000047000000
000a97ed48000061
000c83f749000041
000aeccf4a000021
000000004b000000
000000004c000000
000baff14d000041
000a9af24e000021
000cf4f14f000041
000db4f750000021
0000000051000000
000ed5f652000021
0000000053000000
0000000054000000
000bfafa55000021
000cbff856000061
000b75e357000021
0000000058000000
0000000059000000
000000005a000000
000cadfb5b000021
000000005c000000
0009a1fd5d000061
0008aaf25e000021
000000005f000000
000bccfd60000021
0006dde961000021
0000000062000000
0007e6f363000021
000b96ef64000041
000df9f065000021
0008f5f666000041
0009dfdb67000021
0000000068000000
000a85cc69000041
000000006a000000
000000006b000000
0009fafd6c000061
0008e4f76d000021
000000006e000000
000b36f26f000021
000efaf470000021
000bdae471000041
000addf072000021
000dbcf973000021
000ad1f074000021
000aa0dc75000021
0000000076000000
0007f0e477000061
0007b0e978000041
0000000079000000
000b9df77a000021
000bfbfc7b000021
000d73f77c000021
000000007d000000
000be0fb7e000021
000b80db7f000041
0000000080000000
0007eaf681000021
0009adea82000021
0009b6bb83000041
000c5df884000021
000ed4f785000021
0000000086000000
0000000087000000
000a3df488000041
0000000089000000
00091bf08a000041
000000008b000000
000000008c000000
000c2bfb8d000041
000cc1ef8e000021
000000008f000000
0008fcf990000021
000bbaf091000021
0000000092000000
000b59f793000021
000e3aef94000021
0000000095000000
000c0ada96000021
0000000097000000
000e14f598000021
000919f399000041
00097bcb9a000021
000000009b000000
000000009c000000
000ea0fa9d000021
000b62e49e000021
0008e2fc9f000041
00000000a0000000
0009ade1a1000021
00000000a2000000
000ceef6a3000021
000ed4cfa4000021
000a80f8a5000021
000dccf6a6000021
0009dfeda7000061
000a60f0a8000021
0007b7f5a9000021
00000000aa000000
0006e1e0ab000041
00000000ac000000
00000000ad000000
000ca0faae000041
000974e8af000041
00000000b0000000
00091bdfb1000041
000df6f1b2000021
00000000b3000000
000af5e8b4000021
000eacfdb5000021
00000000b6000000
0009b5fab7000061
00078dfab8000061
00000000b9000000
000b40ecba000021
000b14f1bb000041
00000000bc000000
00000000bd000000
00000000be000000
00000000bf000000
000a5ef0c0000021
0006d0edc1000061
000bffe3c2000041
000ba5f8c3000061
00000000c4000000
0008f8e2c5000021
0009b0f7c6000061
000da4fbc7000021
000ac9f1c8000021
00000000c9000000
000976f7ca000041
00000000cb000000
000c75f8cc000061
000c77fccd000061
000a0ee9ce000041
000e46f3cf000021
000deed9d0000021
000bdff4d1000021
0007d2f2d2000041
000ea3d2d3000021
00000000d4000000
000b7bd8d5000061
00000000d6000000
00000000d7000000
0009a2fbd8000061
000909fad9000021
000d22e6da000041
000c98efdb000021
000ceaf7dc000021
000edef9dd000021
00000000de000000
00000000df000000
00000000e0000000
000bb0f0e1000021
00000000e2000000
00000000e3000000
00000000e4000000
0008e9d5e5000021
00000000e6000000
00000000e7000000
00000000e8000000
00000000e9000000
0008c0e8ea000041
000a1bf8eb000041
00000000ec000000
00000000ed000000
0009f2f4ee000041
000c84f1ef000021
000a2cdff0000041
000e01f3f1000041
00000000f2000000
000b97faf3000021
00000000f4000000
000ad9ebf5000021
000da5ebf6000021
0009f3faf7000061
0009e2bff8000021
00000000f9000000
000ee1f7fa000021
0008d4eafb000021
0009d1defc000021
00071ef8fd000021
00000000fe000000
000a55f9ff000061
0000000000000100
000dddf001000121
000b23e802000161
00078ede03000121
000b15f904000121
000911f305000121
0000000006000100
0009f6ac07000121
000d77fb08000121
0008d7e309000121
000000000a000100
000c95e40b000121
000c0bea0c000121
000e49f90d000141
0009f6f50e000121
000000000f000100
0000000010000100
0000000011000100
000559e812000121
0000000013000100
000c1ef714000121
0000000015000100
000c00f316000161
000b8bfa17000121
000dabfb18000121
000de7e519000121
000e1bf51a000121
000ab8df1b000161
000000001c000100
000c67f41d000121
000b76e81e000141
000b59e01f000121
000d9ef320000121
000aaee521000161
000bc9dc22000121
000cc0fa23000121
000dcbf424000121
0000000025000100
0009baee26000161
000d0bf127000161
0000000028000100
0000000029000100
000dfdfb2a000141
000000002b000100
000cf6f42c000121
000874ef2d000161
000000002e000100
0005a8f22f000161
0000000030000100
0000000031000100
000d16d832000121
0000000033000100
000ee2e534000121
0000000035000100
0000000036000100
000bb8d437000121
0000000038000100
0000000039000100
000000003a000100
00079fcf3b000121
000efff93c000121
000000003d000100
000ddefb3e000121
000000003f000100
000de0ce40000121
000de7d341000121
000bcdd942000141
000c20ec43000121
000b88f444000121
000ad3d845000121
000af6de46000121
0000000047000100
0000000048000100
000ec0e549000121
000000004a000100
000733e24b000161
000000004c000100
000c38e84d000121
000636ec4e000121
000000004f000100
000831ea50000121
0000000051000100
0000000052000100
0000000053000100
0000000054000100
0000000055000100
0009a8f056000121
0000000057000100
0000000058000100
0000000059000100
000678c15a000141
000000005b000100
000b3be35c000161
0008f2a75d000121
0007b4f95e000161
000dd7e45f000121
0000000060000100
0000000061000100
000c8bf562000121
000af2b263000121
0000000064000100
000dd9f665000121
0000000066000100
0000000067000100
000cf5d268000121
000ca1ef69000121
000000006a000100
000904eb6b000141
000b20f86c000141
000000006d000100
000a96ea6e000141
000adddf6f000121
0000000070000100
000b81fa71000161
0009f2e872000141
000ca8e973000121
0009ebe674000161
0000000075000100
000c40eb76000161
00097be877000141
000ad38878000121
0000000079000100
000543c97a000141
000729d57b000121
000000007c000100
000a07f37d000161
000dcef77e000121
0007ffd77f000141
000a0ff380000161
000bdbe581000121
000ae4e382000121
0000000083000100
0000000084000100
000beaad85000121
000d2ff686000121
0000000087000100
0000000088000100
000bf5dc89000121
000000008a000100
00084ee98b000121
000b1de58c000141
000000008d000100
000df5ee8e000121
000c08f88f000121
0000000090000100
000ce9e391000121
000b41f892000121
000e0efa93000141
0000000094000100
000756cf95000141
0000000096000100
000bdbde97000161
000b31f798000141
0000000099000100
00073bfa9a000121
000ba6fb9b000121
000000009c000100
000000009d000100
000c76da9e000121
000ef9ed9f000121
00000000a0000100
0007f1f0a1000141
000dd2eea2000141
00000000a3000100
000705e6a4000121
00000000a5000100
00000000a6000100
000ca1faa7000121
000bd4efa8000121
00000000a9000100
000e84f9aa000121
000876b5ab000141
00000000ac000100
000a9ef5ad000141
00000000ae000100
000c0ef6af000121
000c49f7b0000121
00000000b1000100
00000000b2000100
000af8edb3000141
000c21f6b4000161
00000000b5000100
00000000b6000100
000bbbd8b7000121
00000000b8000100
0009d9f6b9000121
00000000ba000100
00000000bb000100
000e78fcbc000121
00000000bd000100
000deffbbe000121
000d8bf0bf000121
000afbf5c0000121
00000000c1000100
00000000c2000100
00000000c3000100
000bf2bcc4000121
00098ff6c5000141
0006f2dac6000141
000dd8eec7000121
000aaaeec8000141
00000000c9000100
000b56e9ca000121
000ee5f7cb000121
000bead8cc000121
0007e7c7cd000141
000d55eace000121
00000000cf000100
000eeec7d0000121
00000000d1000100
000b42f3d2000121
00000000d3000100
000cdaf7d4000121
00000000d5000100
000b97f0d6000121
000d59fdd7000141
00000000d8000100
000ef0e4d9000121
000cdbf2da000141
00000000db000100
00000000dc000100
000d34f7dd000121
000b91f2de000141
000c45efdf000121
000c5efae0000161
0007a7c6e1000121
00000000e2000100
0008aaeee3000161
000e91fbe4000121
00000000e5000100
000de0f3e6000121
0007a7eee7000161
000ae2ace8000121
000bf3fce9000121
000efce9ea000121
00000000eb000100
000ad3dfec000121
000a21eced000161
000d06f7ee000121
000c74faef000141
00000000f0000100
000dbdedf1000121
000b8bf3f2000141
000b93f4f3000121
000df0b3f4000121
000dc9f3f5000121
000aafecf6000141
00000000f7000100
000b87f5f8000161
00000000f9000100
00000000fa000100
000ededdfb000121
0004e1dcfc000141
00000000fd000100
000a34e9fe000141
000daaf2ff000141
000bdff400000241
000d79f901000241
0000000002000200
000b4df803000221
0000000004000200
0000000005000200
000a22f406000241
000c34d707000221
0000000008000200
0000000009000200
0009e1e40a000221
000ac5e10b000221
000bcdfc0c000221
000000000d000200
0006fea80e000221
000a27e40f000241
0000000010000200
0000000011000200
000977f812000261
000dfdf813000221
0000000014000200
000977f615000241
00098ec216000221
0000000017000200
000b8af818000221
000e94f419000221
000000001a000200
000b30f61b000221
00081df11c000221
000000001d000200
000e1df11e000221
000a4dea1f000241
0000000020000200
000cfffb21000221
000a7ad722000221
0000000023000200
0007fae124000221
000d0efc25000241
000777e626000221
000c46c927000221
000e49f428000221
0000000029000200
0009e4ee2a000241
00088cec2b000221
000ba6ef2c000261
000c23fe2d000221
000000002e000200
00089ee52f000221
000c9bf130000221
0000000031000200
00072cc232000221
000922ea33000241
000c70f234000261
0000000035000200
000baef936000221
000c14fc37000241
000d90ee38000221
000c1bec39000221
0009eef23a000261
000000003b000200
000cf8f23c000221
000cf3ed3d000241
000000003e000200
000b45f03f000241
0000000040000200
000edacc41000221
000a75f842000241
000ed7ef43000221
000d16ef44000241
000b40ea45000221
000e9df946000221
000bf9d647000221
0000000048000200
0000000049000200
000000004a000200
000000004b000200
000000004c000200
000000004d000200
000debf44e000221
0009dec74f000221
0000000050000200
0005fbb351000241
000d48f452000221
000b99e253000221
000bb6f854000261
0000000055000200
0000000056000200
000860ee57000241
000ef7ec58000221
0000000059000200
000b16cc5a000221
000e58f85b000221
000000005c000200
000ca9f75d000221
000000005e000200
000000005f000200
000b81f760000221
0000000061000200
000b19fc62000221
000d71ea63000221
0000000064000200
0000000065000200
00095af566000241
000b8fee67000221
0000000068000200
0000000069000200
000dcef96a000221
000000006b000200
000911f16c000241
000000006d000200
000d1cf96e000261
000bfff26f000221
0000000070000200
000a2ed471000241
000adce072000241
000cb3f773000241
0000000074000200
000a71fb75000221
0000000076000200
0000000077000200
000c0ffd78000221
000798f679000241
000000007a000200
000d2de57b000221
000000007c000200
000000007d000200
000000007e000200
000967b57f000221
000767ef80000241
00078edc81000241
0000000082000200
0000000083000200
000b1cfb84000221
0000000085000200
000e4ff586000221
00071cfb87000261
0000000088000200
0000000089000200
0009eafd8a000261
0005b8ed8b000221
000000008c000200
0005b1ea8d000241
000000008e000200
000bebf88f000221
0009abf090000241
0000000091000200
0000000092000200
000c68f893000221
000ad6f094000221
0007a7f595000221
000ca6f596000221
000cefde97000221
0000000098000200
000927f299000221
000be4c29a000221
0006e4f89b000261
000bcefc9c000221
000000009d000200
000000009e000200
000cb7f29f000221
00000000a0000200
00000000a1000200
000868f5a2000221
000ae7c7a3000221
00000000a4000200
000b5bfca5000221
000957f0a6000221
00000000a7000200
000aa7f6a8000221
00000000a9000200
0005f4e1aa000241
00000000ab000200
000de4cdac000221
00000000ad000200
000acef9ae000261
00000000af000200
000bfddab0000241
000b83e7b1000221
0007dadeb2000241
00000000b3000200
000bd7e8b4000221
000ee4f8b5000221
00000000b6000200
000b64f9b7000221
000cf0ebb8000221
00000000b9000200
000ba3fbba000221
00000000bb000200
00000000bc000200
000c87fdbd000221
00088ff9be000261
000de0dcbf000221
000b87f9c0000261
0008f5d5c1000221
00000000c2000200
000b02fac3000241
000e80f9c4000221
000a1dd2c5000221
000bbff1c6000221
000b19c1c7000241
00000000c8000200
00091cf4c9000241
000bc1f7ca000261
000d39f7cb000261
000a92fbcc000261
000d43fdcd000221
0007a2bfce000221
00096bf9cf000241
000d8dfbd0000221
00000000d1000200
000942ddd2000241
0009d1e2d3000221
00000000d4000200
000bd6fcd5000261
0006f2b0d6000221
00000000d7000200
000a74f9d8000261
000e8af7d9000221
00000000da000200
0008bdf8db000241
00000000dc000200
00000000dd000200
000ae0f9de000221
00000000df000200
000bc8ede0000221
000ca6f4e1000221
00000000e2000200
000888c9e3000221
000b12f0e4000221
00000000e5000200
000e0efae6000221
00000000e7000200
000beff5e8000261
00000000e9000200
000b86f2ea000221
0007eacfeb000221
000cd4f2ec000261
00095ffced000261
000dc5f9ee000241
000e5ff1ef000221
000c0ef6f0000221
000b4fe1f1000241
00000000f2000200
000b8bf5f3000241
000c6becf4000241
000bd5eff5000221
000619ecf6000221
00000000f7000200
000bcaeaf8000221
000bc6f3f9000241
0009feebfa000221
00000000fb000200
000be9eefc000261
0008cdd8fd000221
000d40fbfe000261
000867f1ff000241
0004dbec00000341
000d33f901000321
000ed1e502000321
000dbbd803000321
000c22fb04000321
000dd6f305000321
0000000006000300
000961ec07000341
000ad0f408000341
0000000009000300
000b8efc0a000321
000ad2f00b000321
000000000c000300
000000000d000300
000bc0d10e000341
0007bbab0f000321
0007fdfc10000321
00092cf011000321
0000000012000300
000bc6fa13000341
000ea9f814000321
0000000015000300
000ca2e616000321
000e42f517000321
0009ebce18000321
000a76fa19000361
000b84f81a000341
000000001b000300
000c11fa1c000321
0007eef31d000341
000a29db1e000341
000d07f61f000321
000d65f820000321
0000000021000300
000b8dfb22000321
000529dd23000341
000adcb924000321
000830fd25000341
000b58ca26000341
0000000027000300
000c3ef428000321
0000000029000300
000000002a000300
000c73e72b000321
000000002c000300
000000002d000300
000844f92e000321
000ddaf82f000321
000efdfa30000321
000b3af731000321
000dd9f932000321
0000000033000300
000eeef134000321
000a73f235000341
0000000036000300
0009e1fb37000341
000b7cf338000361
0000000039000300
000c4bf33a000321
000872f53b000321
000baaeb3c000321
000bcef13d000321
0006a4e33e000341
000000003f000300
000a50f140000321
000c7ff641000341
000dedfa42000321
000cc0f243000341
000e1de444000321
0000000045000300
000836ef46000341
0000000047000300
0000000048000300
000abaf649000321
000a53e64a000341
000bfae34b000321
000af0e74c000321
000000004d000300
000000004e000300
000ddafc4f000321
000eecf850000321
0000000051000300
0009cdf552000341
000ec2f453000321
0000000054000300
000d7ef755000321
000db2f456000321
0000000057000300
0000000058000300
000996f359000341
000b6fec5a000321
000000005b000300
000cf6fc5c000321
000cb4e65d000341
0008fff75e000341
000000005f000300
000bfccb60000321
000e14fc61000321
0009c2fa62000341
0000000063000300
000be3f864000341
0000000065000300
000d16f866000341
000da7f667000341
000aceef68000341
0000000069000300
000a30fc6a000361
000eb5eb6b000321
000000006c000300
00083ff96d000361
000000006e000300
0009d0fa6f000321
000a83fd70000361
000e2ffa71000321
0000000072000300
000c55f573000321
000ae7f474000361
000bf1cb75000321
00088dd776000341
0000000077000300
0000000078000300
0000000079000300
000a6fec7a000341
000000007b000300
000acff47c000361
000aeadc7d000321
000000007e000300
000949f67f000361
000ec0e680000321
0000000081000300
0009b8e582000361
000949f383000321
0000000084000300
000bf5f385000321
000c36e786000341
0000000087000300
000c38f188000321
0000000089000300
000000008a000300
000888ef8b000341
000e0cf28c000321
000000008d000300
000b7be98e000321
000d99f58f000341
0000000090000300
000733ec91000321
00087ab492000341
0000000093000300
00095fde94000341
0000000095000300
000ddae996000321
000b58f197000321
000be2f498000361
0000000099000300
000ba0f19a000321
000000009b000300
000000009c000300
00098bee9d000341
0009ecbb9e000321
000c6cf19f000361
000ceddfa0000321
000e33f5a1000321
00000000a2000300
000df3fba3000321
00000000a4000300
00000000a5000300
000d28f8a6000361
000b10f2a7000341
00000000a8000300
0009f4f9a9000361
000df5f0aa000321
00000000ab000300
000d78fdac000321
000b5df6ad000361
00000000ae000300
000990f4af000341
000a06f0b0000321
00000000b1000300
000b27f7b2000321
000a67f1b3000341
0005e5fcb4000361
000c38f9b5000321
00091af3b6000321
00060dd5b7000341
000ec1f7b8000321
000ecef2b9000321
00089ef0ba000321
000d65f0bb000321
000e2eeebc000321
000addbdbd000341
000d1afbbe000321
000b0eefbf000361
000c44eec0000321
00000000c1000300
0007f5cac2000321
00000000c3000300
000ce2c8c4000321
00000000c5000300
00000000c6000300
000b55f8c7000321
000ee0e5c8000321
00000000c9000300
000aa8deca000341
00000000cb000300
000b81f8cc000361
000aecf5cd000321
000da9f8ce000321
00000000cf000300
0009b6fcd0000361
00000000d1000300
000914f5d2000321
00098bead3000361
000ba4f0d4000341
0006f0f6d5000321
000c02fad6000361
000cf5f7d7000321
000ce9f6d8000361
000a72f3d9000361
000c4fecda000341
0007d9eadb000361
000df3fbdc000321
000d61f6dd000321
000a5ae6de000321
00000000df000300
000bfffbe0000321
00000000e1000300
00000000e2000300
000df2f1e3000321
00000000e4000300
000a33f9e5000321
0006eaf1e6000321
000e16dfe7000341
000942fbe8000361
000eb6eee9000321
000664e8ea000321
000a76faeb000361
00000000ec000300
00000000ed000300
000d44f3ee000321
00000000ef000300
00000000f0000300
000bdff7f1000361
00000000f2000300
00000000f3000300
000c1ff0f4000321
00089ee4f5000361
000cd7f7f6000321
000d5bf7f7000321
00000000f8000300
00000000f9000300
0007e0f9fa000341
00000000fb000300
00000000fc000300
000c1ad6fd000321
000c30f8fe000341
0008df97ff000321

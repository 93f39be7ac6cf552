000945e500000041
0000000001000000
001264eb02000021
0000000003000000
0010acfd04000021
000aa9ef05000041
000f0afc06000061
001170dd07000021
000fd58008000021
0011e4e509000021
000bc5db0a000021
000fb9fa0b000021
0010b6ef0c000021
000c63fa0d000021
00110af00e000021
000000000f000000
00131ae910000021
0011d5fc11000021
0000000012000000
000c98e113000021
0010457f14000021
0011d2dd15000041
0000000016000000
00126df917000021
000d99f918000061
000dbce819000061
000c20f41a000021
000000001b000000
000000001c000000
000000001d000000
0011bff81e000021
000aa9e61f000061
000d03e020000021
0000000021000000
0010c7f922000061
001185c823000041
000d78de24000041
001222e625000021
000bd1e026000041
000b4af627000021
0000000028000000
000c8dd829000021
00117eec2a000041
000d4ef62b000041
000c3cf82c000021
000b7dfa2d000061
0010ccf32e000021
000fa7dd2f000021
000e4bdd30000041
0000000031000000
000e03e032000041
000b3ef633000041
000cbff934000021
001276f635000021
0000000036000000
000d86e237000041
000ee2e238000021
001161f739000061
000f9eec3a000061
0010cedf3b000021
000000003c000000
000e37f53d000041
000000003e000000
000b68e33f000021
000d6bee40000021
000abefa41000021
0012ace642000021
0000000043000000
0013a0f344000021
00139dde45000021
000f1cd346000021
000ac3ee47000041
0000000048000000
0000000049000000
0010f2f14a000061
0012f0f04b000021
000eeaf54c000021
000dbcf14d000021
000c99ee4e000021
000000004f000000
001072ed50000041
00125cdc51000021
000f74f252000061
000f56e953000041
000ba3fa54000021
0000000055000000
0000000056000000
0000000057000000
0000000058000000
0009e4f759000041
000dd4e55a000021
000cd4f75b000021
000000005c000000
0010d0f35d000021
000000005e000000
000000005f000000
000fd0f660000021
000c5fd261000061
0000000062000000
0000000063000000
0000000064000000
0008d9f165000061
0011b4fb66000021
000e28f767000021
000b66fc68000021
0000000069000000
000af7df6a000021
001277ee6b000021
000ff4f96c000041
000ea5f96d000061
000cd7f46e000021
000f01f46f000061
001057e870000061
000f3ee871000021
0000000072000000
000f41f573000041
000ca1f274000041
000cedf675000061
000510e576000021
0000000077000000
000e4ef878000021
000fc0fc79000021
000ec0f07a000021
000d70f07b000041
000000007c000000
000f75ef7d000061
000000007e000000
0010eafc7f000021
001180f980000021
000ecbfb81000061
0000000082000000
000a57de83000021
0012a0fc84000021
000c24fa85000021
0012fff786000021
000e98cd87000041
000c09bf88000021
0000000089000000
0010ded08a000021
000cd1e48b000041
000d88f48c000021
000f44f88d000061
001028f68e000021
000a83f48f000041
0000000090000000
0000000091000000
000bc8db92000021
001281f793000021
001067f194000021
000eb1f295000061
0000000096000000
000b01ec97000041
0011d3e498000021
000cdff899000021
00109cee9a000021
000dcef59b000021
000afbfb9c000021
000a7ad79d000061
000000009e000000
000000009f000000
00000000a0000000
000f75f8a1000021
000d81f9a2000021
00115aeda3000021
00000000a4000000
0012d5eea5000021
00000000a6000000
001018d1a7000021
00094deaa8000061
000e4fdca9000021
000fb8efaa000041
000ac8f0ab000041
00000000ac000000
000f85e6ad000041
000e86f7ae000041
0009e5ddaf000041
00000000b0000000
00000000b1000000
001218deb2000021
001272fbb3000021
000bebcdb4000021
000cedf1b5000021
000d0afbb6000021
00000000b7000000
00000000b8000000
00000000b9000000
000f15faba000021
000e8be5bb000021
000fbcf5bc000021
00000000bd000000
00116aedbe000041
00103eebbf000041
001044fac0000041
000c89d3c1000041
000df2f9c2000061
000c95f9c3000061
00000000c4000000
00000000c5000000
000f29e9c6000041
00000000c7000000
001128fcc8000021
000ba9f7c9000021
00000000ca000000
00000000cb000000
00000000cc000000
00102cfdcd000061
000ae2efce000041
000f44fbcf000041
000e61ebd0000021
000b00acd1000041
001233ead2000021
00000000d3000000
00123ff8d4000021
000fe5e7d5000021
0009a1f4d6000021
00000000d7000000
000e0cfbd8000021
00104df7d9000021
00120efada000021
000af8e2db000041
000f6bf8dc000021
000be3f8dd000021
00000000de000000
000d15e0df000041
000d23f0e0000061
0011cdf3e1000021
0010b6ece2000021
000aa9f8e3000021
00000000e4000000
000f16b8e5000021
00000000e6000000
00126aebe7000021
000d74ece8000041
000f81ede9000021
000926efea000041
00000000eb000000
00000000ec000000
0012e9efed000021
000aa4e0ee000021
00000000ef000000
000baae4f0000041
00000000f1000000
00000000f2000000
00000000f3000000
000b4cfcf4000041
001209f9f5000021
000e39f4f6000061
000a23f9f7000061
0010afe6f8000021
000fd6f7f9000021
000db2ecfa000021
000b77c7fb000021
000cf0dcfc000021
000ae6edfd000041
000b63f0fe000021
00000000ff000000
0000000000000100
000cbbf001000141
000c21f402000141
000baaf703000161
000dfffa04000121
0009f9e005000121
000fb2f806000121
0000000007000100
0000000008000100
0000000009000100
0009b4f50a000161
000e32f60b000121
000000000c000100
000a8ff90d000161
000f36ef0e000121
000daef90f000161
000d36f710000141
0000000011000100
0000000012000100
000bbbe413000121
000cf5f414000121
000cdefb15000121
00089de416000141
000b2ee817000141
0000000018000100
0000000019000100
000000001a000100
000000001b000100
000000001c000100
000eabdd1d000121
000bf9f31e000161
000e56f81f000161
000d73f520000161
000e2dfc21000161
0000000022000100
000efee323000141
0000000024000100
0000000025000100
000ad2e726000161
00086df527000161
000d7bee28000121
000bd1fb29000121
000ed1dd2a000121
001040f32b000121
000eb8fc2c000121
000000002d000100
000000002e000100
000000002f000100
0000000030000100
0000000031000100
001092f932000121
000bedf733000121
000cf7dc34000141
000d97e235000121
000aa5e336000141
000a98d737000141
0000000038000100
000c34f539000121
000d5ef53a000121
000000003b000100
000b60ec3c000121
000ceff53d000121
000c4af23e000121
00101dfb3f000121
000875e440000161
001077f041000121
0000000042000100
0000000043000100
0000000044000100
0000000045000100
000c15fa46000121
000a00f047000141
000d9bfa48000121
000f00f949000141
000536f74a000141
00099cc64b000121
000b36d24c000121
000000004d000100
000000004e000100
000000004f000100
000c04fd50000121
000d9ffc51000121
000eabf952000121
000ba5f853000141
000e11f654000141
000579e355000121
000b27f756000141
0000000057000100
000a9db858000121
000ec0ee59000121
000cfaf15a000121
000c4ff85b000161
000c21d75c000141
000b2ff75d000141
000cd2f85e000121
000d5ee65f000121
000caefa60000141
000d35e661000141
000cd5d562000121
0000000063000100
000848e764000121
000aeff465000141
000c15e766000141
000e4efd67000121
000ed6fa68000161
000991bb69000121
000cfeec6a000141
0010d9d36b000121
000000006c000100
000000006d000100
000dbfee6e000121
000000006f000100
000e9df770000121
000dfbe671000121
0009f3d472000141
0000000073000100
0000000074000100
0000000075000100
000c6ef876000121
000a81ee77000121
000c70d678000161
000ba3f179000141
000a4ce47a000141
00104ae87b000121
00109fe77c000121
000f71e97d000121
000afecd7e000121
000000007f000100
000ec7de80000121
0000000081000100
000d3df982000121
0000000083000100
000e85f984000141
000bfdf285000141
000b92f086000141
000a57f587000121
0000000088000100
001098e989000121
000f38f18a000121
000942e68b000121
000c79f08c000161
000d18f48d000121
000e25f78e000121
000fefed8f000121
0000000090000100
000cefd291000121
0000000092000100
00102ff793000121
0000000094000100
0000000095000100
000746f696000161
000905f497000141
000c10e198000121
000ebdfa99000121
000ed7f29a000141
000bc0ed9b000121
00089fdf9c000161
000fbcf99d000121
000fcfef9e000121
0006afd59f000121
000db0f8a0000121
000e04f0a1000121
000dadf6a2000141
00000000a3000100
000fb2f8a4000121
0008f19ba5000121
00000000a6000100
000818f6a7000141
00000000a8000100
00000000a9000100
000c9dfbaa000141
00000000ab000100
000d6afaac000121
00000000ad000100
000f42f2ae000121
000a3be3af000121
000fcddfb0000121
000bd3eab1000121
00000000b2000100
00000000b3000100
000bd9f9b4000121
000ee2f0b5000121
000f6cfcb6000121
000da4f6b7000141
00000000b8000100
00000000b9000100
000b98f2ba000121
00000000bb000100
00000000bc000100
0009a5e9bd000121
0008e4f4be000141
000f6ef5bf000121
00000000c0000100
000a15f6c1000141
000de0edc2000141
000ac4e8c3000121
000e67eac4000161
000fa9f3c5000121
00000000c6000100
00000000c7000100
000ceff3c8000161
000eb3f4c9000121
000de2f6ca000121
000e2cf5cb000161
0009bfe5cc000121
000fdcfbcd000121
00000000ce000100
00000000cf000100
000efed1d0000121
000ff2d4d1000121
0009afd6d2000161
000abef0d3000141
001031f9d4000121
0009d0ead5000121
00000000d6000100
000e44f2d7000161
00000000d8000100
000d82e7d9000121
00000000da000100
000746cddb000161
000c38e8dc000121
0008e4dcdd000121
000a14ebde000161
000dbaf7df000141
000fbcf5e0000121
000bfecee1000121
000ddbf9e2000121
00000000e3000100
00000000e4000100
00000000e5000100
00102bd5e6000121
000d14eae7000121
000b35fbe8000141
000bfcd8e9000121
000c75f8ea000141
000ca6f8eb000141
000be7eeec000121
00000000ed000100
00000000ee000100
00000000ef000100
000cb1f3f0000161
000ca3e3f1000161
0008ffe0f2000121
0010c3faf3000121
000f2cfaf4000121
0004e2f3f5000141
000b5cfaf6000141
00000000f7000100
000ee8b3f8000141
00000000f9000100
000ca7ecfa000121
000d79fafb000121
000c28edfc000141
000e9dfbfd000161
000b55f7fe000161
00000000ff000100
000ceef200000221
0000000001000200
0000000002000200
000b24e703000241
000e00f804000261
0000000005000200
0000000006000200
0000000007000200
0000000008000200
0000000009000200
000a52de0a000241
000b23fb0b000241
000d71f70c000261
000bfdfb0d000221
0010c1f90e000221
000e13cf0f000241
000d31e910000221
0000000011000200
000a2add12000221
0000000013000200
000aaeee14000241
001070ef15000221
000d30f816000241
000ec6f017000221
00093bef18000221
000d14f719000221
000000001a000200
000000001b000200
000000001c000200
000000001d000200
000000001e000200
000cc3fa1f000241
000f02d220000221
000d5df521000221
000efcf822000241
000d27db23000241
0000000024000200
0009c8f725000221
0000000026000200
0000000027000200
0000000028000200
0000000029000200
000c94f72a000241
000fb4ee2b000221
000000002c000200
000bffe52d000241
000000002e000200
000e36f02f000241
000ef4d330000221
0000000031000200
000c59e232000221
000f12f133000221
000978ea34000241
000e47fa35000221
000fccfb36000221
00057cf437000241
000a93e038000221
000ce8b939000221
000000003a000200
000ee0f53b000221
000d2ff03c000221
000a32eb3d000241
000c3af93e000241
000c2ced3f000221
000fc0f940000221
0000000041000200
0000000042000200
000c32fd43000221
0000000044000200
0000000045000200
000b0bf546000221
000ecff647000221
000cc6f448000261
001002fa49000221
000000004a000200
000706f44b000261
000000004c000200
000000004d000200
000000004e000200
000000004f000200
000cd4f650000221
0007f9e651000221
000f66f352000221
0000000053000200
000bf4cf54000221
000af4a455000221
0000000056000200
000d5adc57000241
00108cdf58000221
0000000059000200
000000005a000200
0009f8ef5b000221
000e2bf55c000241
000fb5eb5d000221
000b44ee5e000241
000000005f000200
0000000060000200
000e37eb61000221
0010d5f262000221
000cfbf463000241
000c66f064000221
00075ac965000241
0000000066000200
00103cf867000221
0000000068000200
000845e869000261
000b99e76a000221
000000006b000200
000000006c000200
001055f66d000221
00095ede6e000241
000e12f66f000221
000de8f470000261
000d4af771000241
0000000072000200
000cbbf973000261
0000000074000200
001020f875000221
0000000076000200
0000000077000200
000c9ced78000221
000a04f079000241
000cc6eb7a000221
000f17e57b000221
000f0abe7c000221
000d3ff27d000241
000000007e000200
0007e8987f000221
0000000080000200
0010f6f281000221
000b9ffb82000221
0009daf183000261
000da3fe84000221
0000000085000200
0008b7be86000221
0000000087000200
0000000088000200
000dd6e689000221
0007f8e98a000241
000000008b000200
000c78f98c000221
000babf18d000241
000b95f28e000221
000bd9f28f000221
001007f690000221
000aa3cb91000221
0000000092000200
0000000093000200
0000000094000200
000d0dfc95000261
000bebf596000221
000b62f297000241
000d51ef98000241
0000000099000200
001090f19a000221
0009f6f59b000241
000cf7f89c000261
000fd4f69d000221
000000009e000200
0008dae59f000221
000c3bfba0000221
000f3ef1a1000241
000e06dfa2000221
000ac1f1a3000241
0008f3d3a4000221
00000000a5000200
00000000a6000200
001058f9a7000221
00108cf6a8000221
000aa7d0a9000221
000b0ff1aa000221
000badf1ab000241
00000000ac000200
000e22fbad000261
00000000ae000200
000b2cf6af000221
00000000b0000200
00000000b1000200
00000000b2000200
000ed5f1b3000221
000d68f9b4000261
0004fde5b5000241
00102aeab6000221
000fb4fcb7000221
000d16f2b8000241
000d93ddb9000221
000977e5ba000241
0010ddfcbb000221
000ba2dcbc000241
00000000bd000200
000b75f6be000221
00069af5bf000221
000b58dfc0000221
000dbefac1000221
000c65f1c2000221
00000000c3000200
00000000c4000200
00000000c5000200
000e92dec6000221
000ff3d0c7000221
000d22f8c8000221
00056fc9c9000241
000da0e2ca000221
00095eeecb000261
000bf1e4cc000221
000fc1e7cd000221
00000000ce000200
00000000cf000200
00000000d0000200
00000000d1000200
000780f6d2000241
000a85ead3000241
00000000d4000200
000b77f1d5000241
000f0ff7d6000221
0008a5d7d7000221
00000000d8000200
000960f0d9000221
00000000da000200
000a38f2db000261
000a54dbdc000241
000dc8eddd000221
000df6e4de000221
000c23e6df000241
00000000e0000200
00000000e1000200
00000000e2000200
000f42c3e3000221
00000000e4000200
00000000e5000200
0007acefe6000241
000c7cfae7000221
0009c5e9e8000241
000cc3e5e9000241
0009e2d6ea000221
00000000eb000200
00000000ec000200
001026f2ed000241
00000000ee000200
000bfcc6ef000241
000d92f3f0000241
000a2bfcf1000241
000d63f6f2000221
000d80fbf3000241
00000000f4000200
000bf3d5f5000261
001081e5f6000221
0007becaf7000241
000f7cdbf8000221
00000000f9000200
000f20effa000221
000f35f1fb000241
000f05f5fc000221
00000000fd000200
000ca1f0fe000221
00000000ff000200
0000000000000300
0000000001000300
0000000002000300
000b24e703000341
000e00f804000361
0000000005000300
0000000006000300
0000000007000300
0000000008000300
0000000009000300
000a52de0a000341
000b23fb0b000341
000d71f70c000361
000bfdfb0d000321
0010c1f90e000321
000e13cf0f000341
000d31e910000321
0000000011000300
000a2add12000321
0000000013000300
000aaeee14000341
001070ef15000321
000d30f816000341
000ec6f017000321
00093bef18000321
000d14f719000321
000000001a000300
000000001b000300
000000001c000300
000000001d000300
000000001e000300
000cc3fa1f000341
000f02d220000321
000d5df521000321
000efcf822000341
000d27db23000341
0000000024000300
0009c8f725000321
0000000026000300
0000000027000300
0000000028000300
0000000029000300
000c94f72a000341
000fb4ee2b000321
000000002c000300
000bffe52d000341
000000002e000300
000e36f02f000341
000ef4d330000321
0000000031000300
000c59e232000321
000f12f133000321
000978ea34000341
000e47fa35000321
000fccfb36000321
00057cf437000341
000a93e038000321
000ce8b939000321
000000003a000300
000ee0f53b000321
000d2ff03c000321
000a32eb3d000341
000c3af93e000341
000c2ced3f000321
000fc0f940000321
0000000041000300
0000000042000300
000c32fd43000321
0000000044000300
0000000045000300
000b0bf546000321
000ecff647000321
000cc6f448000361
001002fa49000321
000000004a000300
000706f44b000361
000000004c000300
000000004d000300
000000004e000300
000000004f000300
000cd4f650000321
0007f9e651000321
000f66f352000321
0000000053000300
000bf4cf54000321
000af4a455000321
0000000056000300
000d5adc57000341
00108cdf58000321
0000000059000300
000000005a000300
0009f8ef5b000321
000e2bf55c000341
000fb5eb5d000321
000b44ee5e000341
000000005f000300
0000000060000300
000e37eb61000321
0010d5f262000321
000cfbf463000341
000c66f064000321
00075ac965000341
0000000066000300
00103cf867000321
0000000068000300
000845e869000361
000b99e76a000321
000000006b000300
000000006c000300
001055f66d000321
00095ede6e000341
000e12f66f000321
000de8f470000361
000d4af771000341
0000000072000300
000cbbf973000361
0000000074000300
001020f875000321
0000000076000300
0000000077000300
000c9ced78000321
000a04f079000341
000cc6eb7a000321
000f17e57b000321
000f0abe7c000321
000d3ff27d000341
000000007e000300
0007e8987f000321
0000000080000300
0010f6f281000321
000b9ffb82000321
0009daf183000361
000da3fe84000321
0000000085000300
0008b7be86000321
0000000087000300
0000000088000300
000dd6e689000321
0007f8e98a000341
000000008b000300
000c78f98c000321
000babf18d000341
000b95f28e000321
000bd9f28f000321
001007f690000321
000aa3cb91000321
0000000092000300
0000000093000300
0000000094000300
000d0dfc95000361
000bebf596000321
000b62f297000341
000d51ef98000341
0000000099000300
001090f19a000321
0009f6f59b000341
000cf7f89c000361
000fd4f69d000321
000000009e000300
0008dae59f000321
000c3bfba0000321
000f3ef1a1000341
000e06dfa2000321
000ac1f1a3000341
0008f3d3a4000321
00000000a5000300
00000000a6000300
001058f9a7000321
00108cf6a8000321
000aa7d0a9000321
000b0ff1aa000321
000badf1ab000341
00000000ac000300
000e22fbad000361
00000000ae000300
000b2cf6af000321
00000000b0000300
00000000b1000300
00000000b2000300
000ed5f1b3000321
000d68f9b4000361
0004fde5b5000341
00102aeab6000321
000fb4fcb7000321
000d16f2b8000341
000d93ddb9000321
000977e5ba000341
0010ddfcbb000321
000ba2dcbc000341
00000000bd000300
000b75f6be000321
00069af5bf000321
000b58dfc0000321
000dbefac1000321
000c65f1c2000321
00000000c3000300
00000000c4000300
00000000c5000300
000e92dec6000321
000ff3d0c7000321
000d22f8c8000321
00056fc9c9000341
000da0e2ca000321
00095eeecb000361
000bf1e4cc000321
000fc1e7cd000321
00000000ce000300
00000000cf000300
00000000d0000300
00000000d1000300
000780f6d2000341
000a85ead3000341
00000000d4000300
000b77f1d5000341
000f0ff7d6000321
0008a5d7d7000321
00000000d8000300
000960f0d9000321
00000000da000300
000a38f2db000361
000a54dbdc000341
000dc8eddd000321
000df6e4de000321
000c23e6df000341
00000000e0000300
00000000e1000300
00000000e2000300
000f42c3e3000321
00000000e4000300
00000000e5000300
0007acefe6000341
000c7cfae7000321
0009c5e9e8000341
000cc3e5e9000341
0009e2d6ea000321
00000000eb000300
00000000ec000300
001026f2ed000341
00000000ee000300
000bfcc6ef000341
000d92f3f0000341
000a2bfcf1000341
000d63f6f2000321
000d80fbf3000341
00000000f4000300
000bf3d5f5000361
001081e5f6000321
0007becaf7000341
000f7cdbf8000321
00000000f9000300
000f20effa000321
000f35f1fb000341
000f05f5fc000321
00000000fd000300
000ca1f0fe000321
00000000ff000300
000e45f400000421
000a50d801000421
0000000002000400
0000000003000400
000bebef04000421
0000000005000400
000cbcf806000441
0000000007000400
000bb7fb08000421
000bdbef09000441
000000000a000400
000d98fb0b000421
000000000c000400
000ef8e00d000421
000c57fa0e000421
000000000f000400
000acaf710000421
0000000011000400
00074cc112000441
0009a4e613000441
0000000014000400
0000000015000400
000eb8fc16000421
0000000017000400
0009bafc18000461
0000000019000400
000da6e31a000421
000d3ef21b000421
000000001c000400
000000001d000400
000df4fb1e000421
000000001f000400
000db1f920000421
000d5ef321000421
0000000022000400
000dcaf823000421
000e1def24000421
0000000025000400
0000000026000400
0000000027000400
000eb9fa28000421
0009d2df29000421
000000002a000400
000000002b000400
000aacd52c000421
000d47f92d000421
000bf1e62e000421
000ddff42f000421
000cb1f830000421
000b29f031000421
0000000032000400
000772e233000421
000a9de034000461
000cb0c335000421
000cfff736000441
0000000037000400
000901f638000441
000655db39000421
000000003a000400
000835ee3b000441
000965cf3c000441
000de8e33d000441
0009d8c73e000441
000a4de13f000421
000d6efa40000421
000a67ec41000421
0009f0e042000461
000c55ee43000421
000d48f244000421
0000000045000400
0000000046000400
000dffe847000421
000cfff348000421
0000000049000400
000e06f24a000421
0009f3dc4b000441
000000004c000400
000000004d000400
000000004e000400
000ec4f74f000421
000ae7fc50000461
000ee4fb51000421
00087eed52000421
0000000053000400
000ce5e054000421
0000000055000400
000c36f156000441
000affe457000421
000b90f958000421
0007e0eb59000441
000000005a000400
000935f95b000441
000000005c000400
000000005d000400
000000005e000400
000000005f000400
000a37e860000441
000efefd61000421
000a86ed62000421
000ae4f663000461
000bf1f264000421
0000000065000400
000826fb66000421
0008f1c667000421
000c46f968000421
000d24ce69000421
000000006a000400
000ae7f96b000441
000782f16c000421
000000006d000400
000c38f76e000441
000000006f000400
000b8bde70000421
00079ff671000441
000beed672000421
000c2aef73000421
0000000074000400
0000000075000400
000de0f176000421
000e83fa77000421
000d61f878000421
0000000079000400
000000007a000400
000839f97b000441
000000007c000400
000d10fa7d000421
000ec0eb7e000421
000000007f000400
000c14ea80000421
000a6fed81000441
0000000082000400
0000000083000400
0000000084000400
0000000085000400
0009d4e686000421
000957e287000441
000b08f388000421
0000000089000400
000000008a000400
000ba1f58b000441
000e42f48c000421
000de6bf8d000421
000e1bf28e000421
000ccaf38f000421
000e64f690000421
000790eb91000421
000bfbf692000421
0009bfd993000461
000aace994000421
0000000095000400
000b0cf396000441
000cd1e897000421
000d9dfb98000441
000c1dfb99000461
000ef3d59a000421
000ebbf89b000421
000000009c000400
000000009d000400
000841f49e000441
000000009f000400
000bbddaa0000441
000cabf8a1000441
000dc7eda2000421
000defeca3000421
00000000a4000400
00000000a5000400
00000000a6000400
000eb2eaa7000421
000980eda8000441
00000000a9000400
00000000aa000400
00000000ab000400
00000000ac000400
00000000ad000400
00000000ae000400
000ec8c6af000421
000b7ef3b0000421
000d6dedb1000441
000e52edb2000421
000c76e1b3000421
00000000b4000400
00000000b5000400
000e37fab6000421
00000000b7000400
00000000b8000400
000c42e6b9000421
00000000ba000400
000b0ef2bb000441
00000000bc000400
00000000bd000400
000919e6be000421
00000000bf000400
000d1cfbc0000421
00000000c1000400
00000000c2000400
0009f7eec3000441
00000000c4000400
000624b1c5000421
000a67f7c6000441
000633e5c7000421
00073cedc8000421
00000000c9000400
000762d5ca000441
000a91facb000441
00000000cc000400
00000000cd000400
000e51e0ce000421
00000000cf000400
000bdce7d0000421
0008d4e5d1000421
00000000d2000400
000507e2d3000421
00000000d4000400
00000000d5000400
000cc0f4d6000421
000ec7c2d7000421
000b79edd8000421
00000000d9000400
00000000da000400
0008ffeedb000441
00097acfdc000441
00000000dd000400
000e92eede000421
00000000df000400
000a33eee0000421
0009feede1000421
00000000e2000400
000a1ce8e3000441
0009f7f1e4000421
0009dff3e5000461
00000000e6000400
00000000e7000400
000b9bf7e8000441
00000000e9000400
00000000ea000400
00000000eb000400
00000000ec000400
0009acdaed000441
000dd9f4ee000421
00000000ef000400
000b26faf0000461
00000000f1000400
00000000f2000400
000d4cfbf3000421
0009c0f0f4000421
00000000f5000400
0004a3dbf6000421
000acbf5f7000421
000842daf8000441
000eb5e5f9000421
00000000fa000400
00000000fb000400
00000000fc000400
000bd8cefd000421
000e24fcfe000421
00000000ff000400

000244d700000025
0009f4f201000061
00070eec02000021
001f90e903000025
00154bf204000041
000eadf705000061
00112afc06000021
0000000007000000
000624fb08000061
000fd3ed09000041
000014f90a000021
0016d7f30b000041
000606f20c000065
002105fa0d000021
000000000e000000
001631de0f000061
000223e310000045
0000000011000000
002374f612000021
000c28f213000021
000b76cf14000025
0000000015000000
00156cfa16000041
000a79f717000021
0000000018000000
000a55f919000021
000d40f51a000041
000000001b000000
000f1cf91c000041
00210cf01d000041
00030ff11e000021
000000001f000000
000ee7fa20000021
0015d8fc21000021
00061be822000025
0000000023000000
0020f1f324000021
00122ad025000021
0000000026000000
000b05ee27000021
0005e8e428000065
000b05f029000025
001ad7f82a000021
001e2fe42b000065
000eb5fb2c000021
00152bfb2d000061
001c17d62e000021
000000002f000000
002032f330000021
001ff3ee31000021
0009bafc32000021
001f31f033000061
0015c1f434000021
00169ef535000021
0016abec36000021
001aa7f337000041
000de8fc38000021
001646e039000025
001a7ff73a000061
000000ef3b000069
00088afc3c000021
001966f93d000021
0010f4e73e000021
0011d9ee3f000041
00221df040000021
0000000041000000
001d39f542000061
0000000043000000
001ef7f544000041
00143def45000061
000000fc46000029
001b6ce147000021
000e63f848000025
001b8af949000021
000e89bc4a000021
001d53ec4b000045
00038df64c000061
000000004d000000
000b02f14e000061
001991ec4f000021
001a6fc050000025
0000000051000000
001646eb52000021
000d1ef753000021
0000000054000000
000b04f455000041
00201ef056000021
0000000057000000
0000000058000000
000748f459000021
0006d5da5a000045
0009eccd5b000045
001573ca5c000025
0013f4f65d000065
001390e45e000021
000a28d45f000021
000c06f960000021
00082def61000041
002357f562000021
0021a2f263000021
000c54f564000021
0015f5eb65000021
000dd6f166000061
0009e5fc67000021
0000000068000000
0019bffb69000021
001965dd6a000061
000000006b000000
000ef0e76c000041
001900fc6d000021
000c14e26e000061
0025e7f46f000021
001427fb70000061
000000df71000029
0000000072000000
001714e473000041
001347f574000021
0016c1f875000061
0000000076000000
000000f777000069
000363fc78000021
0000000079000000
001da7fa7a000021
0004acef7b000021
0022d3fc7c000021
00031ed97d000061
000766f87e000021
000000007f000000
000f64fd80000021
00022cde81000025
001f5fec82000061
000d3adf83000021
0013d0f384000021
001e7cf985000021
0000000086000000
000000ef87000049
001191f488000061
00068deb89000041
00070ef38a000021
001bb3fa8b000041
001493fc8c000021
001275fc8d000021
00199ecc8e000025
001b96ee8f000021
0000000090000000
00146ff591000021
00086bf892000041
0013e9f793000061
001238fa94000021
00068ed995000045
000421f296000061
0000000097000000
001eb7f698000021
001f8df099000021
000000009a000000
0007ffe79b000021
0018a6c29c000021
000000009d000000
000000009e000000
001657f19f000021
00144bf8a0000021
00000000a1000000
00053dfca2000021
000c96fca3000021
00000000a4000000
001dceeba5000065
001cebf9a6000041
00000000a7000000
001dcff9a8000025
00040ddda9000045
0005effbaa000021
0002b6ebab000025
00004fe8ac000041
001caff9ad000025
00000000ae000000
001300f5af000021
000a88f8b0000021
000375e1b1000045
00214debb2000041
0012a0f2b3000021
001b61f6b4000045
00000000b5000000
00017df9b6000061
001804d0b7000041
0016d6f9b8000021
0010e5fbb9000041
000467f3ba000041
0019a3f6bb000061
0020a0fabc000021
000e1ef9bd000061
000c77bcbe000025
001a6cf9bf000021
001f8ff8c0000021
000f37eec1000045
000902e0c2000045
00109ec2c3000041
000c95f7c4000021
00000000c5000000
0011cff9c6000021
001b95ebc7000021
001ed8eec8000061
00209aeac9000021
00089ee3ca000021
001195f9cb000045
001a879fcc000025
001ae4f8cd000041
00091ff0ce000021
00000000cf000000
001c59f7d0000021
0010cffbd1000021
000c9ff7d2000021
00000000d3000000
001f37f5d4000021
001d33ebd5000041
00000000d6000000
000183f1d7000061
000068ead8000041
00000000d9000000
00193bc7da000021
001b65d9db000021
000ad0fbdc000021
00000000dd000000
00201ff8de000025
0012bef5df000021
000efbf3e0000021
000c2bf8e1000021
001e1ce9e2000065
000fa5f1e3000021
0009f8f9e4000041
0014d7fae5000021
000c16f8e6000021
00015ef5e7000061
001c12e6e8000041
001bf4f5e9000061
001001c1ea000021
002295f3eb000021
001c04efec000041
0000edeced000061
00000000ee000000
0004d9eeef000021
0003aaf8f0000061
0011f4fcf1000061
001e74e2f2000021
000274def3000021
0005fbdaf4000021
000000d6f5000029
000ae8f2f6000061
001433f1f7000025
000effebf8000021
00248cd3f9000021
0010a6effa000041
001258fafb000021
0015a7fcfc000021
000ac5f2fd000021
0019abf1fe000041
000935fdff000041

0018b0d700000021
00118cf201000061
0012d5ec02000021
000c93e903000025
000e97f204000041
000000f705000069
000a7efc06000021
0000000007000000
000b80fb08000061
00090eed09000041
00158bf90a000021
000ac0f30b000045
0014dff20c000061
0007f5fa0d000021
000000000e000000
0007a8de0f000061
000845e310000041
0000000011000000
000781f612000025
001ff2f213000021
001917cf14000021
0000000015000000
00215efa16000041
0008f6f717000021
0000000018000000
000920f919000021
000bd9f51a000041
000000001b000000
001736f91c000041
000a42f01d000041
00083bf11e000021
000000001f000000
001c05fa20000021
001ed0fc21000021
001123e822000021
0000000023000000
0016def324000021
001390d025000021
0000000026000000
00112bee27000021
001042e428000061
001472f029000021
001a1af82a000021
001b88e42b000065
002339fb2c000021
0009b9fb2d000061
001de1d62e000021
000000002f000000
00082df330000021
001fc6ee31000021
0002bafc32000021
0005d5f033000061
002105f434000021
0008c5f535000021
0024d9ec36000021
00024ff337000041
0007c2fc38000021
0004f1e039000021
001a4ef73a000061
0001f2ef3b000061
000fd9fc3c000021
000fd1f93d000021
00148de73e000025
000000ee3f000049
001893f040000021
0000000041000000
0015bcf542000061
0000000043000000
00178ef544000041
001a6cef45000061
001599fc46000021
00197be147000025
001d32f848000021
0005e5f949000021
000000bc4a000029
001435ec4b000041
00072ff64c000061
000000004d000000
001c56f14e000061
0015a0ec4f000021
000fc0c050000021
0000000051000000
0018ceeb52000021
00167cf753000021
0000000054000000
0002ccf455000041
000396f056000021
0000000057000000
0000000058000000
000456f459000021
001219da5a000045
002187cd5b000045
000cd3ca5c000021
000271f65d000061
000772e45e000021
00068bd45f000021
001ccaf960000021
001b8bef61000041
001242f562000021
0007bef263000021
000666f564000021
002254eb65000021
001ae0f166000061
000b8cfc67000021
0000000068000000
001ecefb69000021
000ce1dd6a000065
000000006b000000
001899e76c000041
000b35fc6d000021
00146de26e000061
0011daf46f000021
001991fb70000065
00168fdf71000021
0000000072000000
00156ae473000041
000924f574000021
0020d1f875000061
0000000076000000
0001caf777000061
001cc3fc78000021
0000000079000000
0015c1fa7a000021
001ca8ef7b000021
00190afc7c000021
000ac4d97d000065
0002c1f87e000021
000000007f000000
001a30fd80000021
0010c0de81000021
000f85ec82000061
0016b6df83000021
002023f384000021
00089af985000021
0000000086000000
001099ef87000041
000d00f488000061
001f32eb89000041
00036cf38a000021
001059fa8b000041
000000fc8c000029
001b89fc8d000021
001f8ecc8e000021
0016daee8f000021
0000000090000000
00115cf591000021
001d5cf892000041
0009e6f793000061
001c36fa94000021
0003abd995000041
000000f296000069
0000000097000000
0004d7f698000021
000000f099000029
000000009a000000
001e2ae79b000021
0019c7c29c000021
000000009d000000
000000009e000000
000d75f19f000021
0010b2f8a0000021
00000000a1000000
001dcbfca2000021
001098fca3000021
00000000a4000000
0011cdeba5000061
0012fef9a6000041
00000000a7000000
002572f9a8000021
001c01dda9000041
001592fbaa000021
000813ebab000021
000000e8ac000049
00099cf9ad000021
00000000ae000000
00115df5af000021
00103cf8b0000021
00194ae1b1000041
0014d7ebb2000041
000edaf2b3000021
0017e3f6b4000041
00000000b5000000
001612f9b6000061
001c10d0b7000041
0025f0f9b8000021
000422fbb9000041
000000f3ba000049
000c3ff6bb000061
0021defabc000021
001daff9bd000061
000a5abcbe000021
0023ebf9bf000021
000d41f8c0000021
000931eec1000041
001642e0c2000041
0013cac2c3000045
00168ef7c4000021
00000000c5000000
001c4af9c6000021
0018e9ebc7000021
0001f4eec8000061
00183aeac9000021
001b4be3ca000021
00129cf9cb000041
0018d69fcc000025
0002e2f8cd000041
0005ccf0ce000021
00000000cf000000
002206f7d0000021
000e3bfbd1000021
000ac4f7d2000021
00000000d3000000
001057f5d4000021
000a23ebd5000045
00000000d6000000
0004d5f1d7000061
001304ead8000041
00000000d9000000
001bc9c7da000025
002186d9db000025
0010e5fbdc000021
00000000dd000000
00157af8de000021
001a02f5df000021
000fbaf3e0000021
000ef1f8e1000021
000c96e9e2000061
001b02f1e3000021
000b45f9e4000041
0008dbfae5000021
000663f8e6000021
0014d7f5e7000061
000855e6e8000041
001ceaf5e9000061
0004c8c1ea000021
001cb2f3eb000021
0008abefec000041
0016afeced000065
00000000ee000000
0000a2eeef000021
000000f8f0000069
00155afcf1000061
00001ae2f2000021
0016cadef3000021
000314daf4000021
0013a5d6f5000021
001d54f2f6000061
000b54f1f7000021
001d98ebf8000021
001301d3f9000021
000d6eeffa000041
001b27fafb000021
000bdefcfc000021
00078cf2fd000021
000d80f1fe000041
000bebfdff000041
000767f900000161
000b23f401000161
00047af802000161
001f35fc03000121
000a8ad704000141
0000000005000100
001d74f006000121
000c44ea07000141
000db9f108000141
000f3df409000141
000baff70a000121
001e95f40b000141
000a89fa0c000125
002786f60d000121
000fb7e70e000121
0021befa0f000121
0007a0f210000121
00144bfc11000161
002155e112000161
000aa8ed13000121
001287f314000161
001727e815000121
0000000016000100
0018cef817000121
001cacf618000121
0000009f1900012d
0019d2f51a000121
000481f81b000141
0010f3ec1c000121
000000001d000100
000c97f01e000121
000acdf91f000141
0011b8f520000121
001a27f021000121
0004b8fd22000161
000981e223000161
00212bf924000121
0012a7f725000121
0013d8f626000161
0008cdf727000161
0000000028000100
000877d929000145
0014fdff2a000161
001ccdf82b000121
0007bcf52c000161
001292f72d000141
0025f7fa2e000121
001074d82f000141
001ff0f130000121
0026c8cd31000161
000ca6f632000121
002284f733000121
00168ffc34000121
00192fec35000121
00135bee36000161
001677f837000161
000ca0f638000161
001399e239000165
00236ff43a000141
000789cc3b000121
000000003c000100
000000003d000100
0019ddf93e000121
002284fc3f000161
002394f840000161
001865e641000141
002209f942000121
00097bf643000161
002406f944000121
001ce3f745000121
0005c5fa46000121
00197cfb47000121
000b59f948000165
001e66ec49000165
0011ffee4a000161
001d78fc4b000161
000000e04c00016d
000000004d000100
000000004e000100
00202ee94f000121
001838af50000145
0016e7f951000121
001f2dfa52000121
0012caf053000141
0022fbf054000121
0013c9f455000161
001cd7eb56000161
00051aed57000141
002579f158000161
0005a7f159000161
000a3af15a000125
000ab9f65b000121
001789f65c000161
00167dfa5d000125
00149ee55e000121
000000005f000100
001d61ed60000121
000ec4df61000141
0027d8d662000121
0020bfe063000141
001983ec64000121
001908f465000121
0013c7f966000121
000b31e767000161
0012e4fa68000121
001897fb69000121
001e20f76a000121
001fb7f16b000161
0011baf36c000141
0012d3ea6d000121
000e80f56e000161
0023eeee6f000161
0000000070000100
0000000071000100
000ebbac72000125
00249fee73000121
0000000074000100
001dd3d775000121
0028b8f976000161
000cc7fb77000121
000b68fd78000121
001742ef79000121
001ef1ed7a000141
0009cafa7b000161
002077f97c000161
0011c0f87d000161
00045ce47e000141
001fe4f37f000161
000ee2f280000121
0004d4e981000165
0025debc82000121
0000000083000100
001ef4ea84000121
001f90f785000161
00140ee586000125
0009d9ed87000161
001be8f988000121
000a19fc89000121
0016eaf48a000161
001fcaf68b000125
001df4f98c000121
001744eb8d000121
0019aaf58e000121
001707db8f000141
000e6efa90000161
0011e4f891000121
00098df592000161
00112ef893000161
0010c5f094000141
001449fb95000121
000ee3df96000121
000e76d297000165
0022c7e198000161
001cb0ee99000161
000ce1fa9a000141
000c5ee29b000121
0019bdfa9c000121
000829e39d000161
000bbaf89e000161
001a5ff09f000121
001ba0f2a0000121
001382f6a1000121
000534f5a2000161
000e7bf9a3000121
00176cf7a4000121
00183feda5000125
0011a1ffa6000121
00280ff4a7000121
0018b9e3a8000145
00000000a9000100
000c2df4aa000141
000212f0ab000165
000c5cdeac000121
0026c0f3ad000125
001911faae000161
0013b2ddaf000165
0010e3eeb0000121
0009fafbb1000125
002584f9b2000121
000f80fcb3000121
001e7dedb4000125
000c7bfab5000161
000000e9b6000169
00185cc7b7000121
001443e7b8000141
000ad2edb9000161
0005f8dbba000161
00264bfabb000141
00267ff4bc000121
00190af9bd000121
00134bd9be000141
001e16e3bf000125
002853f0c0000121
001616e0c1000145
0009d9e0c2000165
00116eecc3000161
000f32fbc4000161
00206ae4c5000121
000de9f2c6000121
001d90f3c7000161
001e5fddc8000121
0016b5e0c9000165
001374f7ca000121
00000000cb000100
001dd7e9cc000141
00177ce3cd000165
00146cf6ce000121
001ca4ebcf000141
001d5eecd0000141
001138d2d1000141
001991e4d2000121
0015f1f7d3000121
001d9cefd4000161
002383f8d5000161
001809edd6000161
000c30ecd7000141
000073f2d8000121
001af2d6d9000121
001d1ff4da000161
001672fddb000161
00000000dc000100
00000000dd000100
0025f6f6de000145
00162eb5df000121
00097beee0000161
00106ed1e1000145
002874f8e2000121
000942e9e3000161
000d8cf2e4000121
001bc5f6e5000141
0015b0f7e6000121
000cd9ece7000161
002166e9e8000161
001ef9e1e9000145
001522dbea000161
00212dfaeb000161
001cb1faec000121
0003c1eded000121
00109edeee000121
00000000ef000100
00194df4f0000121
00000000f1000100
002ac2f9f2000121
0010c6f7f3000121
001045f7f4000121
00093fe9f5000141
0011ddf6f6000121
00149ff0f7000145
0012cff3f8000161
0026b7fdf9000141
0020aff5fa000121
000773ebfb000161
001742e8fc000165
0014fce9fd000161
001731f6fe000121
000547f3ff000161

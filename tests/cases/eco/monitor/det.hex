001398cb00000041
001125f801000021
001076fb02000021
0008d0ca03000021
00148fe704000021
001626eb05000021
000b0dea06000041
00134fd807000021
0018ffec08000021
001a2df409000021
001462ea0a000041
000000000b000000
0014dedf0c000021
00113aef0d000021
000000000e000000
000000000f000000
0000000010000000
0000000011000000
0013e5fb12000061
0010a1ee13000061
00135bf114000061
001326ee15000021
0000000016000000
0014b1fd17000021
0010d7f218000061
00163ee819000061
0012cfe61a000041
001865fd1b000021
0018daea1c000021
0012b2e61d000041
001ac0f81e000021
0010f2d61f000061
0015dfb520000021
0000000021000000
001946b622000041
000c93f423000061
001138ed24000021
000fe1f125000061
000bbef826000061
000f6ae327000041
001531f128000021
0013fddc29000061
001651f92a000061
000fddf62b000041
0015a2ef2c000041
000a44d42d000061
000000002e000000
000c9be72f000041
0004abcd30000021
0000000031000000
00130eea32000041
0018b1f733000021
0000000034000000
0000000035000000
000f38fb36000021
00096ff837000061
001154f538000021
00151af839000061
00109ef93a000041
001236ea3b000041
0014d7db3c000021
0014aaf53d000021
001742e73e000021
001569e63f000021
000faae040000041
001737de41000041
001af2f642000021
0000000043000000
0018f1d444000021
0000000045000000
0000000046000000
0000000047000000
000facf148000021
000ecdfc49000021
001259f64a000021
001545f94b000041
001454fa4c000061
001298f94d000061
001272de4e000041
00188dfc4f000061
00187deb50000021
001878f551000021
001b83f652000021
001082e953000021
001050fd54000061
0000000055000000
0000000056000000
0000000057000000
0017d0c658000021
001163e959000041
000a66ea5a000041
001140f05b000061
0011aafb5c000021
0011a6fa5d000021
0010effb5e000021
000b6ed65f000061
0015b0fa60000021
001549df61000021
0017b8f862000021
001548f163000041
000ec5b164000021
00152bf765000061
001704f166000041
0000000067000000
0013f8dc68000021
0000000069000000
000424f16a000021
0016e2bf6b000021
0010ffec6c000021
00115ce96d000061
001254ef6e000061
001303fa6f000021
0014d1ed70000061
00153afa71000061
001302d472000041
00160cfd73000021
001287e674000041
00139ff675000061
0017d0f876000041
001b45f977000021
001793fd78000041
0015b3f679000041
000000007a000000
000000007b000000
0004e0af7c000021
001bb1ea7d000021
001084e87e000021
000dc3f67f000021
0011b2ed80000021
00121ded81000021
0014b0f582000021
0010eace83000041
001311e784000041
0011eef685000061
00185cf586000021
00149dfb87000041
001743de88000041
001b44e089000021
001aa4ef8a000021
0012d4e18b000021
000000008c000000
000000008d000000
0019f0ed8e000021
000000008f000000
000eeaf190000021
0010aae391000041
00117eef92000021
00121eec93000021
001540fc94000021
001491e595000061
000ffacf96000021
001223d197000041
0010dbf898000061
00186df199000021
000000009a000000
001497e29b000041
000000009c000000
000000009d000000
000000009e000000
0018d4ec9f000021
0005edcfa0000061
00191490a1000021
00116eeda2000061
001192eca3000021
0010b9f4a4000061
00123defa5000021
001325faa6000021
00129dfaa7000021
001698fca8000061
0017a4f5a9000021
001471edaa000041
00199dfaab000021
0015d4e3ac000041
0016e3eaad000041
0018e3f8ae000061
00198af5af000021
001114ecb0000041
000ac7f0b1000061
00000000b2000000
001849f0b3000041
00000000b4000000
000f0ecdb5000061
0011ddeeb6000061
001130f0b7000061
00138df8b8000061
0013e8f1b9000061
0014bbf9ba000021
001799e5bb000041
00000000bc000000
0005ff90bd000041
001979e1be000021
001bfbe7bf000021
000fa8efc0000061
00000000c1000000
000df4f8c2000061
001696edc3000021
001124e7c4000041
00053dd4c5000021
00126cf4c6000061
000b8df4c7000041
001229eec8000061
000bd6dec9000041
0013a9d7ca000021
001367edcb000061
00148aedcc000041
001238e5cd000041
00155fddce000041
0018fbe4cf000021
00165cf4d0000041
0019d1f0d1000041
00000000d2000000
00000000d3000000
00133be2d4000061
00000000d5000000
000430f6d6000021
00000000d7000000
001236f8d8000021
0010e9eed9000061
0011a1ecda000061
0012b3f5db000021
001244fadc000061
00149bf9dd000021
0014ceedde000021
001879f0df000021
00106cf4e0000041
0017f4f8e1000021
000f8de4e2000021
001986f2e3000021
00127ff3e4000061
001ad6fae5000021
00000000e6000000
00000000e7000000
00000000e8000000
00000000e9000000
001b80d3ea000021
000ff9eceb000061
00109ff7ec000061
0010faeced000061
00138bf6ee000021
000f1feeef000041
001504f8f0000021
0015a8f8f1000061
000ed1dff2000041
001311e5f3000021
0018c4f4f4000021
0013fee2f5000021
00000000f6000000
001a5dc8f7000021
001893edf8000021
00000000f9000000
00000000fa000000
001853bafb000041
00135af9fc000061
000a1cf8fd000061
00114df9fe000021
001504fdff000021

001036f900000061
001267ed01000041
0000000002000000
0000000003000000
000f9ff604000061
0002dbe205000021
000843f606000041
0000000007000000
0000000008000000
000fecf109000021
000000000a000000
000a82f20b000025
000ce2f70c000021
0006d7fc0d000021
000000000e000000
000c01ec0f000025
0000000010000000
0000000011000000
0000000012000000
000b39e713000021
0000000014000000
0011d2df15000025
000a13fc16000021
0000000017000000
0011bbfc18000021
0000000019000000
000c7bed1a000041
0005c9f51b000061
000000001c000000
000887fa1d000021
000000001e000000
000000001f000000
0008dba820000041
000d95ef21000025
000677e222000025
0000000023000000
000eeefd24000061
0000000025000000
00137bed26000021
000ee5d027000021
0000000028000000
000846c129000021
000000002a000000
000957bd2b000025
000c65f42c000021
00169af62d000021
000000002e000000
000b00ee2f000061
0000000030000000
0000000031000000
0000000032000000
001266f733000021
001112c234000021
0000000035000000
000bd3f736000021
000d94c937000041
000956fb38000021
0000000039000000
000cf0f03a000041
000534e13b000021
0006a5fc3c000021
000000003d000000
000000003e000000
001126fc3f000021
0000000040000000
000b9af841000041
0000000042000000
000dffe843000041
00117bf644000021
001142eb45000021
000263df46000021
000fbbf547000041
000914fb48000021
0009f5ed49000021
0006dcfb4a000021
000ae7e34b000021
0013d7fa4c000021
000000004d000000
000000004e000000
0009c5ee4f000041
0000000050000000
0004fcef51000041
000ab8f552000021
000272fa53000041
0000000054000000
0010a2f655000021
0000000056000000
0016affd57000021
000a20ef58000041
000507d659000025
000933c65a000025
000000005b000000
00068fe95c000021
000895f35d000045
000d04b55e000045
000000005f000000
0009f3f660000061
0000000061000000
0008e3fa62000021
000b36ec63000021
0000000064000000
0000000065000000
0000000066000000
001008db67000041
0000000068000000
0013e4ce69000021
001029e06a000021
000fe1db6b000041
0012b8f16c000021
000000006d000000
00056afa6e000021
000000006f000000
000f03b370000021
0014cbe071000021
000ff9fa72000041
0000000073000000
00036de874000025
000a2cfc75000021
0012a7fa76000021
00073cf777000021
0000000078000000
0012c6e979000021
000000007a000000
000000007b000000
0006ecf77c000021
0010e1f77d000021
000c38f67e000065
00082be57f000021
000665f080000021
0004edee81000041
0000000082000000
0005d87983000045
000d80f984000021
0000000085000000
000aa6f986000061
0000000087000000
0000000088000000
001137f789000021
000000008a000000
000d46b48b000021
000000008c000000
001043fb8d000041
000cf7c98e000025
00109ce38f000041
00062efb90000021
0000000091000000
000d9cfb92000065
0000000093000000
0000000094000000
0000000095000000
00103dd296000045
0000000097000000
000ebef798000021
000bece999000021
000ec8ed9a000061
00143bf19b000021
000000009c000000
0008aef39d000041
000000009e000000
000448fa9f000041
00000000a0000000
00000000a1000000
00000000a2000000
00000000a3000000
000b92e5a4000041
00127deba5000041
0010f1f9a6000041
00000000a7000000
000aefeea8000041
00000000a9000000
0010b0f9aa000041
00095ffaab000041
00000000ac000000
00000000ad000000
0008c4f9ae000021
000000d8af00004d
00000000b0000000
000e29e8b1000021
000eb4ebb2000041
000663eeb3000021
00000000b4000000
00000000b5000000
0014a4ceb6000021
0006a6f0b7000025
00122bfbb8000021
00000000b9000000
000a74eaba000041
000179d9bb000021
00000000bc000000
001225f6bd000021
0011ebf9be000021
0004f2f0bf000021
0009b4eec0000065
000b00fbc1000021
000e40e0c2000025
0004a3f4c3000021
00000000c4000000
0011a9f3c5000021
001322e8c6000021
000513f9c7000041
000cb9ebc8000021
00000000c9000000
000756e9ca000021
00100dcdcb000021
00000000cc000000
00000000cd000000
00000000ce000000
0007cefecf000041
00000000d0000000
000396efd1000061
00000000d2000000
000903e7d3000021
00000000d4000000
000f6cf6d5000021
00000000d6000000
000c6cc2d7000021
00142ff7d8000021
00000000d9000000
00024dfbda000041
00000000db000000
0005c6e9dc000021
000eb8f5dd000021
00000000de000000
00000000df000000
00000000e0000000
0005bdfce1000061
000e87fbe2000061
000f35f8e3000061
00000000e4000000
001181f6e5000021
00058ef6e6000021
0008c1f1e7000021
00000000e8000000
0015b2fbe9000021
000476f7ea000021
00000000eb000000
00000000ec000000
000a72c4ed000025
0012dff0ee000021
000619ecef000021
00000000f0000000
0001aba0f1000045
000bb4cef2000061
0008e8fbf3000041
00000000f4000000
000e98f8f5000021
00000000f6000000
000a62f4f7000021
00000000f8000000
0011faf8f9000021
00000000fa000000
0012bce8fb000021
000fa8e8fc000025
000ef2e8fd000021
0007c3e8fe000021
000b2ae8ff000021
0013f4fa00000121
0000000001000100
00063bf602000161
000d44fb03000161
0012c0f904000121
00045cf305000121
0000000006000100
0010cff707000141
0000000008000100
0000000009000100
000000000a000100
000cddfc0b000125
000988f40c000141
000000000d000100
00076dfa0e000121
000974ed0f000125
000afbf310000121
0000000011000100
001112f812000141
0000000013000100
0005d9db14000121
000fe5c815000125
0000000016000100
00136df617000121
0013caf018000121
0008f4f719000121
000d59cb1a000145
000490f41b000121
000000001c000100
00078adc1d000121
000f4cf61e000141
00118aeb1f000121
000dd1ed20000121
0000000021000100
0003c2f222000145
0000000023000100
000d5df724000121
0000000025000100
001524fa26000121
001011fa27000121
000f14f328000125
000b0bfd29000121
000000002a000100
0008a2f42b000141
000d2df22c000121
001294f22d000125
000000002e000100
000000002f000100
000c12fa30000121
0009c1c731000145
000b83e332000121
0000000033000100
000ef0f334000121
0000000035000100
000a6de236000141
0014f8e337000121
0007adec38000121
000edbf239000141
000c54db3a000121
0003e8fb3b000161
000000003c000100
001251f53d000121
000000003e000100
000cc2fb3f000141
0000000040000100
0000000041000100
0006f1ed42000121
0000000043000100
00110eec44000121
0000000045000100
0000000046000100
000db7bb47000125
000bc2ea48000121
000a3fe649000121
000830f74a000141
000c45f74b000121
000000004c000100
000e12f64d000161
000000004e000100
000caff94f000121
0000000050000100
000689f851000121
000ae7f652000161
0000000053000100
00119bf254000121
0000000055000100
00032cfa56000141
0010079e57000121
00093cf758000121
0006ffb459000125
000000005a000100
000000005b000100
0007dff15c000121
000900fb5d000121
000000005e000100
001227f75f000121
0000000060000100
001448c961000121
000548e562000121
000dfcdd63000121
0000000064000100
0005b2c565000121
000f29d866000141
0000000067000100
000ad9f868000121
0000000069000100
000f77ef6a000121
000000006b000100
000e0dd86c000121
00095ee56d000121
000000006e000100
000f85f46f000121
0000000070000100
00124bf971000161
0000000072000100
0006bdf973000121
000a16e674000125
0000000075000100
0000000076000100
0000000077000100
000f66fa78000121
0000000079000100
000bf2ee7a000121
0007beab7b000121
00043fef7c000121
000be9d47d000121
000918e77e000125
0005f6f47f000121
000990f780000121
000842cd81000121
0000000082000100
000b18f383000161
00080bfc84000121
0000000085000100
0000000086000100
000584f887000121
0000000088000100
0000000089000100
000aa7f88a000121
000000008b000100
0012b2fa8c000121
0011edf58d000141
000000008e000100
000000008f000100
0000000090000100
0000000091000100
0010d2f892000125
0000000093000100
001013db94000125
000785e695000141
001453c796000125
0009ade797000125
0000000098000100
001151f999000121
00138ff79a000121
000000009b000100
000c34f49c000141
000000009d000100
000e18ee9e000121
0000a3db9f000125
000cbcfaa0000121
000401d0a1000121
000a09f9a2000125
000a3bbda3000125
00000000a4000100
001192f3a5000121
000f10c6a6000145
000ec5f7a7000141
000c5edea8000121
0005a0f2a9000121
00000000aa000100
0009cbdcab000121
000a28f7ac000121
0004d0faad000161
000208f3ae000141
00059bf3af000121
0011d8fbb0000121
00000000b1000100
0012e6f3b2000121
00000000b3000100
000d27e2b4000145
000f92d6b5000161
00000000b6000100
000275f5b7000125
001046efb8000121
0009c2f2b9000141
000752f1ba000141
0001cdd4bb000161
00000000bc000100
00164df6bd000121
00000000be000100
00000000bf000100
0008cbf3c0000165
00000000c1000100
0011c2f4c2000121
000517d3c3000121
000c56b9c4000121
00000000c5000100
00125dedc6000141
0003c5f2c7000121
00000000c8000100
000c11b6c9000121
00000000ca000100
000fb5f1cb000121
000a11eacc000121
0009baf7cd000161
000d5ef0ce000121
000f2efbcf000121
00000000d0000100
00000000d1000100
0003acead2000121
000191cbd3000141
0013abfdd4000121
00000000d5000100
000db3f3d6000121
00106fe9d7000121
000dd1fdd8000141
0007ccf9d9000141
00000000da000100
00000000db000100
00000000dc000100
000de1fbdd000121
00000000de000100
000a56e3df000141
000675f6e0000145
000644f1e1000121
00000000e2000100
00000000e3000100
000d90fce4000121
000f4de7e5000121
0007f6e4e6000121
000165f3e7000161
000caffbe8000121
00000000e9000100
0005d4d7ea000125
000b88e8eb000141
000de1fbec000141
000c23e5ed000141
00000000ee000100
000542f2ef000121
00000000f0000100
0006c5f8f1000125
000ccdd9f2000121
0005b8e7f3000121
000386e4f4000161
00000000f5000100
000582f5f6000141
00000000f7000100
000496dcf8000141
00000000f9000100
00000000fa000100
000de8b5fb000121
000faee8fc000125
000ef2e8fd000121
0007c5e8fe000121
000b2de8ff000121
001380eb00000221
00133fe801000241
0000000002000200
000d20e703000241
000f31ef04000221
0000000005000200
000aaccb06000225
0000000007000200
00070ef908000261
000d6ab509000221
000a6ceb0a000221
000000000b000200
000000000c000200
0003e6cd0d000225
000000000e000200
000855ed0f000225
0000000010000200
0000000011000200
0012acd412000221
0000000013000200
0006c9da14000221
0013c2ef15000225
000702e916000241
000f18e717000221
00110af418000221
0000000019000200
000dd8f31a000221
0002d8be1b000245
00095bf11c000221
000000001d000200
001169e81e000221
0010baf71f000261
0010dbf620000221
0007e0e521000265
0000000022000200
00112df023000221
000c2bf924000261
000cd3f925000221
000c16e426000241
0000000027000200
000db8b228000245
000a25ea29000221
000000002a000200
000000002b000200
000000002c000200
000d97b62d000225
0008cfe02e000221
000000002f000200
000b9ef930000221
000d6ddd31000221
0000000032000200
0013e2ee33000221
000d14d834000221
000a11fc35000261
0000000036000200
001257f737000241
0000000038000200
0013d2fb39000261
000000003a000200
000000003b000200
000000b33c000249
000000003d000200
00107dfc3e000261
000eedf33f000225
000bf7f640000221
0000000041000200
0009b8ed42000221
0000000043000200
0000000044000200
000f73fc45000221
0000000046000200
000c4ff147000241
000c6ef848000221
0000000049000200
000668d24a000261
000c31f64b000241
000000004c000200
000dcacb4d000225
000a53f24e000241
000000004f000200
000cc6f350000221
0000000051000200
000c1bfa52000221
000000ef53000229
0000000054000200
0000000055000200
0000000056000200
0011aff257000261
0000000058000200
0006a9f059000221
000000005a000200
001360f65b000241
000000005c000200
000af6f35d000225
000000005e000200
000000005f000200
000c46f960000221
0000000061000200
0000000062000200
0004bed163000241
000d4aec64000241
0000000065000200
001205f966000221
00136ad267000221
00073cd668000221
001181e169000221
000a26cf6a000221
000000006b000200
000000006c000200
000ab9ee6d000221
000494ec6e000225
000000006f000200
000e94d970000221
0011d1cd71000221
001010f872000261
0004a8f273000241
0000000074000200
000ab7e075000221
001461f876000221
0000000077000200
0000000078000200
0000000079000200
000de6ed7a000221
000bfaf07b000221
0004e1e27c000241
000b7ee47d000241
000000007e000200
000b4ce07f000221
0007bee980000221
0000000081000200
0000000082000200
0000000083000200
000b37f584000221
00129afa85000221
000edef786000221
000272d687000261
000948ef88000241
0000000089000200
00097fd68a000241
000e39d78b000221
000000008c000200
000000008d000200
000996de8e000221
001226fb8f000261
0000000090000200
000c7df991000261
0000000092000200
0007f7e993000241
0000000094000200
0000000095000200
001438f996000221
00070de697000225
00095df698000241
000f85c999000241
0012cef19a000221
00107df69b000221
001059f49c000221
000000009d000200
000a69f79e000261
0002b3ed9f000221
00000000a0000200
0005a7f5a1000221
00000000a2000200
000b79faa3000261
00000000a4000200
001322e5a5000241
000cc1e1a6000241
0009a4eba7000221
000c4df6a8000221
00000000a9000200
000da3ebaa000241
00000000ab000200
000ac7fbac000221
00000000ad000200
0004fdf1ae000221
00047cdfaf000225
00131ef8b0000221
00000000b1000200
00000000b2000200
00000000b3000200
00000000b4000200
00000000b5000200
000fc3bcb6000225
000814fcb7000221
00000000b8000200
000d52fab9000221
000bc4f1ba000221
00000000bb000200
000c7ff9bc000241
00000000bd000200
001251f9be000221
00066aefbf000221
00000000c0000200
00000000c1000200
00000000c2000200
00063afac3000221
000eb4f9c4000241
001021fcc5000261
00000000c6000200
000000e8c7000229
00000000c8000200
00000000c9000200
00084bbdca000225
00130dfdcb000221
000e10e6cc000221
00000000cd000200
00085bfbce000221
000939dfcf000261
000d4df4d0000221
000483dbd1000221
000640eed2000221
00051dedd3000221
00000000d4000200
00000000d5000200
00000000d6000200
0010edf8d7000221
00000000d8000200
000498e3d9000241
00000000da000200
001130f4db000221
00000000dc000200
00000000dd000200
000974fcde000221
000bb6f1df000221
00062bf6e0000265
00064eeee1000221
001101f4e2000221
00000000e3000200
000f66f8e4000221
001190c4e5000225
00000000e6000200
000759f5e7000221
00000000e8000200
0014dff4e9000221
00000000ea000200
000f22f6eb000241
00000000ec000200
000edaf5ed000221
00000000ee000200
0003527aef000245
0010baf8f0000225
000518e9f1000225
000dc9faf2000261
0007f7e1f3000221
0002d5e8f4000241
00000000f5000200
000c57f2f6000221
00000000f7000200
00052aeef8000221
001124faf9000221
00000000fa000200
0012fff7fb000261
000fa5e8fc000225
000ef7e8fd000221
0007c9e8fe000221
000b2be8ff000221
00119ded00000341
0000000001000300
00091ee602000321
000d2be103000361
000ac7eb04000321
0000000005000300
000be1b806000325
0000000007000300
0000000008000300
001086e909000321
000831c30a000321
000a06eb0b000345
000000000c000300
000000000d000300
00053aef0e000321
00084cdd0f000345
000a36c810000321
0000000011000300
0012dbf412000341
0000000013000300
0005c8fb14000321
0000000015000300
0000000016000300
0000000017000300
0012e0f418000321
000c7de619000321
000000001a000300
000548f81b000361
000c32e91c000321
000000001d000300
000000001e000300
00147cee1f000321
0000000020000300
00093def21000325
00036fb122000325
000761f023000341
000d75fc24000321
0000000025000300
00130af126000321
001143e127000321
0000000028000300
000d52ee29000321
000706ec2a000321
000b95e72b000341
000000002c000300
001335f22d000325
000000002e000300
000000002f000300
0000000030000300
000d21f031000321
0000000032000300
00135ef033000321
0000000034000300
000eaefa35000321
000ab6f536000321
0000000037000300
0004e8e938000321
000e2bf939000321
0010dcf03a000321
000000003b000300
000000003c000300
000000003d000300
000c2bdb3e000321
00128efc3f000321
0000000040000300
000b3cea41000321
0000000042000300
0000000043000300
001283e144000321
000dfaf645000361
0000000046000300
0000000047000300
0008e7e448000321
000aa3e849000321
0004b9f74a000341
000000004b000300
000faee44c000321
000000004d000300
000ed9ef4e000321
000000004f000300
0000000050000300
00068ce351000321
0000000052000300
000749fa53000341
00129bcd54000321
000dd2f655000341
0004b8de56000321
001359ea57000341
000c02f858000321
000966e259000325
000696fa5a000341
001176ca5b000341
000827f25c000321
000000005d000300
001474f25e000321
000000005f000300
0000000060000300
0000000061000300
0000000062000300
0006f2bc63000321
000f32f164000321
000825f265000361
00116ae566000321
000f42fa67000361
000928c968000321
0000000069000300
000000006a000300
000000006b000300
000000006c000300
00087de56d000321
00041bfa6e000341
000000006f000300
0000000070000300
001592f171000321
000bb4d072000341
0000000073000300
0006e7e474000345
0006f6fb75000361
00135ebf76000321
000716f477000341
001173e878000325
0012c2fc79000321
000000007a000300
000927fc7b000361
000526f57c000321
000000007d000300
000c7af87e000325
000000007f000300
0003f3f780000341
000571f781000321
000f63f282000341
000995e983000321
0007d2f584000321
000e95da85000321
000babe786000321
00026aea87000361
0007b8e088000321
0009b7e289000341
000000008a000300
000c7dd48b000341
000000008c000300
000000008d000300
000000008e000300
0012e4f98f000361
000668f990000321
000e83f391000321
000c5ffa92000365
00089fd293000321
0000000094000300
0000000095000300
001301ce96000345
000871bf97000325
0000000098000300
0010b1ee99000341
001319fb9a000321
0012cbf99b000361
000000009c000300
0007d7ee9d000341
000c1cd89e000321
000000009f000300
00000000a0000300
0002dcdba1000321
000785f7a2000325
00000000a3000300
0009c9f8a4000361
00117fd4a5000361
001601e1a6000321
00000000a7000300
000757e7a8000321
00000000a9000300
000c6deeaa000321
00080dfaab000361
000703f0ac000321
0004a4fbad000321
00000000ae000300
000729f6af000321
000f99e1b0000321
000db8f1b1000321
0010e7d5b2000321
00062fe6b3000321
000d3bf5b4000321
00000000b5000300
0016bbf4b6000321
00000000b7000300
00111dfab8000321
00000000b9000300
000efff7ba000321
00000000bb000300
00000000bc000300
0012bdd8bd000321
000ddeb8be000321
000256f4bf000341
0009cde2c0000325
000ff2d2c1000321
00148ce5c2000325
000000ccc3000349
00000000c4000300
00000000c5000300
000fa3f6c6000361
00000000c7000300
000e16edc8000321
000d59f4c9000321
0003f2f8ca000361
00000000cb000300
000ef1edcc000321
00000000cd000300
00000000ce000300
000e74e4cf000321
000eb3f1d0000321
000610ecd1000321
00076be9d2000321
00066be5d3000341
001646fad4000321
00132af1d5000321
000ac7e2d6000321
001067f5d7000341
0014cdfcd8000321
0006e3f7d9000341
000721f6da000341
000cb6f7db000361
00000000dc000300
00000000dd000300
000404d9de000321
00000000df000300
00000000e0000300
0006a2e0e1000361
000c99ede2000321
000c13f3e3000341
00000000e4000300
000c98cde5000325
00053bf2e6000361
0007a6fae7000321
000dd5f8e8000321
00135bf0e9000321
0008edfcea000321
0006a6e2eb000321
000a38e7ec000321
00000000ed000300
0012e0f3ee000321
00000000ef000300
000c6ad1f0000325
00000000f1000300
000987eef2000361
0008f1f3f3000321
00000000f4000300
000c2afaf5000361
00000000f6000300
0005d5f9f7000361
00000000f8000300
00000000f9000300
0014bde3fa000321
000dfddcfb000321
000fa5e8fc000325
000ef6e8fd000321
0007c9e8fe000321
000b30e8ff000321

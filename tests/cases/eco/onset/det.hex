0000000000000000
000a69ff01000041
0015e4b402000041
0000000003000000
0000000004000000
0000000005000000
0000000006000000
001078ff07000041
0010c3b408000045
0000000009000000
000000000a000000
000000000b000000
000000000c000000
000a0dff0d000041
001e89b40e000021
000000000f000000
0000000010000000
0000000011000000
0000000012000000
000d8eff13000041
001853b414000045
0000000015000000
0000000016000000
0000000017000000
0000000018000000
001b1cff19000041
000accb41a000041
000000001b000000
000000001c000000
000000001d000000
000000001e000000
001697ff1f000021
000d38b420000041
0000000021000000
0000000022000000
0000000023000000
0000000024000000
0017ccff25000021
0014edb426000045
0000000027000000
0000000028000000
0000000029000000
000000002a000000
000c11ff2b000041
001cb9b42c000021
000000002d000000
000000002e000000
000000002f000000
0000000030000000
0006f3ff31000041
000d30b432000045
0000000033000000
0000000034000000
0000000035000000
0000000036000000
000432ff37000041
0015fbb438000045
0000000039000000
000000003a000000
000000003b000000
000000003c000000
001259ff3d000041
0017eeb43e000045
000000003f000000
0000000040000000
0000000041000000
0000000042000000
0011cdff43000041
0015f0b444000045
0000000045000000
0000000046000000
0000000047000000
0000000048000000
000faaff49000041
0013a5b44a000025
000000004b000000
000000004c000000
000000004d000000
000000004e000000
001568ff4f000041
00184bb450000045
0000000051000000
0000000052000000
0000000053000000
0000000054000000
000f99ff55000041
001125b456000041
0000000057000000
0000000058000000
0000000059000000
000000005a000000
00165aff5b000021
001723b45c000045
000000005d000000
000000005e000000
000000005f000000
0000000060000000
001df0ff61000021
001130b462000041
0000000063000000
0000000064000000
0000000065000000
0000000066000000
0003b3ff67000041
00200eb468000021
0000000069000000
000000006a000000
000000006b000000
000000006c000000
00040bff6d000041
00134cb46e000041
000000006f000000
0000000070000000
0000000071000000
0000000072000000
0004f4ff73000041
001427b474000041
0000000075000000
0000000076000000
0000000077000000
0000000078000000
00147fff79000041
0017a5b47a000041
000000007b000000
000000007c000000
000000007d000000
000000007e000000
001374ff7f000041
001cbdb480000041
0000000081000000
0000000082000000
0000000083000000
0000000084000000
001174ff85000041
001fe7b486000021
0000000087000000
0000000088000000
0000000089000000
000000008a000000
0016c0ff8b000041
000fe0b48c000045
000000008d000000
000000008e000000
000000008f000000
0000000090000000
001d0dff91000041
000f32b492000041
0000000093000000
0000000094000000
0000000095000000
0000000096000000
0018c0ff97000021
0017a8b498000041
0000000099000000
000000009a000000
000000009b000000
000000009c000000
001df1ff9d000021
0012fdb49e000041
000000009f000000
00000000a0000000
00000000a1000000
00000000a2000000
000459ffa3000041
0010c1b4a4000025
00000000a5000000
00000000a6000000
00000000a7000000
00000000a8000000
0007cfffa9000041
0012f3b4aa000041
00000000ab000000
00000000ac000000
00000000ad000000
00000000ae000000
000f1affaf000041
001903b4b0000045
00000000b1000000
00000000b2000000
00000000b3000000
00000000b4000000
000797ffb5000041
00130cb4b6000041
00000000b7000000
00000000b8000000
00000000b9000000
00000000ba000000
00099bffbb000041
001157b4bc000041
00000000bd000000
00000000be000000
00000000bf000000
00000000c0000000
000ceeffc1000041
0017b3b4c2000025
00000000c3000000
00000000c4000000
00000000c5000000
00000000c6000000
00145cffc7000041
0017a0b4c8000045
00000000c9000000
00000000ca000000
00000000cb000000
00000000cc000000
00116cffcd000041
00175fb4ce000045
00000000cf000000
00000000d0000000
00000000d1000000
00000000d2000000
00161affd3000021
0019a1b4d4000041
00000000d5000000
00000000d6000000
00000000d7000000
00000000d8000000
001713ffd9000021
001e0cb4da000041
00000000db000000
00000000dc000000
00000000dd000000
00000000de000000
0000a3ffdf000041
00198cb4e0000021
00000000e1000000
00000000e2000000
00000000e3000000
00000000e4000000
0003b2ffe5000041
0017d8b4e6000045
00000000e7000000
00000000e8000000
00000000e9000000
00000000ea000000
00129dffeb000041
000acbb4ec000041
00000000ed000000
00000000ee000000
00000000ef000000
00000000f0000000
000b35fff1000041
001af6b4f2000041
00000000f3000000
00000000f4000000
00000000f5000000
00000000f6000000
0013d3fff7000041
001351b4f8000045
00000000f9000000
00000000fa000000
00000000fb000000
00000000fc000000
000d43fffd000041
001666b4fe000021
00000000ff000000
0000000000000100
000f69ff01000141
001ae4b402000121
0000000003000100
0000000004000100
0000000005000100
0000000006000100
001578ff07000141
000bc3b408000145
0000000009000100
000000000a000100
000000000b000100
000000000c000100
000f0dff0d000141
001989b40e000141
000000000f000100
0000000010000100
0000000011000100
0000000012000100
00128eff13000121
001d53b414000145
0000000015000100
0000000016000100
0000000017000100
0000000018000100
000c1cff19000141
000fccb41a000121
000000001b000100
000000001c000100
000000001d000100
000000001e000100
000797ff1f000141
001238b420000121
0000000021000100
0000000022000100
0000000023000100
0000000024000100
0008ccff25000141
000fedb426000145
0000000027000100
0000000028000100
0000000029000100
000000002a000100
001111ff2b000141
0017b9b42c000141
000000002d000100
000000002e000100
000000002f000100
0000000030000100
000bf3ff31000141
001230b432000145
0000000033000100
0000000034000100
0000000035000100
0000000036000100
000932ff37000141
001afbb438000125
0000000039000100
000000003a000100
000000003b000100
000000003c000100
001759ff3d000141
001ceeb43e000125
000000003f000100
0000000040000100
0000000041000100
0000000042000100
0016cdff43000141
0010f0b444000145
0000000045000100
0000000046000100
0000000047000100
0000000048000100
0014aaff49000141
000ea5b44a000145
000000004b000100
000000004c000100
000000004d000100
000000004e000100
001a68ff4f000121
001d4bb450000145
0000000051000100
0000000052000100
0000000053000100
0000000054000100
000099ff55000141
001625b456000121
0000000057000100
0000000058000100
0000000059000100
000000005a000100
00075aff5b000141
001c23b45c000125
000000005d000100
000000005e000100
000000005f000100
0000000060000100
000ef0ff61000141
000c30b462000141
0000000063000100
0000000064000100
0000000065000100
0000000066000100
0008b3ff67000141
001b0eb468000141
0000000069000100
000000006a000100
000000006b000100
000000006c000100
00090bff6d000141
00184cb46e000141
000000006f000100
0000000070000100
0000000071000100
0000000072000100
0009f4ff73000141
001927b474000121
0000000075000100
0000000076000100
0000000077000100
0000000078000100
00197fff79000141
001ca5b47a000121
000000007b000100
000000007c000100
000000007d000100
000000007e000100
001874ff7f000141
0017bdb480000141
0000000081000100
0000000082000100
0000000083000100
0000000084000100
001674ff85000141
001ae7b486000141
0000000087000100
0000000088000100
0000000089000100
000000008a000100
001bc0ff8b000121
0014e0b48c000145
000000008d000100
000000008e000100
000000008f000100
0000000090000100
000e0dff91000141
001432b492000121
0000000093000100
0000000094000100
0000000095000100
0000000096000100
0009c0ff97000141
001ca8b498000121
0000000099000100
000000009a000100
000000009b000100
000000009c000100
000ef1ff9d000141
000dfdb49e000141
000000009f000100
00000000a0000100
00000000a1000100
00000000a2000100
000959ffa3000141
000bc1b4a4000145
00000000a5000100
00000000a6000100
00000000a7000100
00000000a8000100
000ccfffa9000141
0017f3b4aa000141
00000000ab000100
00000000ac000100
00000000ad000100
00000000ae000100
00141affaf000141
001e03b4b0000125
00000000b1000100
00000000b2000100
00000000b3000100
00000000b4000100
000c97ffb5000141
00180cb4b6000121
00000000b7000100
00000000b8000100
00000000b9000100
00000000ba000100
000e9bffbb000141
000c57b4bc000141
00000000bd000100
00000000be000100
00000000bf000100
00000000c0000100
0011eeffc1000141
0012b3b4c2000145
00000000c3000100
00000000c4000100
00000000c5000100
00000000c6000100
00195cffc7000121
001ca0b4c8000145
00000000c9000100
00000000ca000100
00000000cb000100
00000000cc000100
00026cffcd000141
001c5fb4ce000125
00000000cf000100
00000000d0000100
00000000d1000100
00000000d2000100
00071affd3000141
001ea1b4d4000121
00000000d5000100
00000000d6000100
00000000d7000100
00000000d8000100
000813ffd9000141
00190cb4da000141
00000000db000100
00000000dc000100
00000000dd000100
00000000de000100
0005a3ffdf000141
00148cb4e0000141
00000000e1000100
00000000e2000100
00000000e3000100
00000000e4000100
0008b2ffe5000141
001cd8b4e6000145
00000000e7000100
00000000e8000100
00000000e9000100
00000000ea000100
00179dffeb000141
000fcbb4ec000121
00000000ed000100
00000000ee000100
00000000ef000100
00000000f0000100
001035fff1000141
001ff6b4f2000121
00000000f3000100
00000000f4000100
00000000f5000100
00000000f6000100
0018d3fff7000141
000e51b4f8000145
00000000f9000100
00000000fa000100
00000000fb000100
00000000fc000100
001243fffd000141
001166b4fe000141
00000000ff000100

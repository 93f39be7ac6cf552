0000000000000000
0000000001000000
0000000002000000
001189ff03000061
000c4eff04000061
000ca5ff05000061
0000000006000000
0000000007000000
0000000008000000
0000000009000000
000000000a000000
000b72ff0b000061
000f88ff0c000061
000db7ff0d000061
000000000e000000
000000000f000000
0000000010000000
0000000011000000
0000000012000000
000dd0ff13000061
000d6bff14000061
0015ffff15000041
0000000016000000
0000000017000000
0000000018000000
0000000019000000
000000001a000000
000e83ff1b000061
000d17ff1c000061
001068ff1d000041
000000001e000000
000000001f000000
0000000020000000
0000000021000000
0000000022000000
000ff9ff23000061
000ad6ff24000061
000adeff25000061
0000000026000000
0000000027000000
0000000028000000
0000000029000000
000000002a000000
000dfeff2b000061
0011d3ff2c000061
00092aff2d000041
000000002e000000
000000002f000000
0000000030000000
0000000031000000
0000000032000000
000e77ff33000061
000cd0ff34000061
000de1ff35000041
0000000036000000
0000000037000000
0000000038000000
0000000039000000
000000003a000000
000df2ff3b000061
000e0bff3c000061
0009c3ff3d000061
000000003e000000
000000003f000000
0000000040000000
0000000041000000
0000000042000000
000fd5ff43000061
000d05ff44000061
000995ff45000061
0000000046000000
0000000047000000
0000000048000000
0000000049000000
000000004a000000
000ee5ff4b000061
0010bfff4c000061
001001ff4d000041
000000004e000000
000000004f000000
0000000050000000
0000000051000000
0000000052000000
000cd9ff53000061
000ebbff54000061
000dc4ff55000061
0000000056000000
0000000057000000
0000000058000000
0000000059000000
000000005a000000
000e7cff5b000061
000c3bff5c000061
0009a7ff5d000061
000000005e000000
000000005f000000
0000000060000000
0000000061000000
0000000062000000
000fa0ff63000061
000e70ff64000061
001188ff65000061
0000000066000000
0000000067000000
0000000068000000
0000000069000000
000000006a000000
000ea7ff6b000061
000b55ff6c000061
000edbff6d000061
000000006e000000
000000006f000000
0000000070000000
0000000071000000
0000000072000000
000feaff73000061
000dfdff74000061
000c29ff75000041
0000000076000000
0000000077000000
0000000078000000
0000000079000000
000000007a000000
000dbeff7b000061
000cbcff7c000061
000d8aff7d000061
000000007e000000
000000007f000000
0000000080000000
0000000081000000
0000000082000000
00121bff83000061
000f75ff84000061
0010d5ff85000061
0000000086000000
0000000087000000
0000000088000000
0000000089000000
000000008a000000
001015ff8b000061
000c4bff8c000061
000000008d000000
000000008e000000
000000008f000000
0000000090000000
0000000091000000
0000000092000000
000cd6ff93000061
000e19ff94000061
0009b9ff95000061
0000000096000000
0000000097000000
0000000098000000
0000000099000000
000000009a000000
00124fff9b000061
000bb3ff9c000061
0010faff9d000061
000000009e000000
000000009f000000
00000000a0000000
00000000a1000000
00000000a2000000
000f20ffa3000061
000de4ffa4000061
00128bffa5000041
00000000a6000000
00000000a7000000
00000000a8000000
00000000a9000000
00000000aa000000
001040ffab000061
000d0affac000061
000d90ffad000041
00000000ae000000
00000000af000000
00000000b0000000
00000000b1000000
00000000b2000000
000d28ffb3000061
000e5dffb4000061
000d9fffb5000061
00000000b6000000
00000000b7000000
00000000b8000000
00000000b9000000
00000000ba000000
000d11ffbb000061
000e11ffbc000061
000840ffbd000061
00000000be000000
00000000bf000000
00000000c0000000
00000000c1000000
00000000c2000000
000d8dffc3000061
000f41ffc4000061
001102ffc5000061
00000000c6000000
00000000c7000000
00000000c8000000
00000000c9000000
00000000ca000000
000ebfffcb000061
000ed3ffcc000061
000f05ffcd000061
00000000ce000000
00000000cf000000
00000000d0000000
00000000d1000000
00000000d2000000
000f14ffd3000061
000e57ffd4000061
000e18ffd5000041
00000000d6000000
00000000d7000000
00000000d8000000
00000000d9000000
00000000da000000
000e36ffdb000061
000e2fffdc000061
00000000dd000000
00000000de000000
00000000df000000
00000000e0000000
00000000e1000000
00000000e2000000
00114effe3000061
000becffe4000061
00081affe5000061
00000000e6000000
00000000e7000000
00000000e8000000
00000000e9000000
00000000ea000000
000cd8ffeb000061
000dcdffec000061
000ec1ffed000061
00000000ee000000
00000000ef000000
00000000f0000000
00000000f1000000
00000000f2000000
000f1afff3000061
0011d6fff4000061
0007c9fff5000061
00000000f6000000
00000000f7000000
00000000f8000000
00000000f9000000
00000000fa000000
000f68fffb000061
000c86fffc000061
000d52fffd000061
00000000fe000000
00000000ff000000

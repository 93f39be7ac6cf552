00001800
00000100
000000c0
00000000

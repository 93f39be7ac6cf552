00000100
00010000
00000000
00000100

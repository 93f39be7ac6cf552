00002000
00000100
00000100
00000000

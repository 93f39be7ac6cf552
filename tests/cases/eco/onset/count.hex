00004000
00000200
00000200
00000000

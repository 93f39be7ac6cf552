00004000
00000400
00000000
00000000

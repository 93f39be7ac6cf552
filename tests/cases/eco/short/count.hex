00004000
00000400
00000200
00000000

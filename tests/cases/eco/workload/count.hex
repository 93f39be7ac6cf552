00008000
00000200
00000400
00000000

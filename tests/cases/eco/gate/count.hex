00005400
00000200
000002a0
00000000

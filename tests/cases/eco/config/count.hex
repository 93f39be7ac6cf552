00006800
00000200
00000340
00000000

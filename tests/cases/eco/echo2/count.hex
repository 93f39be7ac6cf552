00003800
00000200
000001c0
00000000

00006000
00000600
00000000
00000000

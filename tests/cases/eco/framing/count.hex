00004a1f
00000500
00000240
00000004

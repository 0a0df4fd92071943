0000002d
00000606
00000126
00000024
00000000

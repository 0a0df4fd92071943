0000002a
00000606
00000126
00000024
00000000

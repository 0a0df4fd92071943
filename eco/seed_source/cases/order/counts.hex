00000033
00000606
00000126
00000024
00000000

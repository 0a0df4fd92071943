00000153
00003030
00000930
00000120
00000000

00000134
00002a2b
0000080b
000000a8
00000027

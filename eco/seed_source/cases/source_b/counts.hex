0000000e
00000202
00000062
0000000c
00000000

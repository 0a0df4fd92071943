00000078
00000c0c
0000024c
00000048
00000000

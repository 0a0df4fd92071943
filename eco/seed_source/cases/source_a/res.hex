00000000000009001
018000344ffeb0025
0190000caffeb0025
01a0000f4ffeb0025
01b0000ccffeb0025
11c0000d2ffeb0025
00000000000009101
0000000080010ffea
0010000080010ffea
0020000080010ffea
0030000080010ffea
1040000080010ffea
00000000000009201
010000008001b001d
011000008001b001d
012000008001b001d
013000008001b001d
114000008001b001d
00000000000009301
018000860003b0079
019000122003b0079
01a000104003b0079
01b000220003b0079
11c000432003b0079
00000000000009401
01800129a0017fff3
0190000080017fff3
0020000080008fffe
01300000800230009
10c0000080016fff4
00000000000009501
010004a880007ffe1
0110010e20005ffe1
01200172e0008ffe1
013000dc4000bffe7
1140013ea0007ffe5
00000000000009601
0080007a4ffe0ffec
0090002c8ffe0ffec
00a0001a4ffe0ffec
00b0001c6ffdeffee
10c00019cffe0ffec
00000000000009701
00000060c000e0018
0010001ca000e001a
0020001be000e0018
003000148000e0018
10400014e000e001a

00000000000306001
0fc00f000fe00f800
0f800e000fe00f800
0f801e002fe01f801
0f808e007fe02f800
0f802e000fe00f802
1f800e00cfe00f800
00000000000036101
003ff0fff01ff07ff
007ff1fff01ff07ff
007f81fff01fe07ff
007ff1ff401ff07fe
007ff1fff01ff07ff
107ee1fea01fd07fd
00000000000156201
003fff00001f9f808
007ffe00001fff800
007d0e02a01fcf801
007ffe0c001fff812
0076ce00001f4f800
107e4e02001f9f808
00000000300000002
00505050505050505
100fefeff01fffe00
00000000000206301
0ff79fef7ffbaff74
0fefcfdfdffbeff79
0ff06fe0cffc1ff81
0ff01fdf8ffbaff7e
0fefafe07ffc0ff80
1fefffe00ffc4ff74
00000000000116401
0008301090046008c
00102020300420087
000fa01f4003f007f
000ff020800460082
0010601f900400080
100fe01ff003c008c
00000000300000002
00303030303030303
107fff8001fffe000
00000000000326501
0ff740104ffce0064
0fef201d6ffb0007d
0ff3801e0ffce0079
0ff380140ffce004f
0ff880190ffe30064
1fee80190ffb90064
00000000000046601
00082ff880028ffe2
000eeff390028ffe2
000eeff390029ffe3
000eeff390027ffe1
000eeff390029ffe2
100eeff390028ffe1
00000000300000002
00000000000000100
107fff8001fffe000
00000000000006701
00003000500020002
00000000000030002
00000000000020003
00000000000010001
00000000000020002
10000000000040004
00000000000306801
00003000500020002
00000000000030002
00000000000020003
00000000000010001
00000000000020002
10000000000040004
00000000000016901
00003000500020002
0ffa6006e00030002
0ffa6006e00020003
0ffa6006e00010001
0ffa6006e00020002
1ffa6006e00040004
00000000000016a01
00003000500020002
00009000b00030002
00009000b00020003
00009000b00010001
00009000b00020002
10009000b00040004
00000000000006b01
0fffe000100000000
00000000000030002
00000000000020003
00000000000010001
00000000000020002
10000000000040004
00000000000206c01
00001000600000000
00000000000010001
00000000000010001
00000000000010001
00000000000010001
10000000000010001
00000000000106d01
00000000200000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
10000000000000000
00000000200000002
00000000000000100
107fff8001fffe000
00000000000006e01
00003000500020002
00000000000030002
00000000000020003
00000000000010001
00000000000020002
10000000000040004
00000000100000002
00000000000000100
107fff8001fffe000
00000000000016f01
00003000500020002
00009000b00030002
00009000b00020003
00009000b00010001
00009000b00020002
10009000b00040004

0000000000012b001
0003b00540020002c
0007700aa001d002a
0007b00a3001d002a
0007b00aa001d002a
0007600ad001d002a
1007b00a1001c002a
0000000000005b101
00033ffc10016ffe1
00060ff860019ffe1
00061ff84001affe1
00062ff7e0019ffe1
00060ff7d0019ffe1
10068ff860018ffe2
0000000000004b201
00038005a001c002a
0007300b4001c002d
0007500b0001c002d
0006c00b7001c002d
0007200b1001c002d
1006c00b7001c002d
0000000000007b301
0ffc6ffb5ffe6ffd9
0ff92ff67ffe3ffdb
0ff93ff68ffe2ffdb
0ff8cff69ffe3ffdb
0ff93ff67ffe3ffda
1ff8fff66ffe3ffdb
0000000000007b401
0003cffc1001dffe3
00079ff83001effe1
00078ff88001fffe2
0007aff84001effe1
00077ff85001effe0
10079ff80001effe1
0000000000023b501
0ffd30057ffeb002c
0ffa200afffea002c
0ffa400b3ffea002b
0ffaa00aaffea002c
0ffa300a8ffea002b
1ffad00b1ffe9002c

00000000300000002
00404040404040404
107fff8001fffe000
00000000000329001
0fff50012fffb0009
0ffeb0025ffff000d
0ffeb0025ffff000d
0ffeb0025ffff000d
0ffeb0025ffff000d
1ffeb0025ffff000d
00000000000039101
00000ffec0004fffb
00010ffea0004fffa
00010ffea0004fffa
00010ffea0004fffa
00010ffea0004fffa
10010ffea0004fffa
00000000000249201
00016000500080006
0001b001d00070007
0001b001d00070007
0001b001d00070007
0001b001d00070007
1001b001d00070007
00000000000019f01
00000000000000000
00000000000000000
10000000000000000
00000000000159301
0006400c8fffb000a
0003b0079001e003c
0003b007900280046
0003b00790019002d
0003b00790010001f
1003b0079005a005a
00000000000239401
0000bfff90006fffd
00017fff300000000
00017fff30004fff7
00008fffe0002ffff
00023000900090002
10016fff40003fff9
00000000200000002
00404040404040404
107fff8001fffe000
00000000000169501
0000dffea0007fff5
0001bffd50002fff9
0001bffd50002fff9
0001bffd50002fff9
0001bffd50002fff9
1001bffd50002fff9
00000000100000002
00404040404040404
107fff8001fffe000
00000000000279601
0ffeffff6fff8fffb
0ffdfffedfffdffff
0ffdfffedfffdffff
0ffdfffedfffdffff
0ffdfffedfffdffff
1ffdfffedfffdffff
00000000000000002
00404040404040404
107fff8001fffe000
00000000000319701
00007000c00040006
0000e001900030006
0000e001900030006
0000e001900030006
0000e001900030006
1000e001900030006

00000000000007001
008000504ffa60096
009000178ffa60096
00a000176ffa60096
00b00013effa60096
10c000150ffa60096
00000000000007101
0180005260065ff73
01900014c0065ff73
01a0001640065ff73
01b00015e0065ff73
11c0001900065ff73
00000000000007201
0080034ce0022003a
009000c3000220038
00a00092a00260038
00b0015360022003a
10c000c200022003a
00000000000007301
0080036fcffdaffc6
00900155affdaffc6
00a0007fcffdaffc8
00b00100effdeffca
10c000a30ffdeffc8
00000000000007401
010000564008300ab
011000240008300ad
0120002c6008500ab
01300014e008300ab
114000150008300ab
00000000000007501
0100004de0017ffc9
0110001320017ffc9
0120002800019ffc9
0130002aa0017ffc7
1140001340017ffc9

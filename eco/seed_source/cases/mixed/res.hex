0000000000000fd01
018000660ffee000f
009000134ffee000e
01a00013effed000f
01b000140ffef000f
11c000170ffee000f
00000000000006201
0180014cc0019ffc7
0190004140018ffc7
01200034c0011ffc1
0130005fc001dffbb
1140003f6001bffca
0000000000000cd01
010000c98fffdfff0
0110001e4fffbfff4
01200020afffdffeb
01300027cfffcffef
11c0001c80000ffef
0000000000000a701
018001116fffb0003
011000162fff80007
01a000176fffb0003
01b00011afffb0000
11c000456ffff0001
0000000000000f301
00800071cffc0001a
019000136ffbf001a
01a00011effc10019
01b00013effc1001a
10c000116ffc0001a
00000000000004101
0100019160022ffd9
011000c540023ffd8
012000b1c0028ffd9
00b000e02001cffd2
114000b16001fffdb
0000000000000d901
010002e080023ffe3
001000590002affde
012000ad60025ffe8
0130003b2001fffe3
11c0005b80028ffe1
0000000000000ee01
018000698fffa0001
01900011afffa0001
01a00031cfffa0001
01b000144fffa0001
11c000136fffa0001
00000000000001201
0100008f60002000f
01100013a0002000f
0120001520002000b
0130001180002000f
1140001d2ffff0010
00000000000007f01
0180014b2001bfff3
0110007720015fff7
01a0004aa001cfff1
01b000640001bfff6
114000580001dfff2
00000000000008201
008000b0a002c0018
019000176002b001b
01a000176002d0017
01b00017c002a0019
11c000160002b0017
0000000000000e401
018000942003c000b
0190001f2003a000b
01a00019c003b000d
00b0001c2003c000a
10c000166003c000c
0000000000000f101
018000a6e0000fffd
01900019e0001fffe
01a0001fe0001fffd
0130001d0fffd0001
11c0001cafffefffd
0000000000000fc01
01800142400090003
0110003ec00090001
0120003fe00010006
01b0003e200040009
1140003b0000b0002
00000000000008a01
018000d0e00010010
0110007fc00010011
01a0003a600010011
01b0002880000000f
11c00044000010010
00000000000001701
018001e2a00000013
0010002c6fffe0010
012000d40fff90017
01b0002baffff0016
1140006ec00040011

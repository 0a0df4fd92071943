00000000000001001
018000500000bffe3
01900012c000bffe3
01a00014a000bffe3
01b00016a000bffe3
11c00017a000bffe3
00000000000001101
018000508ffe5fffc
019000156ffe5fffc
01a00015effe5fffc
01b00016effe5fffc
11c00014cffe5fffc
00000000000001201
0180004a4ffef0026
01900014cffef0026
01a00013affef0026
01b00011affef0026
11c000158ffef0026
00000000000001301
01800053cffff0012
019000150ffff0012
01a000196ffff0012
01b000180ffff0012
11c000148ffff0012
00000000000001501
0080004a60018001a
0090001360018001a
00a00014c0018001a
00b00015e0018001a
10c00011a0018001a
00000000000001701
01800050cfff3001b
01900016afff3001b
01a00015afff3001b
01b000168fff3001b
11c00014cfff3001b
00000000000001901
0080004d4000affdc
009000148000affdc
00a00013c000affdc
00b000170000affdc
10c000122000affdc
00000000000001b01
0180004c4000fffe6
01900011e000fffe6
01a00014c000fffe6
01b000152000fffe6
11c00016e000fffe6
00000000000001d01
0180004c40014000f
0190001560014000f
01a0001440014000f
01b0001380014000f
11c0001580014000f
00000000000001f01
01800050afff8000b
019000176fff8000b
01a00015afff8000b
01b000174fff8000b
11c000138fff8000b
00000000000002101
018000512ffe7fff6
019000162ffe7fff6
01a000168ffe7fff5
01b000164ffe7fff6
11c00012effe7fff6
00000000000002201
0180004ce0000ffe7
0190001500000ffe7
01a00015e0000ffe7
01b00015a0000ffe7
11c00013e0000ffe7
00000000000002401
01800056afffb0015
019000138fffb0015
01a00017afffb0015
01b000180fffb0015
11c00018cfffb0015
00000000000002601
018000514ffe8ffe7
019000160ffe8ffe7
01a00013effe8ffe7
01b000150ffe8ffe7
11c000174ffe8ffe7
00000000000002701
0080004da000affda
009000138000affda
00a00015a000affda
00b000166000affda
10c00013c000affda
00000000000002801
0100004a0ffdbfff3
011000162ffdbfff3
01a00012affdbfff3
013000132ffdbfff3
11c000148ffdbfff3
00000000000002901
01800052e0011001e
0190001900011001e
01a0001560011001e
01b00017a0011001e
11c00013a0011001e
00000000000002a01
01800050cffee000d
019000142ffee000d
01a00018effee000d
01b00012cffee000d
11c00015effee000d
00000000000002c01
01800053efff8fffb
019000164fff8fffb
01a00017cfff8fffb
01b000170fff8fffb
11c000154fff8fffb
00000000000002d01
0180004c2ffe6ffe5
01900014cffe6ffe5
01a000150ffe6ffe5
01b00015effe6ffe5
11c000158ffe6ffe5
00000000000002e01
0180004ee001fffd8
019000132001fffd8
01a00013c001fffd8
01b00016a001fffd8
11c000182001fffd8
00000000000002f01
0180004c4ffe2fff1
01900013effe2fff1
01a000122ffe2fff1
01b000160ffe2fff1
11c000140ffe2fff1
00000000000003101
0180004f6ffef001c
019000142ffef001c
01a000158ffef001c
01300016effef001c
11c000172ffef001c
00000000000003301
0180004daffdb0021
019000150ffdb0021
01a000152ffdb0021
01b000154ffdb0021
11c000150ffdb0021
00000000000003401
0180004c00016fff9
01900012e0016fff9
01a0001440016fff9
01b00015e0016fff9
11c00014a0016fff9
00000000000003501
0180004f8ffd9ffe9
01900015affd9ffe9
01a000160ffd9ffe9
01b000176ffd9ffe9
11c00012effd9ffe9
00000000000003601
0080011260002ffdc
0110005820006ffdd
0120004ae0003ffda
01b0004600003ffdc
10c0001bc0002ffdc
00000000000003701
0180004e2fff10022
019000146fff10022
01a000162fff10022
01b000162fff10022
11c000144fff10022

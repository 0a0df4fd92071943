00000000000004001
0080005ecffe6ffcc
009000288ffe6ffcc
00a00024cffe6ffcc
00b00024effe6ffcc
10c00028affe6ffcc
00000000000004101
01000320e000d0005
0010013d6000c000a
012001bde000f000b
013001f5c00090007
114001d68000f000b
00000000000004201
008003946fff8fff0
0090018e4fffcfff2
00a001bc8fffafff4
00b001caefffcfff0
104002074fffefff6
00000000000004301
000002640fffefff2
0010007aafffefff2
0020009f8fffefff2
0030009bcfffeffee
104000ae6fffefff0
00000000000004401
0180004c4ffe0ffd1
019000140ffe0ffd1
01a0000fcffe0ffd1
01b00013cffe0ffd1
11c00014cffe0ffd1
00000000000004501
0100023d8ffc3ffc7
01100104affc3ffc7
012000c0effc3ffc7
013000c16ffc3ffc7
1140009eaffc3ffc7
00000000000004601
008005472fff0ffde
009002288fff0ffe0
00a002680fff0ffe2
00b00207efff4ffde
10c00190efff0ffe2
00000000000004701
00000448effc2ffd6
001001776ffc2ffd4
002000d1effc4ffd2
003001876ffc6ffd2
104001340ffc2ffd6
00000000000004801
0180009bafffb000c
019000536fffb000c
01a0006c0fffb000c
01b00058efffb000c
11c000636fffb000c
00000000000004901
010002fc20003000d
011000d200003000f
0120005b4ffff000f
0130011eafffd0009
114000a4efffd000b
00000000000004a01
0080020880016003c
0090005480018003c
00a0007640016003c
00b000b160016003c
10c0008b80016003c
00000000000004b01
000003e94ffc8ffc6
001000becffc6ffc2
002000d7affc6ffc4
003001546ffcaffc2
104000da8ffcaffc6

062b2bbd3c38dbe32
07f3f1f0f07030100
107fff8001fffe000
0000000000001fd01
0fff60008fffa0006
0ffee0012fffc0005
0ffec000cfffc0004
0ffee0011fffb0004
0ffef0011fffd0004
1ffee000dfffc0003
0b5f59aa9cb6562b1
0000cffe20005ffef
00021ffda0006fff1
0fff6ffba0006fff2
00025ffba0005fff0
00031ffdc0007ffee
10034ffa40007fff2
0000000000014cd01
00001fff6ffff0002
00002ffe70000fffc
0fff5fff2fffefffd
00000fff2fffffffa
00007ffecfffffffb
1fff9ffee0000fffc
030a5c689bbbaa7a1
0fffe0001fffeffff
0fffe0001ffff0002
0fff4fffcfffe0002
0ffeffffbffff0002
0fff4fffbffffffff
1fffc0008ffff0000
0000000000000f301
0ffe0000dffed0005
0ffc3001afff00006
0ffbd001cfff10008
0ffc30017fff10006
0ffbf001cfff00006
1ffbe0018ffef0008
024a94fc886e74101
0000fffea0007fff7
00030ffde0009fff6
00045ffc90008fff6
00028fff2000afff7
0003dfff60007fff4
10010ffc20008fff6
0000000000013d901
00013ffef0011fff9
00026ffe30008fff8
0002bffde000bfff8
00027ffe7000afffa
0001effe20008fff8
10029ffde000afff9
0625b60f64b79eee1
0fffd000100020008
0fffb0003fffd0000
0fffbfffffffe0000
0fffc0003fffe0000
0fff9fffffffe0000
1fffb0000ffff0001
00000000000001201
00003000500030002
0ffe5ffe200000003
00009fff000010004
00029ffee00010003
0fffc002d00010004
1ffd8002fffff0004
0ff3dc67bcce67f71
0000dfffa0008fffd
00003ffd00007fffd
0001b000b0005fffd
0001c00120007fffb
0002600120006fffc
10029ffe50007fffc
00000000000128201
00016000c00050002
00050000f000b0006
00027fff6000b0007
0003c000d000b0005
000380013000a0006
100270001000b0006
09c9ca368aeb4e441
0001d0006000cfffe
0003a000c000e0003
000380009000e0003
0003d000d000f0005
0003d0008000f0003
1003a000c000f0002
0000000000003f101
0fffffffffff8fffb
0001b001e00000000
0000c000500010000
00029ffe9ffff0000
000140012ffff0000
1ffe100140000ffff
042feb0c481e5fcd1
000030003000afffa
00025ffdf00030002
00029ffec00020001
0ffe5ffe800000002
0fff2ffed00000002
1fff9000d00030001
00000000000168a01
000010007fffe0005
00003001200000004
00003001200000004
0ffff001200000003
00000000e00000005
10000001100000004
0d5b42a8f64771701
00000000afffe0008
000000013ffff0004
0fffe001000000004
0fff80017ffff0006
0ffff0016ffff0007
10004000e00010005

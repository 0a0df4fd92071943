00000000300000002
04040100110401001
107fff8001fffe000
00000000000034001
0fff3ffe6fffafff4
0ffddffe0fff8fff3
0fffaffe1fffafff3
0fff7ffd5fff9fff3
0ffefffc4fff8fff3
1fffcffc3fff8fff4
00000000200000002
000010410ff100110
10010ff7e000eff4b
00000000000134101
0000a000a00020004
00020000400050005
0000c002900050005
00020001500060005
0001e002600040005
10024002500040005
00000000100000002
0ff000104401004ff
100a2fff70114ffef
00000000000274201
0fff8fff3fffcfff8
0ffeeffd4fffcfffa
00002ffe4fffcfff9
0ffdbfffbfffcfffa
0ffe4ffe4fffbfffa
1ffdfffdafffdfffa
00000000000000002
00000100140040404
10000fff4fff6ffea
00000000000304301
00005fff60004fff9
0fff9fffb0001fffb
0001affe20002fffa
0fff5ffd90002fffb
0fff5ffd50002fffb
1fff3fff60002fffb
00000000300000002
00401ff0004040101
107fff8001fffe000
00000000000044401
0fff0ffe9fff5fff5
0ffdbffcafff8fff4
0ffd6ffcbfff9fff4
0ffe5ffbafff9fff5
0ffdeffbefff8fff4
1ffd6ffd4fff7fff5
00000000200000002
0400140ff01000401
1ffc6ff33ffcaff05
00000000000174501
0ffe4ffe5ffeffff4
0ffc5ffc5fff2fff3
0ffdbffd0fff2fff3
0ffcbffbdfff2fff4
0ffd6ffc8fff2fff3
1ffdcffc9fff2fff3
00000000100000002
0ff10ff0001ff1004
1009bffef0101ffdd
00000000000254601
0fff5ffeafffdfff2
0ffd5ffc4fff9fff6
0ffdaffe7fffbfff5
0ffdfffcdfffafff5
0ffdaffdcfffafff5
1ffffffe2fffbfff5
00000000000000002
00000040040004001
1ffcaffbeffd7ffcb
00000000000334701
0ffeffff1fff5fff8
0fff6ffccfff7fffa
0ffd6fff2fff8fff9
0ffcaffdffff9fff9
0fff7ffccfff8fff9
1ffe7ffe6fff8fff9
00000000300000002
00440040001010010
107fff8001fffe000
00000000000064801
0fffd000600000002
0ffe7fffdfffe0003
0fff8fffbffff0003
0000d002000000004
0ffe30011ffff0004
100100016ffff0003
00000000200000002
00400041040101004
10005ff740010ff4f
00000000000104901
00005000c00060009
0000e001100030006
00014002f00030006
00015001f00030007
00022002100030007
1fff4000900030005
00000000100000002
00000101000011004
100c200150161003b
00000000000264a01
00008001a0005000d
0001800380005000e
0000100390004000c
0000200390004000c
0000500470004000d
10010003b0004000d
00000000000000002
000041040ff014000
1ffd1ffc5ffc9ffbd
00000000000304b01
0ffe4ffeeffeffff5
0ffdfffedfff2fff7
0ffc4ffe5fff1fff7
0ffccffcbfff2fff7
0ffbbffe8fff2fff8
1ffc4fff5fff2fff7

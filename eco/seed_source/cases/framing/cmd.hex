00000000300000002
00303030303030303
107fff8001fffe000
00000000000001001
00006fff20005fff7
00007ffe60003fff9
0000bffe50003fff8
0000dffde0003fff9
00008ffe90003fff9
10009ffe80004fff8
00000000000018001
00000000000000000
00000000000000000
10000000000000000
00000000000171101
0fff2fffefffc0001
0ffe3fff7fff8ffff
0ffdffffdfff9ffff
0ffe80001fff9fffe
0ffebfffdfff9ffff
1ffeafff6fff9fffe
00000000000028101
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
1123456789abcdef0
00000000000071201
0fff60013fffe0007
0ffed0029fffc000b
0fff50024fffc000a
0ffed0027fffc000a
0ffef0020fffc0009
1ffee0022fffc000b
00000000000008205
0ffffffffffffffff
00000000000000000
10000000000000007
00000000000041301
0ffff000800020008
00003001500010004
00001000e00000005
00004001000000004
00001000c00000005
1fffa000d00000005
00000000000251401
0fffb001100000007
0fff70027fffd0009
0fff80021fffe0009
0fff10022fffe0009
0fff80022fffe0009
1fff60022fffd0009
00000000000001501
0000c000d00070009
00019001f00050007
00018001400070007
00017001c00070007
0001e001e00050007
1001b001b00060007
00000000000321601
00008fffa0006fffe
00011fff60004fffd
0000bfffb0004fffd
00011fff80003fffd
00015fff60004fffd
10012fff30004fffc
00000000000041701
0fff9000efffe0008
0fff5001efffe0007
0ffee0016fffd0008
0fff40019fffd0007
0fff60018fffd0006
1fff70021fffd0007
00000000000311801
00007fffa0003fffb
0000dfff90003fffd
0000fffed0003fffd
0000cffee0003fffd
0000fffed0002fffd
10007fff00003fffd
00000000000051901
00005ffee0006fffa
00005ffe10003fff7
0000bffd70003fff7
00007ffdc0004fff7
00004ffda0002fff8
1000dffdd0003fff8
00000000000371a01
0fff3000bfffa0006
0ffed0017fffa0006
0ffe60019fffa0005
0ffe70015fffa0006
0ffec0016fffb0007
1ffea0018fff90005
00000000000111b01
00008fff30007fff8
00015ffe80004fffa
0000fffe10003fff9
0000dffe00004fff9
0000bffe40004fff9
10009ffe20004fff9
00000000000141c01
0ffecfff6fff5fffe
0ffd5ffeafff6fffc
0ffd9ffeafff6fffb
0ffddffeafff6fffb
0ffd8ffe9fff7fffb
1ffe0fff2fff6fffb
00000000000371d01
0000b000800060002
00012001400050004
00018001400050004
0001a001500050005
00010000f00050005
10012001200050004
00000000000011e01
0000f000700050002
0001e000800070003
00022000700080004
00022000900070003
00020000800080003
10023000a00090003
00000000000341f01
0fffb0006fffb0001
0fff20011fffe0003
0fff4000ffffe0003
0fffc0005ffff0002
0fffe0010fffe0003
1fff90010ffff0003
00000000000102001
0000dfff80006fffb
00016fff50006fffd
00014ffea0006fffc
00017fff30006fffc
0001affec0006fffc
1001cffef0007fffc
00000000000212101
0fff3fffcfffbffff
0ffe1fffafffafffd
0ffe9fff8fff9fffd
0ffe2fff4fffafffc
0ffe1fffcfffafffd
1ffe5fff6fffafffe
00000000000372201
00000fff3fffefff7
0ffffffe70001fffa
0fffaffe80000fffa
00002ffed0001fffa
0ffffffedfffffffa
1fffdffe30000fffa
00000000000302301
00009000c00070008
00009001c00050007
0000b001a00040006
00012001100040007
0000a001500040006
1000f001500040006
00000000000052401
0fffd000b00010007
0fff70013ffff0005
0fff90015ffff0005
0fff7001900000005
0ffff0015ffff0005
1fff8001affff0005
00000000000172501
00004000e00000009
00006001900020007
00008001b00020007
00006001e00010007
00002001800020008
10008002100020007
00000000000342601
0fff4fff3fffdfffc
0ffe2ffedfffafffa
0ffe7ffecfffafffb
0ffe9ffe9fffbfffa
0ffe7ffe5fffafffa
1ffe2ffedfffafffa
00000000000342701
00005ffed0001fff8
0000cffde0003fff7
0000affd90003fff6
0000fffd60003fff6
00005ffd50003fff7
1000dffd70003fff6
00000000000272801
0ffedfff8fff8fffb
0ffd7fff6fff7fffd
0ffd9ffeffff7fffd
0ffddfff6fff8fffc
0ffe1fff7fff7fffd
1ffdafff8fff7fffe
00000000000000002
1ffffffffffffffff
00000000000052901
00009000f00030009
00011002400040008
0000d001a00050008
00012001b00030007
0000d002100040008
10010001900050008
00000000000000002
0ffffffffffffffff
00028ffd80028ffd8
10000000000000000
00000000000032a01
0fff70008fffc0002
0fff3000efffb0002
0fff0000afffb0004
0ffe90011fffc0002
0ffee000dfffb0003
1fff0000ffffb0003
00000000000112b01
0fff8fff9fffbfffe
0fff7ffecfffefffb
0fff2fff0fffdfffc
0ffeeffecfffdfffb
0fff7ffeffffdfffc
1fff0fff0fffdfffb
00000000000012c01
0fffbfffefffd0001
0fff2fffffffefffe
0fff5fffafffdffff
0fffdfff7fffeffff
0fff4fffdfffeffff
1fff3fffffffeffff
00000000000272d01
0fff3fff2fff8fffa
0ffecffe5fffafff9
0ffe0ffe1fffafff9
0ffe1ffe9fff9fff8
0ffecffeafff9fff9
1ffe0ffe0fff9fff8
00000000000152e01
00010ffec0008fff6
0001affd50007fff6
00019ffd50008fff6
00022ffd40008fff5
00022ffd50008fff6
10019ffd20008fff6
10000000000008301
10000000000000002
10000000000008606
00000000000312f01
0fff1fff8fffbfffb
0ffe0fff7fff8fffc
0ffe3fff0fff8fffb
0ffe2fff1fff8fffd
0ffdcfff4fff8fffb
1ffe5ffedfff7fffc
00000000000173001
00010001000070009
00025001b00080008
00023002500080008
00022001e00080008
00021002100080008
1001b002500080007
00000000000273101
0fff6000efff90006
0fff2001cfffb0007
0fff2001dfffc0008
0fff50017fffc0006
0ffea0021fffc0007
1ffea0018fffd0007
00000000000023201
000150010000b0008
000220019000a0008
0002c001c000a0008
0002c001e000b0008
0002d001a000a0008
1002c001c000a0008
00000000000053301
0ffed0011fff70008
0ffe00022fff70008
0ffd50021fff60008
0ffdf0027fff70008
0ffde001cfff70008
1ffdf001ffff60009
00000000000123401
0000bfffc0003fffb
0001cfff50006fffe
00019fff70006fffe
00012fff90006fffe
00011fffd0005fffe
10013fffd0006fffe
00000000000373501
0ffedfff4fff5fffc
0ffd8ffe7fff5fffb
0ffd3ffebfff6fffa
0ffd9ffe4fff6fffa
0ffdeffeefff6fffa
1ffd7ffeafff6fffa
00000000000133601
00001ffeffffffffa
00001ffdd0000fff7
0fffcffe20001fff8
0fffdffe00001fff7
00005ffdd0001fff7
10005ffd60000fff7
00000000000273701
0fff80011fffa000c
0fff3001cfffc0009
0ffec0025fffc000a
0ffeb001efffc0009
0fff20027fffc0009
1ffef001cfffc0008

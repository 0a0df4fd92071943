00000000000000002
0302c2824201c1814
1003cffc40064ff9c
0000000000015a001
00013ffee000cfff3
00027ffdd0009fff6
0001fffd60009fff6
00029ffdb0009fff6
00024ffde0009fff7
10028ffd8000afff7
0000000000005a101
0fff8fff3fffcfffb
0ffedffedfffbfffa
0ffe8ffe2fffbfffa
0fff0ffe4fffcfffa
0ffefffe6fffbfffb
1ffedffe3fffbfff9
0000000000030a201
00000fffffffeffff
0fffcfff8ffffffff
00002fffbffffffff
00004fffdfffefffe
00004fffdffff0000
1ffff0000ffffffff
0000000000014a301
0fffcffedfffffff8
0fff8ffd4fffefff6
0fffdffe0fffefff6
0fffbffd5fffefff6
0fffcffd4fffefff6
1fff5ffd6fffefff6
0000000000025a401
0fff1fff8fff7fff9
0ffddffedfff7fffc
0ffe0fff3fff7fffc
0ffe0ffeefff8fffb
0ffe3fff7fff9fffc
1ffe3fff2fff7fffd
0000000000006a501
00007fff00001fff4
00012ffe20004fff6
0000dffe10004fff7
00012ffe00003fff7
00011ffe40004fff6
10011ffd80004fff7

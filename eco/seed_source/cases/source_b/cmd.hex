00000000000109801
00013fff1000afff9
00027ffe3000efffd
00027ffe3000efffd
00027ffe3000efffd
00027ffe3000efffd
10027ffe3000efffd
00000000000019901
0000a0014fff80003
0ffda000cfff70003
0ffda000cfff70003
0ffda000cfff70003
0ffda000cfff70003
1ffda000cfff70003

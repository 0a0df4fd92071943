00000000000009801
0180003600027ffe3
0190000d40027ffe3
01a0000ea0027ffe3
01b0000da0027ffe3
11c0000c80027ffe3
00000000000009901
000000000ffda000c
001000000ffda000c
002000000ffda000c
003000000ffda000c
104000000ffda000c

00000000300000002
00404040404040404
10078ff8800c8ff38
00000000000007001
0ffd3004bffe90026
0ffa40099ffe90026
0ffa40099ffe90027
0ffa40099ffea0026
0ffa40099ffe90025
1ffa40099ffe80026
00000000000117101
00033ffb90019ffdd
00063ff760019ffdd
00063ff760019ffde
00063ff76001affdd
00063ff760019ffdc
10063ff760018ffdd
00000000100000002
00909090909090909
10028ffd8003cffc4
00000000000227201
0001f00320008000d
0003c006700100019
0003c00670010001a
0003c006700110019
0003c006700100018
1003c0067000f0019
00000000000337301
0ffddffd1fff8fff3
0ffb8ffa6ffeeffe9
0ffb8ffa6ffeeffea
0ffb8ffa6ffefffe9
0ffb8ffa6ffeeffe8
1ffb8ffa6ffedffe9
00000000200000002
00000000000000000
107fff8001fffe000
00000000000047401
0004200560021002b
0008100ae0021002b
0008100ae0021002c
0008100ae0022002b
0008100ae0021002a
1008100ae0020002b
00000000000157501
0000cffe40006fff2
00015ffcc0006fff2
00015ffcc0006fff3
00015ffcc0007fff2
00015ffcc0006fff1
10015ffcc0005fff2

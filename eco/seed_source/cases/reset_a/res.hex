0000000000000a001
0000008220026ffda
0010003800026ffda
0020003280026ffda
0030003900024ffda
10400031e0026ffda
0000000000000a101
0000007deffeeffe6
0010003f8ffeeffe6
0020002feffeeffe6
00300044cffeeffea
1040002b8ffeeffe6
0000000000000a201
000000594fffefffe
001000246fffefffe
00200059efffafffa
0030001eafffefffe
1040001aefffefffe
0000000000000a301
0000005fcfff8ffda
00100032efff8ffda
0020002e0fff8ffda
00300031efff8ffda
104000300fff8ffda
0000000000000a401
000001dd4ffdefff2
001000cdcffdefff2
00200059affe2ffee
00300030cffe2fff2
10400054effdefff2
0000000000000a501
00000159e0010ffda
0010002ea000effde
0020003b8000effde
0030008d40010ffda
1040003b80010ffde

00000000000006001
018000580f801e002
01900014af801e001
01a000120f801e002
00b000126f802e002
11c000118f801e002
00000000000006101
00800066807fe1ffe
00900012e07fe1ffe
01a00015207ff1ffd
01b00014e07fd1ffd
11c00014807fe1fff
00000000000006201
018000aa607fce007
0190001a007fbe007
01a00015807fde005
00b00014007fae004
11c00019e07fde007
00000000000006301
0180012aafefffe01
0190004b8fefffe01
01a00044afefffe01
01b000648fefffe01
11c000414fefffe01
00000000000006401
0180013fe00fd01ff
0190004f600fd01ff
01a00039000fd01ff
01b00058000fd01ff
11400080c00ed01ff
00000000000006501
018001968feeb01dd
0190006bafeeb01dd
01a0008aafeeb01df
01b00061afeeb01dd
11c000564fee901dd
00000000000006601
01800050800efff39
01900014800efff39
01a00014400efff39
01b00015400efff39
11c00014c00efff39
00000000000006701
0080000000006000a
0090000000006000a
00a0000000006000a
00b0000000006000a
10c0000000006000a
00000000000006801
008004a240006000a
0090009da0006000a
00a0018260006000a
00b000b1a0006000a
10c001d0a0006000a
00000000000006901
00800001e0006000a
00900001e0006000a
00a00001e0006000a
00b00001e0006000a
10c00001e0006000a
00000000000006a01
0180000020009000b
0190000020009000b
01a0000020009000b
01b0000020009000b
11c0000020009000b
00000000000006b01
008000000fffe0000
009000000fffe0000
00a000000fffe0000
00b000000fffe0000
10c000000fffe0000
00000000000006c01
00000000000020002
00100000000020002
00200000000020002
00300000000020002
10400000000020002
00000000000006d01
01800000000010003
01900000000010003
01a00000000010003
01b00000000010003
11c00000000010003
00000000000006e01
000000000000c0008
0010000000008000c
00200000000040004
00300000000080008
10400000000100010
00000000000006f01
0080000060008000a
0090000060008000a
00a0000060008000a
00b0000060008000a
10c0000060008000a

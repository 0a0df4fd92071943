00000000000000001
00800052a0000000a
00900017e0000000a
00a0001ae0000000a
00b0001ac0000000a
10c0001ba0000000a
00000000000000101
00800057000060008
00900019a00060008
00a00019400060008
00b0001d600060008
10c00017c00060008
00000000000000201
0100009b60005fffc
0110001380005fffb
0120001580000fffb
0130001de0005fffb
11c00013c00050000
00000000000000301
0080004f600060000
00900014400060000
00a00016e00060000
00b00015e00060000
10c00015200060000
00000000000000401
00800055c0004fffc
00900015c0004fffc
00a0001640004fffc
00b00022c0004fffc
10c0001400004fffc
00000000000000501
008001022000c0002
019000174000d0002
01a0001860010ffff
003000164000a0004
10400063e000a0000
00000000000000601
0080005000002fffa
0090001600002fffa
00a0001460002fffa
01b0001640002fffb
10c00018e0002fffa
00000000000000701
01800058cfffffff3
01900014efffffff3
01a0001e2fffffff3
01b000170fffffff3
11c00017cfffffff3
00000000000000801
0080009660004ffe8
0090001400004ffe6
01a0001580008ffe9
01300014c0003ffe8
10c00012e0004ffe8
00000000000000901
018000548ffffffe4
01900016effffffe4
01a0001a8ffffffe4
01b0001c4ffffffe4
11c0001c2ffffffe4
00000000000000a01
01800053a0005ffde
0190001540005ffde
01a0001780005ffde
01b0001900005ffde
11c0001560005ffde
00000000000000b01
008000e82000cfff0
019000230000bfff3
01a000170000bffed
00b0001b4000cfff0
11c000170000dfff2
00000000000000c01
0180005160001ffe8
01900014e0001ffe8
01a00016a0001ffe8
01b00013a0001ffe8
11c0001a20001ffe8
00000000000000d01
0180005140007ffe1
0190001880007ffe1
01a0001640007ffe1
01b0001800007ffe1
11c0001480007ffe1
00000000000000e01
018000c200005ffe3
01100017e0006ffe7
01a0001640004ffe3
01b0001520005ffe2
11c0001960009ffe5
00000000000000f01
018000518000cffef
019000184000cffef
01a00016a000cffef
01b00016c000cffef
11c00016e000cffef
00000000000001001
0180005480011fffa
0190001900011fffa
01a0001b80011fffa
01b00018e0011fffa
11c0001820011fffa
00000000000001101
0180009f00006ffe7
0090001820006ffe8
0120001740002ffe5
01b0001840008ffe7
11c0001720005ffe7
00000000000001201
01800059e0003ffea
0190001b40003ffea
01a0001e80003ffea
01b0001f00003ffea
11c0001aa0003ffea
00000000000001301
018000586000ffff5
01900017c000ffff5
01a0001b0000ffff5
01b0001d8000ffff5
11c0001a2000ffff5
00000000000001401
018000a74000afff7
009000186000afff8
01a0001da000bfff7
01b0003840009fff4
11c0001a6000bfff7
00000000000001501
0180004ca0009ffec
01900012e0009ffec
01a0001220009ffec
01b0001560009ffec
11c0001600009ffec
00000000000001601
0180010120009ffe0
01900018e0009ffe0
01a0001d40009ffe0
01b0003180009ffe0
11c000a26000bffe4
00000000000001701
018000e7a0014ffe9
0090002720014ffe8
00a00019a0012ffe8
01300032c0015ffea
11c0001a60015ffe5
00000000000001801
0080005000006ffee
0090001580006ffee
00a0001500006ffee
00b00015a0006ffee
10c0001520006ffee
00000000000001901
0180004f6001dfff0
01900015a001dfff0
01a000152001dfff0
01b00015c001dfff0
11c000196001dfff0
00000000000001a01
0100009260016fff5
0190002180015fff5
01a0001a20017fff4
01b0001280016fff3
11c0001800014fff5
00000000000001b01
0180007be000bffe5
019000176000bffe5
01a0001a4000bffe5
01b000166000bffe5
11c0003da000bffe5
00000000000001c01
018000568000dffea
019000154000dffea
01a0001d2000dffea
01b00018c000dffea
11c0001ba000dffea
00000000000001d01
0180010180018fff7
01900012e0018fff9
01200016e001afff3
01b0001880016fff7
11c000186001afff7
00000000000001e01
0180020aa000dfffa
019000f3a0009fffd
01a000a14000dfff8
01b0004d0000dfffb
11c000152000dfffa
00000000000001f01
0180004fc000afff9
019000168000afff9
01a00015e000afff9
01b000162000afff9
11c000160000afff9
00000000000002001
008000e2800120002
01100018a00100001
01a00015000130003
01b00015400150001
11400014a000f0006
00000000000002101
0180005b000160005
0190001a800160005
01a00018e00160005
01b0001c600160005
11c00019000160005
00000000000002201
0180005040018000b
0190001700018000b
01a0001780018000b
01b0001ac0018000b
11c0001a00018000b
00000000000002301
018000a8200090002
0090002ac00080002
01a00017c00090000
00b000188000a0002
104000142000a0004
00000000000002401
01800055600040005
01900019400040005
01a0001a400040005
01b00019400040005
11c0001b600040005
00000000000002501
0180006f60009000a
01100019e0009000a
0120002020009000a
01b0001820009000a
1140003140009000a
00000000000002601
00800296600160018
011001300001b0011
01a00066800140019
00b00075c00160018
1140001f200140013
00000000000002701
01000051000090005
01900014800090005
01a00018400090005
01b00013400090005
11c00016000090005
00000000000002801
01800056800190010
01900018800190010
01a00019600190010
01b00015200190010
11400019800190010
00000000000002901
018000f0c00110016
01100018800110016
00a0001b600140018
013000196000f0018
1140001ce00110013
00000000000002a01
018000528000e0007
019000158000e0007
01a000170000e0007
01b00015e000e0007
11c000180000d0007
00000000000002b01
0180004fc0002000d
0190001540002000d
01a0001500002000d
01b0001480002000d
11c00016c0002000d
00000000000002c01
018000b16fff8ffff
0090001acfff60000
01a0001befff6fffb
01b000172fff8ffff
10c0003ecfff8fffc
00000000000002d01
0180016be0003fff4
0190002200003fff5
01a0001900003fff4
01300109a0007fff1
11c0002140003fff4
00000000000002e01
010000522fff8fff3
01900017efff8fff3
01200016cfff8fff3
013000180fff8fff3
11400019cfff8fff3
00000000000002f01
0180008b4fff9fff3
019000170fff6fff7
00a000162fffafff4
01b000126fff6fff3
11c00015cfff9fff3

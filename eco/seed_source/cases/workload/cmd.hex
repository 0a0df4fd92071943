00000000300000002
00c0a080605040302
107fff8001fffe000
00000000000170001
000000005fffe0001
00005000a00010004
00000000e00000004
00001000400000004
00002000700000004
1ffff000500000003
00000000000350101
00002000400050003
00002000200020002
0000b000600030003
00008000400010002
00008000400030002
10004000d00020002
00000000000110201
00002000000040000
00008fffa0001ffff
00006fffa0001fffe
00003fffe0000ffff
0000200010001fffe
10008ffff00010000
00000000000110301
0000300000005ffff
00004fffd0003ffff
00005fffe00010000
00001000500010000
00009000600030000
1000afffd00020000
00000000000350401
00001fffe0000ffff
0ffffffff0001ffff
0000900010002ffff
00002fffd0000ffff
00000fffb00010000
10006fffc0000ffff
00000000000150501
00007000100050002
00009000300030001
0000a000300020001
00011fff90003ffff
00006000300020001
1000efffb00020000
00000000000120601
00001fffd0002ffff
00002fff80001fffe
00002fff50002fffe
00008fff60001fffe
00005fffc0001fffd
10006fff50001fffe
00000000000340701
0fffffff90001fffc
0fffbfff70000fffd
0fffdfff80000fffe
0fffefff90000fffd
00004fff30001fffd
1fffbfff30000fffc
00000000000300801
00003fff3fffffff9
00006ffe80002fffa
0000affe80001fff8
00007ffe40003fffa
00004ffea0001fffa
10008ffea0001fffa
00000000000360901
00000fff20000fff7
00004ffdf0000fff9
00000ffe20000fff9
0fffdffe90000fff9
00003ffe00000fff9
10004ffe0fffffff9
00000000000320a01
00003ffef0004fffa
00000ffdc0001fff7
00002ffe00001fff7
00009ffd90001fff7
00002ffdc0001fff7
10004ffe10001fff8
00000000000350b01
00007fff80001ffff
00010fff20003fffb
00009fff50004fffe
0000cfff30002fffb
00005fff60003fffc
10012fff20002fffd
00000000000110c01
00000fff4fffffff8
00004ffe70000fffa
0fffcffec0000fffa
00007ffee0000fffa
00006ffe70000fffa
10003ffe30000fffa
00000000000330d01
00004fff00002fffb
0000dffe30002fff8
00001ffdd0002fff9
0000bffe40002fff8
00001ffe00002fff8
1000affe20003fff8
00000000000130e01
00003fff20001fff6
00005ffe80001fff9
00001ffe80002fffa
00008ffe50001fffa
00001ffe30001fff7
10004ffe90002fffa
00000000000320f01
00006fff70002fffe
00008ffee0003fffc
00007fff40004fffc
0000ffff40003fffd
00006fff50004fffc
10011ffeb0003fffc
00000000000151001
0000afffd00070001
0000b00000004fffd
00016fffc0004fffe
00014fff40003fffe
0000e00000004fffe
1000bfffd0004fffe
00000000000141101
00003fff4fffefff7
00002ffe20001fff9
0000bffe60001fffa
00001ffdf0000fff9
00004ffeb0001fff9
10007ffe50001fffb
00000000000371201
00002fff50001fffb
0ffffffe70000fffb
00002ffe50001fffa
0ffffffe50001fffb
0fffdffef0002fffa
10002ffe70001fffa
00000000000351301
00008fffa0007fffe
00013fff30004fffc
0000dfff30004fffe
00014fff20004fffd
0000bfff00005fffd
10014fff20003fffd
00000000000361401
00006fffb0001fffe
0000ffff90002fffe
0000afffa0003fffe
00005fff20002fffe
0000afff00003fffd
10008fff10004fffe
00000000000301501
00005fff60005fffd
0000effe70002fffc
0000dffe60002fffb
00009ffe80001fffa
00008ffea0001fffa
1000dffe70002fffc
00000000000171601
00005fff10004fff7
00004ffdc0002fff8
00009ffe30002fff7
0000bffe40002fff8
00005ffe00002fff8
1000cffdf0002fff8
00000000000351701
0000afff30002fff8
00019ffe20006fff9
00017ffed0005fff9
00015ffec0005fff9
00012ffe70005fffa
10010ffdf0006fff9
00000000000101801
00003fff7fffffff9
0000bffef0002fffa
00001fff00002fffb
0000affe80002fffc
0000affe80002fffc
10001ffec0002fffb
00000000000121901
0000ffff80004fffa
0001dfff00007fffc
0001afff00007fffc
0001ffff60008fffc
00019ffea0008fffc
10019ffed0008fffd
00000000000301a01
0000bfff90007fffe
00019fff10006fffd
00012fff90005fffc
00013fff70007fffe
0001bfff50006fffd
10012fffa0004fffd
00000000000141b01
00005fff20002fff7
00011ffdf0003fff9
00010ffe40003fff9
00010ffe90003fffa
0000bffe10002fff9
10009ffe60003fff9
00000000000361c01
00007fff60004fff8
00008fff00003fffb
0000cffea0003fff9
00013fff00003fffa
0000ffff00003fffa
1000fffe70004fff9
00000000000331d01
0000cfffb0009fffa
00013fff60006fffd
00017fffe0005ffff
0001dfff80007fffd
0001cfff10006fffd
10015fffd0007fffe
00000000000331e01
00006fffd00040000
00010fffa0003ffff
0000800000003fffd
0000800000002ffff
0000ffff60003fffe
10007fffb0003fffe
00000000000331f01
00006fffc00010001
0000bfffd0003fffe
0000bfffe0003fffe
00006fff80003fffe
0000afffc0003fffe
10007fff30003fffd
00000000000312001
0000a000200030000
00013000000050000
0000f000100040000
00010000400050001
00013ffff00040001
10009000100040002
00000000000362101
0000b000300070003
0001c000100060001
00017ffff00060001
00013000600050001
00015000b00060000
10017000800070001
00000000000352201
0000d000600030000
0001b000c00060002
0001b001100060002
00015000a00050003
00014000f00060002
1001b001000060003
00000000000142301
0000500000003fffe
00006000000040000
0000dfffd00020001
0000c000100020000
0000b000600030000
1000a000600030001
00000000000362401
000030003fffe0003
0ffff000100010000
00006000800010001
0000a000200010001
0ffff000600010001
10006000a00010001
00000000000352501
00006000600040001
0000b000800030004
00005000f00020003
00003000900020003
0000c000400020003
1000d000600020003
00000000000332601
0000b000b00040006
00019001500050006
00012001600060005
00017001200050006
0001b001000060006
1000f001800050005
00000000000302701
0000600020004fffe
00005000600020001
0000a000000030001
00005000300020001
00003000100020001
1000d000000020001
00000000000332801
0000e000800050005
00017000d00070004
00016001600060004
0001e000b00060004
0001a001000070004
10017000b00060004
00000000000162901
0000a000b00070008
00017001400030005
0000b001500040006
0000e001e00050007
00011001300040006
1000b000e00040005
00000000000322a01
00006000300030003
00010000500040003
00010000c00040002
0000d000b00030002
0000d000100030002
1000c000d00050002
00000000000102b01
00001000700030005
00003000d00010004
0fffe000900010002
00003000900020003
0fffe001000010003
10006001100010003
00000000000362c01
0fffcffff00010002
0fff3fff9fffeffff
0fff00003fffd0000
0fff0fff8fffe0000
0fffa0000fffe0000
1fffc0002fffe0000
00000000000312d01
00001fffa0004fffb
0fffefffa0001fffd
00005fff60001fffd
00008fff50001fffd
0fffefff10001fffd
1fffdfff60001fffd
00000000000142e01
0fffcfff80000fffd
0fff2fff6fffefffd
0fffcfff9fffefffd
0fffbffedfffefffd
0fffcfff7fffefffd
1fff5fff5fffefffd
00000000000142f01
0fffcfffafffefffc
0fff4fff4fffdfffd
0fff5fff4fffdfffe
0fff8fff2fffefffd
0fff8fff3fffcfffd
1fff6ffedfffdfffe

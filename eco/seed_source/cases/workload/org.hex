00000000000000004
0595a564e4c4f5252
05a595249443c3e45
05d5e544d4c535853
05a564f4a44464b50
062615f5353595d55
05758545352555557
05c5e635e58585750
04d50545557595958
057595c5c5b5a5554
043474d545b5e5c55
05652535c625e5e5b
04044494d55585858
05a5a5c5f65686461
04146494a4d514f51
0595d5f656463635e
040424c4f4f4f4747
0595e6159524d4c4c
05f5e646d716a5f59
05d615e55534c4b53
0646268747a756b64
063605d5c5b5c5b5d
0746b6a737c7a726e
063656566676a6c72
08376737276726e71
070716b696f717a7f
08075716d6f717074
07f79716e6e727f88
07767686b6f777c83
081766f67696d7c86
07366636b79848b90
0796e6a6a70787e88
07c706e6d7888908e
001d401cf01d201de
001cb01c101c501c4
001de01de01db01d8
001ce01d301cb01d4
001df01db01e101e4
001cd01d201d901d9
001e801e001ec01ed
001ce01dc01da01d9
001e801e001e201e3
001f301f101ef01ed
001e501f201f301ee
001f601f401f701f7
001f501f101f701f5
001f101fa01f301fc
001f901f201fc01ff
101fb01fd00040005
00000000000000104
08383777177888d8e
0706f73767e7b7a7c
07d7c6f6b727f8586
07d7b777c7e807a78
07f81736e6f7b8080
08a84817f81807777
085857c7879797d77
0898682807f7d777b
08286837f7d7b7972
0807976797c7d7d7e
0848182827c77736f
0746f6c70777c7b7e
08688867f77736a67
06d66666c73757a82
08c8c8479706f6969
0766e6e7476787e85
0948c80726d737574
0838182838484868d
09594817777848b89
090919694928a8891
098998a8287969892
09699a3a59c8e8990
0989b958d919b9b92
09c9b9ea49b948b8f
09a9e938b8e98948d
0a39d9a9792918e94
0999892868b919791
0a7a29b9591909194
092918d878c9ca29e
0aba5a19993929091
092949190939ea5a4
0a3a4a39e97989593
001ff01fa000101fe
001fd01ff01f401f3
0000801fd00000003
00001000101fe01f6
00004000101fe01fb
0000c0004000001fe
000110007000101fc
00007000901fe0008
000040001000801fd
000150010000b000d
000110012000f0001
00022001e0019000d
00017001100070007
00023001600160011
00012000f00100012
1002000220021001f
00000000000000204
0737679766f6a646a
0585d66686a706f67
07773757a7b767070
05a5f6566676e6f6e
07a74737b84847e78
05b5f6268686f7173
07771737d85858280
05c626964696a7679
07972747b7a797374
0646b6d63646d767d
07f77797973686568
06d726e66646e7b81
07e7777746a5f595e
073706c6669738081
0726e757670645f5f
0726f6e6b757e8482
06a68757f7b797679
067656467666a7174
066696d777c7f8084
06861626360626467
072706f72797d848a
07266686c66646465
07f7972727c7b8187
0786f707578717172
08885828283818289
07f78757d817c7d81
0918c8d8d8f8c888a
0817b767980807c7e
0898e949595958d89
07c7e7d7f84827878
07c858d9092938e8c
0737879808a887973
001f201f401fb01f5
001ed01ef01ec01ec
001f501fb01fd01fc
001ed01ee01f301ef
001f601fb01fb01fd
001ef01ef01f301f6
001fa01f9000101fb
001f401f401f101f5
0000001ff00060009
001ec01f601f301f6
00003000200060003
001f001f401f301fc
0000100050003000c
001f801f601fa01fe
000050004000d0008
101f401f401fe01fa
00000000000000304
06b73727575787874
0777b7f81837d766a
07477757671706d6c
07b7c7b7b7d817d74
07474787778726d65
07276747374797873
076727a7f7d7a706c
0686c6b6970747676
079757a7e7c77726d
05f666b6b706e7073
078736f706f696e72
05d656c6a6b68656f
0716d656264656870
0686b686566646165
0716c676360636770
06c695e5f62646768
06d66666760626669
0665f585a61697174
06c6b6a6460677175
04e4e4a5058686f6e
06e6e6c69656d7d80
03b3a3e455863676c
0686e717071757e86
038342f3852616663
06371777b74747d81
0352926344c5a615c
068737b7c79737879
03025222a42525c5e
06f797a7b726a6f73
0312320273e506269
07577787266636771
0342d272c41607177
001f301f401f201f2
001f801ef01f501f5
001f601f201f801f5
001f701f001f401f0
001f601f801f501f4
001f501f301f601f3
001f901f101f701f7
001f301f101f401ee
001f501f401f401ee
001f701f801f501f9
001f601f101f701f4
001f901f301fa01f6
001f601f301f501f6
001f801f701f201f6
001f601f101f101f5
101f801f901fa01f7
00000000000000404
0978c8588969b9794
09ba0a09ba1a7a6a2
0837d838b969c9b9c
0999d9793949b9b8f
06b758e91898a9598
0868e8f8b89898a79
064718b917f7d888d
07c80878c89887d73
0626a7f877c797c85
0818180898d8a7d70
0696675817f797777
07d7a7c8089837d77
06c6c7783847d706e
06e777f81837c7771
066646d7d86807670
0666f7a796f6a6b67
0525158687a7c716d
0585966634f50595c
03e3d3f4d62635d58
04a49565144434e4a
03329242e3e413a3d
04e4c4a4d504f4c3f
0281b111521282328
0524b424550514638
01607040b15191613
0433932384b4e412d
00200040b1718150e
0372b262c40402e14
0000000060f131811
03324182437371f06
00000000007101614
034271e2438391c00
000170003001a0018
0000f00160022001c
001f5000e01fb0015
001f900080011000d
001ed01fc00050018
0000a000000160006
001eb01fd01fa01f8
001ee0003000601f9
001db01cf01f101f8
001cd01e001cf01ed
001de01d001e801ed
001ca01d301df01e1
001c101d201da01cf
001b601bf01db01db
001c001c401c601dc
101c101b001c801bf
00000000000000504
09f9f9da1adb8bfc0
03f44525a5960676b
0a8a5a5a6b1b8bab9
043434c555a5f6c74
0a6a4a0a7b1b9bfbe
04b45495156606b71
0a6a19ba4aec0ccc9
04a42464d55616b6e
0a5a0a2a5abb8cfd8
0423b4247525d6a68
09a9b9f9fa1adccdd
03e3a3b424a586263
08c8d909395a5c2d6
04a4b494c545d5e5c
0888887878ca1bbd3
04f50525a65666462
07c796d6777828c99
054544f53646d6d6d
080817b787f87919f
0232f4758696e6f6f
0858a8a878a929caa
000002f575b676d74
0878990908b97a6b0
0000024474a5b6c73
0848a8d8f8a95a7b1
00f1f333c3e526c74
0838a90938d94a6ae
03e3f3f3e44556e79
0888b989899a1a9ac
03f3d4149565e6b78
0878d9aa0a4a9aaa6
04440465061687075
0003100290039004b
001c601da01dc01f6
0002400230043004f
001c301c901df01ed
0002c003a0033005d
001b801d201d901ee
00019002b00330051
001d301d601ef01f2
0000d000300270021
001d801d401f40000
0000d001a0014001f
0010001e401ea01fb
00007001b000f001f
001cd01cb01d701fa
001fe0011001a0024
101d101d401ee01ed
00000000000000604
0514b4c4f50504e46
062635f5a5a5b6360
0454642474d4d4f54
06c6d625f5b61605d
0423f4140474e565e
074726a67676a6a62
046484b4b4c515c61
07372726e70716d63
05351505759626057
0686f71726d6f7168
0514e545d6d71685b
06b6b6f6d696b6f67
0494b5b6b747b7366
06f6d696262696a65
04f5564717879726a
06f69686660676b6b
07e8386898d93918d
051555a5b5b626966
07b838789868a8c8c
0535e67696a6d6b64
07879858d8f8f9293
060656f6e6e6f6761
07576819192949495
06d6b707475706f6b
07c76808b9398938d
07273767678727774
0817b7d878d93918b
07371757a766f7077
0878584868d8f8f8c
06a666e71736d686e
086888b8c8c8c8889
06364686e6f6d6367
001d701d601d101d4
001db01d701dc01de
001d401d201db01ec
001ed01f001eb01f2
001e601da01db01db
001e201f701e501f3
001d801eb01e401e2
001f601f801fb01f1
001fd00040008000b
001de01e501f101ea
00006000b00110017
001e601e101f201ee
0000a00130013000d
001f201f001fc0000
0000e001500180018
101e801ea01fa01f7
00000000000000704
0e2e4e1d8c8beb8ba
0d7d9d9d5d2d0d1d5
0e0e1dcd8cdc4bebc
0ebece7e0d9d5d8de
0d9cfcfcdcbc6bcb8
0fffffaeee1dedee0
0cac2bdbabab4b2ab
0fffff5ebe3dfd6d2
0bebbb5ada19e9f9f
0f7eee6e1dbd2c8be
0b3b6b1a798939596
0eae5dcd7d7cdbcb0
0a4a5aba5958e8f8e
0e3dacfcdd1c5b6a7
097969d9f978c837c
0c9c6c0beb8afa499
08b93989e9486786e
0a3a0a8ac9d938b88
08d969b9f957f6b6a
08c91a09e91837d80
091959c9d8a796b70
08f919a948277727f
092989492877e7577
08e908d8171696e7b
09c9989838a86817f
0827e80756a677284
09f9b898087857c76
07e78716f6a687183
08e948a827d76635d
07d78706e6c686c77
07f81817f766b544d
07d787673736f696f
000630058003c0034
0006e00650061005a
000500040003b0026
00080007400540053
00046002e001e0013
0005d00610044003a
000250025000b0008
00067003d00440033
0001b0018000b01f7
0001c001d000d000e
00014001e01fb01f3
0001c000e01f801ef
0002101fc000701fb
00007000501f201f5
001f7000001ef01d0
1000901f501f601da
00000000000000804
07e838892928a8c92
057606971797e8b84
07c80869294949999
05e676e7078868b84
08285888f999fa5a4
0666e6e787e8c8d86
0888e87858a959f9f
07475767881888a87
0898e8a7e7b838c8f
0787b7d817e848585
0878e91877d7c8385
070778187807c7d7a
086929793928e9090
0646b7a8481807c7a
0809197989a9ea4a7
0636e7a807f7f837f
07c898d949b9fa6ac
06570787d797b7c78
0868b8e949ea6adae
06d78828383848681
08994a0a3a6aaadac
06e78858c8c92918e
0959aa9afb0b1afaa
06c79838689969b99
09ea1acafb2b2b4aa
072797b7d83919ea3
09f9ca0a7aaafacaa
07f7e7d7b83939d9f
0948e97a3a5a3a8ac
08a8f8d898d959f9d
0918998a3a4a8aab3
0939a9c9ea0a2a9a3
000010009000f0022
001de01e801ea0006
000100011002a0030
001de01ef00000004
0000d001500250030
001f7000600030013
00018002a003c0038
001f1000100070014
0001100110026002f
001f301ff01fc0008
0001200280024002e
001f301fd000d0016
00029002d00330036
00002000d00160023
0001e003900320041
1001000130025002a
00000000000000904
08c8f9499a3aeb2b0
05256607187948b88
08e91989fa2a4afae
05459606d7e8b868a
0828a9da9a59fa9af
0515157626c6f6e76
07a8aa0a8a7a6aaaf
04e4e4f4d53535c6a
07d8d96a3acaaafb6
0494e4e4443495a6d
07d878f97a6abb0b5
0424a4b453c455a6b
078837f848e99a3a7
02f3d49473f44516a
082807d797a85949b
02b39494e4e525d73
08d8a887d7982949b
0384155605f657788
0908b87837d8391a1
03d4c5f68676a7f8e
086847b78798192a0
03e475d6968677680
075757471787c8898
04043525e605f6c71
0636a767c80818491
040434953555b6368
0646c76818582888f
03f40434a51596369
06a747f857d7d858d
03d3a3a3e4f5b6264
06c7883857c7c858d
03636323b4d5b6065
00017001d001e003a
001d101ed01fc01fa
001fc0021001a0035
001c801cd01e601e7
00003000a001f0029
001cc01c701d301de
001ed01f400150018
001aa01bf01ca01d3
001ff001700170030
001cc01e001e80000
0000001f100170022
001bf01d901e901f9
001de000400130019
001b801cd01ce01f0
001e701fb01f90011
101b001b501d301da
00000000000000a04
08d878a8a8c8e9397
0838b919a9793908a
0898d929696949897
0848c9296958f8787
0848b9b9f98969795
08f929b99978a8283
0868d9c9c97909095
09a9ea09d958b8587
08e959996908e8f94
09fa39f96908c8f90
094959895908b8d94
09d9e9c97948e9294
09491989796908c8e
0969ba5a39e999c97
093939a9f9d92888f
0959ea2a5a5a39f9c
08a919ca5a29a8e92
093979d9c9a999a93
08991a1adaba19a98
0919294969495958f
08c95a2b2ada79f9e
0918e91928f90928f
08c97a5afaaa6a6a2
091888c8c8f91908e
088909ba6a3a3a3a1
0998e84879496958a
081868f979b9da2a2
0a894898c999e998b
089858996979c9ca1
0b29b898ca0a39c91
08f868c9397949194
0a9998a8c9ba49d98
0000c000a000e0010
0001500180013000f
0000c001700160015
00013001400140014
00019001400180012
00019001200120020
000120015001b001a
0001d0020001d0019
00016001900170017
00019000c00120015
0001500190017001d
000130014001c001e
0001b001e001a0015
0001b001d001c001f
0001e001b0018001f
10021001e001f0019
00000000000000b04
0827f7f7e7e716065
09cb2b8aa9792948f
0847e7e837c695655
097acb7a7948f9594
0898282817b644e4e
099aeb9aa96949d9e
085858c897b685652
09fb6b7ab968f9b9f
0818087898173615b
0a1b5b3a0908b9596
079787e817b70665e
09aaba7998e88918d
0756a6b6969615e58
093a2a3988b87887e
06d6660625e59504f
0839597918379766d
061636b685a4f555c
0505d6a726f6b615d
05b6468685c535961
039465158585b5354
05a5e5f5d57515356
03042484b4d555957
0565b5e5d564f4b4f
030424a4c5053585b
05861635b4e454a52
03249585b58565456
05f65645443434852
03249575e5a534950
0636a5d524642464c
02e3a4951554f4b52
060665c534f484245
02c323c4c54585353
000140009000901f3
0002c003600240028
00000000001f801ef
0002d002c00210027
001f501fc01e801eb
0002d001a0012001a
001f601ed01df01e7
0001d001a0011000d
001f801f801e401ec
001f301f201e101dd
001f401ec01ec01d5
001ef01e401d701e6
001f001eb01d501d2
001e401e901dc01da
001e901d801df01c4
101d901cc01d001c7
00000000000000c04
02e2a241f1d233b57
0654f33292120272f
0282c2f2e2b2a4163
069543d322a262629
02d35393835334c6c
06356493a352e2a2b
0343b3b3838384d69
06152494238363338
0373532333440506b
0574b3f3a3934373b
0322a272d35435870
04a3a292830333538
029211e2832425876
0402a1d1e282f3637
027252429333e5874
03b211214222e3534
02f2f323438455972
03719060316242827
0363a383a3b4a5b70
0381c0000091e292c
03d3c37343a485b6e
037160000061d2935
03f372b23303d5164
02e1508030d22323c
0372b1e1d2937495a
0301b120f1925363e
02f241b1d29344757
031201a1715253537
02d28252b31384b5c
03023181111203031
02f3234343a445261
026180b040f19282f
001eb01eb01ef01f4
001f101ef01ee01f0
001ef01f101f201f1
001f001f201f301f4
001f101f001f701f7
001f201f301f501f7
001f201f201f601fa
001f401f801f901fa
001f501f301f801fa
001eb01f401f201f0
001f901f601f301fa
001ee01ef01f401f6
001f801f401fc01fd
001f101f401f901f8
001f901fb01fe01f9
101f101f601f901f9
00000000000000d04
0241e191822282114
03c39323639383127
019191a1a1b23221b
03631313b3e363023
0131a2720141f2622
02d262f3539322d1c
0141c2d2210172520
01e1a1f272a2b2a1b
0192028200f101d12
0121619211f25281f
01f23271b0f121707
01014181e1f252c28
02628292623221700
00d1418191f2b3631
02b3032383c342607
00c0e1520282e3533
03038363e4a453718
00c0d1a26363c3930
03235373f4546351a
01214233541484135
02527363f423c2d14
01c1d2f39444b4636
0262d3b3f423e2f1a
0282e37404143433a
0373d43494f4a3b27
0343d44494a454039
04b4b525150493927
043484d504e494542
05b5a57534e443220
04b4f5047494f5156
0605b535450443420
04a524a3f3f4c545a
001a701a601b001a9
001b001a101b101af
001a401bf01ac01c8
001b701bd01b501bf
001bd01c301ba01d3
001ba01ca01c101c8
001d901d401cf01c7
001c101cf01cf01e3
001e901d601e301f0
001cf01d401de01d8
001d501f201ea01e5
001e101e901e401f1
001ed01fa000301f8
001e401f901fa01ed
00007000601fd01fc
101fd01f8000701fb
00000000000000e04
0716f6c7073757575
0534c4a535b616666
0757377797b77767b
0544b47515f6c7170
074787f807972717c
0554f4f5b6a777c79
06c737772655e636e
056515a61727c7672
06a6c69574c494e59
05b5b565b666b6661
070715f4f44453d41
05f5d58555c606266
0787665514f493c34
05d5e5856565e6670
079776b5c5f574637
0585a5958595d6873
08c94988c817e7b76
05155606867646769
09d9fa29788878683
05c5c65696f72767d
0b0aca48f81838d8a
077776e6e7a878b8e
0b4b0a08b7c7a8383
08e8c7c7786949791
0adaa9d9085817c7c
093928281919e998d
0a7a8a1978e878382
08688818690999086
0aaaaa195928f8786
0767b818487888b85
0aaa198918c8c877e
0717885827f7b7e84
001f201fc000201fa
001e001e801e101ec
001f401fe000001fe
001df01f001f001f7
001f601f401f701f9
001f201e901ec01e9
0000f01fb001001f9
001f501e701ed0005
0001b003800270037
001ef01f201f601f2
0003300300023003f
0000701f0000f0010
000290038002e002c
0001301f40013000a
0003400330032002e
101f801fc00040007
00000000000000f04
076707375757a878b
07d8081888e918b7e
075727274717b858a
075777780898c8a7f
075757b7f7c7c8484
07874747a83847b77
07279848887827e78
07f7974787d79716d
0747e858e918c847b
08c867b7d7b756c6b
07c7f868991928c82
0918d8684857c7573
0898a858a8e939089
09593898b8b898187
097968a868a8c8983
094978e8f8c8d8c8f
09d99958a8e8d847c
092968f8c8b8d8c93
09b9b938f918e8077
08f8e898a8e8c8d94
0948f8c8f8d8c8475
084807e848b888b93
0848686888d8d857a
0767a7d7f83837f84
07780828a8e8d8d86
0727b8282817b7173
0797d81878a8c8d8a
07c7e828178706b6e
07c80878787878786
08384847d6d6a6c73
07f848b8d8b827d82
08c8c897d6c6a6e79
00006000200030009
001fd01fd00040006
001ff00070004000d
001fe01fe00020006
00004000a000b000e
00004000000050008
0000400070007000e
00001000400060004
000080008000f000b
001fe000200050007
000090009000d000a
0000401ff00060006
0000a000a000d0013
0000100070009000c
0000b000d000d000e
1000400040006000a
00000000000001004
0746f70675a5e6663
09293887d79777475
071706d6762666a61
0949d937556506476
0707170696a6a695a
09299956008024b75
06c6f6e6a6e6c5f4e
08c9191650d004673
06470726c685f4e3d
07d82867150445769
05a686b6862554237
069737473665d5d60
0565f635c564d3e34
061646b6e615c5860
04f595c57534b3b33
05f616a6f665d5c5b
0595f5c5a574a362b
0746d686e6f6d6462
05959565354544539
07c736a6a6a626260
05a564e4b5056564b
07d776e665c575c60
05751474447515958
07c736a655c5c6062
05648413a39455556
06c6465615c626b6f
04d3f3c34363c4e51
05e5b5e5e5c5f696d
03e3937323539464c
0585859574e505859
03b3c3332353a4148
05d5d5b584d4a4d51
001f401f401e201e6
0001701ff000e01f3
001e901e501ea01e2
001fd0008013801fa
001e101e801e101ce
001fe000101ef01f5
001d601d701d801cf
001f301f901e501ea
001e601d801d601c5
0000201ee01f101f1
001d901d901d001cf
001f301ed01e101df
001cf01cd01be01cb
001e501f001e201e7
001c501bb01c501c0
101e401db01d601d9
00000000000001104
0938a87848a8b8d8b
071757e818591948d
0928c888685888a89
0686e767e8489928b
0888a8886868c8e87
06c6e747d7d7e8688
08586838a91979487
0727174807e787b83
08483848e9ea29a8a
07671727c81807b7b
088848896a5a7998d
0766f737d8685817d
07f7e8693a09f9893
0777571797f84807b
07c787f868c918d8f
07a7672747d7f7c75
07571696a74797f83
06f7071787f868275
0837b726c747a8585
06f727c818685857b
08c837877797d8589
075777f8984828181
08b88847e807f8185
0757a8087807d8281
08c8e8d898983807d
077747c81817e7e82
0919799918c857e7e
07171747982838080
09397958c847f7b7f
06c6c6c74868d8283
094928983797a7e7f
0716d6b74888c8a8a
0000b000d00110011
001fd000300030000
0000a000f000c0014
001fe000101fe0002
0000b000e00110012
0000201fc00060002
0000d0011000e0010
001ff01fc00020002
0000500010008000d
001f401f801fc01fe
000030002000a0007
001f501fc000001fb
00004000300070005
001f901f601f90000
00004000400030007
101fc01f6000001fb
00000000000001204
07973655753566369
09a9b938c8079737c
0756f655a51565e63
09f998e857c79797c
07a736e6761606361
09d998b7c7a818a85
0807a7c7676716767
096948982868e9892
0867d7f82847e746f
08e90908b939fa396
08c7f7f7e85817773
0888f9596a1a5a79e
0978578787f7a756f
08c909099a3a4a8a5
0998b7b73777a786d
0979591919d9d9c9d
08f8a80757d848278
09f9e9b9093928f8d
08588898287939180
0a6aca69d91898880
07f8a918b92959289
0a3b1b6a591868481
0888c908a8a91938c
09fb2bbb199939089
08f8b898080858d92
0acbcc0b5a8a5a598
08f8a847a7c82908e
0babdb9b4adabaaa0
08d84807e7d858684
0b6b3afaaa6a8ac9d
0867c7c807d7a7d82
0aea7a29da4a7a79f
001f201e701e801e8
000160006000f0001
001f101f501ee01ef
00019000a000e000e
001f801f301fa01f2
000150014000c000b
0000701f901ff01f1
000210019001b001a
0000f000201fe01fa
00023001b001d0015
0000f000900100006
00025002d001e0018
0001c000c000b000d
00034002d002a0028
0001a00110014000c
1003a00330030002f
00000000000001304
097948e8783776661
09d8f80858e948c90
09490827d73685f60
0a79c85818c93888a
08984786a5e585a5f
0a29683848e938580
08485736757585c5f
0948a7c7f8f8c7774
07b847868595b5a54
0867e72747c7c6b67
07c83766556514a3f
0867a6d646d696366
070756c58403a332c
0897d6e6057545762
06366594a37353637
080776d5848424555
04e504d46393d4847
06e685a4739353846
0494e484341474b49
0625d4b382e303442
058594e4343413c39
0645e43312b323743
0626757493a332821
06d5e443029313e49
05b695f4c3c26130c
0685d49372f323a43
04458504337271306
0574f473d33292930
032413f3a35301d12
03c4046432f201213
0323c302e3531281c
034384448351f0d18
0001b0014000a01e9
000330013000e01f4
0001701f601df01e8
000210001000e01f3
0000201f301de01d6
0000001f101fb01de
001ef01e901c501bd
0000301fb01da01d8
001d801df01bf01d0
001e501d101d601ca
001e501bf01cb01b2
001e701c601c701c1
001da01c101bd019a
001e001d201b601bc
001b201a301ae019e
101b601c801b2019a
00000000000001404
01d37403c35373f49
03b413d2d1206000a
0324956564a4c5864
03b3b3a2b1a131021
04d64656964656c73
0312d322d281f2638
060706d6d6f6e7171
02d292c33302f3046
0586a666d7171716c
0302e31343d363441
04f5b64697073736e
02e3335363e3f373a
049535d666d717377
03037393c43454043
057535a60666d757c
0383f41434a525552
05259647375767f83
041474246535d6165
056555b6a71747c80
042434449515b6165
0534f566467686f71
04645464a4e52585b
050515c6a6a666464
042434344464c5256
0545b6470726c6361
03c3d373c41464b57
057647074746d6665
03a36333a4243434f
058676f75726f6e73
03d36343d47402f39
05560686c6e6f7170
0433d3a3e40392b2f
001f4000301fa01ff
001de01e301e401e4
0000101f701fe01ff
001d601d201cd01d4
001ed01ee01ed01f2
001cf01ce01db01ce
001ec01f601e701f3
001c001c501d501cf
001f701fd01f601fd
001c901c801d801d4
001e601f001e401eb
001d101d001cb01cd
001ec01e801f201e1
001c001be01bc01ca
001da01ed01e501ea
101c701c301c701b6
00000000000001504
02e343639393c3f3d
02528313a3e372c28
02d3135373c404540
0212b30393c3b3330
02c31363840403f3d
021262e303739312c
0252f393f403c3e43
02122262c35362d24
0232c3d454646484d
02629282f36312820
02734445251505758
0383c3d4240322c25
03344555e57566265
0505756564d423933
04e5f6d6d64646d75
067676868655c564f
0737a818077737c7c
076766c6e71727171
0808082807b797a7b
07e7a6f747e818384
080736d6f757a7c79
08582787783898887
0796d666e747d7f7f
0867f7a7b83868582
07b716e72787e8184
07b77777d81848582
0847a787b83848280
0727075777c7a8287
087807d8286867e80
07072757776757f8a
08c8980828a89817c
0707578797a787d87
001e401e601e501e1
001da01e701ea01e9
001e801e001e401e4
001dc01e701e401e2
001e901eb01e901f5
001eb01e401e901e7
001ec01f201ec01fa
001ef01f001f001ef
001f5000201fb01ff
001f901ef01fa01f9
001f801fa00070003
001fa01f601f90003
0000601ff000a000e
001f901fe01fa0003
000060009000e000c
101fa01fe01fe0001
00000000000001604
07061584c4b4b4848
0a4a9a09483869190
07966594b484d4f4e
0a5a4a49a8b8b9796
08b78614f4c524b46
09b9d9f9a8d8f989b
08c8064514c524b40
09d9395968f909898
083786a5653524949
09b9193969a99918d
07e7b746560615e5d
09994949da09b938a
08e8d887e76777a7d
09c95989f9f969493
0a59f9b928a8e8f8e
0a8a5a5a2a49f9fa7
0b7a79a8f91948c80
0c7cbcfcec2bdc6c9
0dcc8b09f9f9e8f85
0e9e8eff3f0ebf1ee
0f9e2c9afa6a59892
0ffffffffffffffff
0fff2cfb7a9a69f94
0ffffffffffffffff
0fffad2b5a49e9890
0ffffffffffffffff
0ffffdbb79f97938f
0ffffffffffffffff
0ffffdab2a2989392
0ffffffffffffffff
0ffffd4afa0989393
0ffffffffffffffff
00007000f000401fd
0001c001a000c0013
00015000f001701ff
00010001d0012001a
00010001300170008
00016001600200014
000200022001a0014
000180012001c001f
00016001000180006
00020002800180024
000230025001d0012
000330030001f0025
000270027001c0019
00028002a002d0020
00026001c00280019
1002b00210021001a
00000000000001704
0a1bad0e0eef5fbff
05f5e625e5c60738a
096b6cad9dbe5f0fd
0515766695e58617a
09ebdccd0c9cde0f1
0414d676e665f5b70
0a4bfc9c4bcbfd5ea
03b48616d67666174
0a2b4b8b8b5bbd3e7
0424e5c6560616376
09cadb3b9bfc9ddf0
0484f575753575c78
090abbacad5e0f6ff
039444442434e586f
08299b3d1e8f5ffff
0303b3a3b48555b65
0738096bbe2fcffff
03b3d3f4f5e60626a
0728094b7dcfaffff
03e444c52595d6a76
07984a0c1e0fcffff
0383f48514d516679
06a7b99bfdef7ffff
02e324348474c5c6d
0536286b5d9eff9fa
02528364040445058
0425278a9d1e8edf0
02228303b3a3a3b44
03a517099c7e2e6e7
0292d2f2f352e2d3a
0445a739bbed6dfdf
02f2a282b32332c3b
0004c005d00770080
001da01ef01f10014
000410059004d0068
001c901f201f30000
00023002d003f005b
001d901e001e101eb
0002c002700390043
001ba01b801cd01d7
001f201f800010020
001bc01cd01dd01ef
001f0000301f40018
001b001d101cf01ec
001cd01ef01ea01f2
001a001b801d301db
001d001e101df01e7
101aa01a701be01b5
00000000000001804
066656d767a777771
06e71787d7c726966
068686a757a797172
0726f7173736d6a6b
06f6c70787f7f7371
07c77706f726d6e68
07570767983827972
07b7978726e737572
07976767a7c807578
07c7f7970686f7978
07d786f7078787374
0737a7973696b7479
0837b747072737576
070767a776d6d777a
085847c7776787773
07578817b7374777a
080848585807e8282
0767e8a85817d7b7f
07a7a7f84807f8383
079888d8b7e777775
07576777d7f828586
0828986807877756e
07372797a808c918f
088847f7875747171
07b798081888f9a99
086837d7776767370
083888a8b8c939995
0878284827d777274
08d979a959497928e
08f85858f8b80777c
09898989a9999918d
099919094908b868e
001f601f201ee01f2
001f901fb01f301f6
001fc01fa01fe01fe
001fe01fd01f801f2
001fc000500000000
0000401ff01f401fb
0000201ff01fb01fe
00007000401fe01fc
00002000901fe000a
00001000900070002
0000f0007000a0007
0000d0008000b0003
0001300100012000f
0000c000b0011000b
0001000110014000d
10014000e0014000e
00000000000001904
08386817e7b716a5e
07f7f796f7170747a
08b8a878688807165
07c7e74696d747e85
0838384848c867d6e
0808177716d737f84
0818584868b877a6e
087877e777c7d7a7d
08a928b86827f6d5c
08d8c807f8c897e7f
082807b7979706356
08b867a7c8a8e827c
0625c58616665605c
0877d74768182756f
04f4c4f5664626160
0897e756f73726b63
0454d59605b5a5a5e
0ad9f9387888d8a84
052545a5d55576068
0a8a49d939099948e
05757554e4a546170
0999ea6a29fa2a2a1
05f57504a505b676e
08e96a6abaaa9aaa8
0695c4f525f666864
08d95a5a8adacada4
0726255586266605f
0969daab2b2afaaa0
07062545255575557
0a8abadafada4a19a
0665b4e474d515556
0b0afada9a098918f
0000301f4000601eb
0000d01fd01fc01fe
001f001f600010000
0000401fd01f401f8
00005000001ee01e6
0001101fa001101ff
001e701e601ef01e3
001fe0008000001f7
001dd01ed01e001dd
000210022001e0017
001e001e101d701e7
0001f0034002a002b
001ec01d501ea01de
000300031002b0011
001e601d201d801cc
10030002b0022000d
00000000000001a04
0707172787d807b7a
075706b6663635d65
06970767981817c77
07177736a615e545c
0627278848e877a6e
07a7e8073695c595b
065717f8f91887869
08188887e726e6966
07175848f93847569
08182837f7d787977
0797f868f8d816f69
07a7d7d807b797d7f
07c7b818c8b7a6f6a
07576767777767472
06d6b73838478696d
0746f72767a7a7066
05964747d7871757e
075737276787d756d
0676c767b7d7c8089
07c777675787f7d6f
07979787e7f81898e
08c85827c7b7d7e74
07b7976797b81878b
094938d847d777876
077726f75797a7b7b
0979390897e747377
076736e737b79736a
0918e8682807a7875
07977737577756e68
08d837974757d7a79
07c75767173737370
08984767173777c7e
001f401f801fa01f5
001f301f401f901f4
001fd01fb01fd01fd
001fb01fb01f301f7
001fb01fd01f901f9
001f501fd01f701fc
001ff01fa000101fd
001fa01fc01fe01f8
001fb01fe01ff01fd
001fe000101fd0002
001fe01fe00040005
0000301ff01ff0000
00002000400070002
00001000700050002
00004000900030003
10004000200070007
00000000000001b04
07f7a706b6c666565
00300000d202e312f
0817c7a777b767471
00b0a0c1e2f312d2d
080807f858c8e8a84
010121f2b37302b37
07e7d7f8091949288
00e16222b2e2f333b
0696b6b768993918a
0010d1c2320283139
0545a66778b949890
0040d191b161b262a
04f5d6c7f919d9b95
016171b1c11111c21
05d64728393989691
02426231d12101b23
0646d7a848c928d8d
03738342d2621272e
0777b7d80858a8788
0393634302d2e3640
083807d7d84827f84
03b3c3c3b3b3a424a
07f7b7b7c85837f81
03e5887895f4a4750
0797a757f8c8f8580
0428affffa0585157
07e7d7d8999948d88
04d96ffffae655959
0848890959b96928d
05470adb68c6c5e54
08c929799908d8c8b
04852657378736151
001f801e901f501fe
00189019201a201a9
001f6000200160016
00183019901b301b7
001e401f000100014
0018501a901a601b7
001ef01f7000e000d
001a701a901a801bc
001e701fe0008000c
001b301b501b501bb
001fa00010010000a
001b401ac01c001c4
001f501f0000f0004
001a700ff01cb01d6
00004000701ff000b
101ae01c301d201cd
00000000000001c04
05252596875757475
05b6366656162665b
056555a69767a6f6c
05a616a6f6b666760
06661656e78776967
0545d696e6e696969
06e6c6b7277756964
057575e6166666367
06b67676c7473685e
0555854575a5e656a
0696461646c6a615a
0605a54565a656968
06a6867686b645e60
069656262686b6e6c
06e707574746e6c6a
0606a6a686a6b7170
074797b7d76747777
0586266666a6c6d71
07577767975717376
04f5c6565676d7072
07070706c67666e74
04f59636460646973
06b6a685e585b6674
04f535f646660656c
06b6b655854596472
04e525f6b6b6a696b
06a6b655a5a5f6878
055575f696f746c67
06666636260686b77
067625f656f726c6a
05f5a6060636a6e6f
06a6c696a70747267
001e701f001f101f3
001e801ea01e501ee
001ee01e701ed01ef
001e801e901eb01ee
001e401ea01ee01f2
001df01e301e501ed
001e501f301ee01ee
001ed01eb01f101f0
001e501ed01ea01ef
001e101e901ea01e4
001e801ec01ea01f1
001dc01e901e401ec
001e901eb01f101f0
001de01e801eb01ef
001ea01f401ef01f1
101ee01e501f201f4
00000000000001d04
0b1b2aaadbdcbcfd7
0ab99999fa8adb1b5
0b9b5a5a6b8c9cbd3
0b09b959da6afb5bb
0b7b1a5a6bfcbcdc9
0a795939ea8aeb4b0
0aaa8a5aabac8ccc7
0958f9aa9b1aaa2a3
0a3aaafafb5c0cdd0
08b8ca2b9b8a8999d
0a5b5bebcbfc7d0d1
09493a9bab6a89da7
0b4c0c4c9cfd5dbe0
0aaa2a5afb2adaab2
0babfc3caced6e0e6
0aca2a4a9aeb0b7bb
0b4b2bbc3cad2d7d5
0bb9e97a5b0b1b8bd
0b5b0b7babfc4c2c2
0bc9c98a9b2b2babf
0b9b7b0acaaaea9a8
0cfa89eabb9bcb7bb
0bbb6aca79f9ea3a5
0d7b4a6b4c0c3c1c1
0bbb6b5b0a7a5b2b7
0d5b8b2b8c7cbcdc4
0b9b8bfbcb0b2c3cb
0dabbafb4c1ccccc3
0bbb9c2c2bbbbccd7
0e8c4ada8b3c2c7c5
0bdbec3bdb7bdd4e2
0e8c5aca6afbac8cb
0003d002a0049005a
00021002300320037
00035003000510044
0001d0018002e003b
00046003f003f005c
0000f003000400034
0004b004800550069
000350022003e003c
0002f0042004e0054
0001a002900340045
000360033003f0042
0002f002300350039
00039003b00400056
000260046004d0042
0003a004500440055
10031003400450056
00000000000001e04
0ffffffffffffffff
0ffffffffffffffff
0ffffffffffffffff
0ffffffffffffffff
0ffffffffffffffff
0feffffffffffffff
0ffffffffffffffff
0ffffffffffffffff
0ffffffffffffffff
0f3feffffffffffff
0ffffffffffffffff
0f0f9feffffffffff
0ffffffffffffffff
0f3fcfdfcfdfcffff
0ffffffffffffffff
0f9fffffff7ebecff
0f8ffffffffffffff
0f6fffffcedd9d4e1
0e8f9fffffffffffb
0e8f5f5f2e9d9cdd3
0f0fffffffffffff8
0d6dde3e7e7dbd3d9
0f2fcffffffffffe8
0c8d4d9e2e0d9d6de
0ecf3fdfffffffae3
0bdcfd7dbcfcaccd8
0e3edf0fdffffeedc
0b8cdd5d7cabdc0cc
0d9e5edf3f4f3e6d7
0b7c9d3d3cebeb7c5
0e2edefebebe7e4d7
0b9cfd7dbd4c4b9c4
0003d0047004a0041
000280024002d0029
0003d003d00420031
0001f002000210026
00030002a00320035
000120020001c0026
0002a00330024002e
00010001200130016
00004000600120017
001f901fe01f401ec
00011000f00070009
001ed01f301ed01e9
0000c000d000d0006
001e001e901dc01ed
001fd01ff01fc01fa
101da01d901e801d7
00000000000001f04
0776e62626a6f80ab
0857d777a7976797c
07c71696468717fa6
08485807e7e7f817d
07a76706b6c7588a9
087908e8e8f898178
0747773747a8598b4
089989d9e968b7e74
0757472738190a3c5
083939e9a988f877c
07b746e707d8fa8c8
07f8a8f91948c8984
0847c726b758baac8
07c7e868f908f8a86
086837b727486a6cd
08c8c8a8d95938f8b
08987827d7784a5cf
0a09e989a9c9b958e
080827e7c7785a2ce
0aba6a0a19e9a9588
07672747a7b829bc7
0a5a39c9b9e9b9182
0756e6f757a8197be
0a199989a9f9b9381
07e727077798399bc
09c94929a9ea1998d
08a7d757a7d879ac0
09891949ba2a5a297
09080767a8591a5c4
099979a9fa3a4a19c
0897d727a8996aac6
09ea2a3a8a4a29d98
001f901fa01f501e2
0000301ff01f901fc
001fe01f301eb01e7
00013000e000601fa
0000301fb01fd01f8
0000c000a00090008
0000001fa01f401fb
00013000a00130004
0000401fd01f101f1
0001e001d00180012
0000601fe01f701ed
00022001c001f0016
00003000401ff01fa
0002c00280016001f
0000b000100000000
100250029001d0021
00000000000002004
05b6471766a646f76
05c63676e716d6662
05d6673746964656e
0565a636d716d6763
05e6571746b5d6060
0545a646d76727266
05a606a6f6b666369
05a5e6670787a7667
05655636f6e666e71
062646c6e73776f5f
05354646a67646a76
06765605e696c6c62
05b5e6b6c675d6070
0686256585e646b65
0676e79776a5d5e68
0615c55565d646368
06f7d837c75686067
0575652515156585d
06b777f847b756a71
04d4c5458585a5a5f
06e7a7e817c75777c
04c505b6061635d60
06d75787575797e86
0595b5f666a675e5e
0656c69686b727e8b
07a737071726b635c
063666867676c7c8d
09a94857c79727069
063717572686f8190
0a79c907e797c7b79
067777e7a6e778a93
0aba18e7c74777d78
001df01df01e501f1
001dd01ea01ec01ec
001e501e801ea01f0
001e401e101e701f2
001de01e701ef01f6
001e301ec01ee01ee
001e601ea01f201ed
001e701e201f401f3
001ed01f0000201fe
001cd01d401d901df
001f901f501fc0001
001cd01da01dc01e1
001ee01f501fc0005
001d301db01d701de
001f1000001f80008
101d401d301da01da
00000000000002104
0717574737978675e
05f5f5a5758595b61
06b6e6a6a706d635c
06164575962635e61
0696767696e6c6358
069665d5a626b6662
0666865696b6e6864
06b6a5957676d6562
066656a686c767976
06a6459595f696660
0696d6e6f757d807c
072675e5b5f615f63
06e757b7e84867d78
0736e686762605f67
06e737c7f7c7c746b
07471757674706865
0666f6d6b67676562
072777d83867e7566
0666f6a5e57575f64
07d7c83888a84786e
079808376696a747a
090898a908d8b857b
08e9aa4978d8c969e
09f9f9694928f8c8a
0a6b4bab2a7a8b2ba
0a8a69f948f92979a
0b0bdc0b5a8a9b5bc
0afaea89890929ea2
0aab5b6b3aaabb3c1
0b7b5aba59797a1a8
0a7aab4b2b0b6c1cb
0bfbab3aca5a2aaa6
001ed01ee01f101e5
001f401e701e401df
001f601f401eb01e8
001f801ea01f201e6
001f301f001ec01f1
001f101f201ee01e5
001f201fb01f601f2
001ee01ed01f001eb
001f001ec01e201dc
00008000101fb01fa
001e601ec01e201dc
0000a000a01fb01fb
001f401ea01ed01e8
00006000101fb0005
001eb01f401ef01ee
1000a000701fe0007
00000000000002204
08e8d878584867d72
091858c9aa4a2978f
094978e86857d776c
0968d8e929e9d9493
09a9f95877e7c6e66
09c918a929b9c9593
09ba0988b7e79756b
09a918b9096969493
09493867f7c7e7d7f
09c94928d8e8c8f96
08c827673757c7d84
09a9b98908b88898d
0827a707073717177
09b9b998c87838586
07b797974706e6567
09999918b88838281
077797e7a7266605e
099918b878485807b
073757b7f786a5d60
09c8e8d898787837f
0726f77848073686d
09c919190928b8078
06c686f7b81756f76
0a098908e8b887a75
0646369727977767c
0a4998c87827c7168
06565686f7a797c82
09e92887e7d78736a
067666b7b7e82858f
08a868281817d7b73
0716c748285858690
07b7a7e7f80807c7a
0000c000900060000
00017000f0012000a
0000b000801fd01fa
0001400140011000c
00007000001fd0000
0000e000b000d000a
0000201fe01fc01fa
0000e000b000b0007
001f801f601f601f6
0001100120009000d
001f901f901f901f6
000140012000d000c
001f701f401f301f0
000150012000d000a
001fb01f701f401f2
10012000c000d000a
00000000000002304
01f28333128100000
0151a242a29303842
017222e33280f0000
01319252b2a2c333c
021282e352a130000
01821303b34364044
0333435342e140000
03337414543454d53
04e483c38301b0100
04f4f514d4b4e565f
064553f353225150d
064615c524f4f5a61
0635942393328231a
06d6962574f4c5765
0615748403b302824
0716e64564c4e5461
06f6c66625b4a3a33
05155575652483f47
0737a766d5d4c3f39
0444b4e5451464350
0757e857d68524741
0434b50534d4a4652
0707f887f6a51443a
053545a594f494f59
0717d837b644e3c2d
06a65665f49485367
06d777d73614c3a2f
0706c655c504e5c6a
06a717a77715d453b
0726b5c5f6260696e
06d6e747474675042
0736a61606d6d7175
001820188017f0167
001a901ab01b301aa
0018601800192016c
001ba01bd01b101ad
001ad019901990194
001da01c501c701ad
001b90199019901a3
001da01cf01ce01c1
001c501a901bb01a8
001cb01c201cd01b9
001bc01cd01c301b9
001cf01d401c801b3
001d201cc01b901b0
001e901e801c601dd
001d301d001d401be
101f101e001e401e3
00000000000002404
09fa5abada9a8a9ad
05f5a606973808a91
0a0a9aaa9a9a8a4a2
068666d7477818895
0a5b1b6b2acaba59a
072747d817c7c8394
0b0bcbcbab6aca597
0757d898b807b8494
0b3bec0b8b0a9a194
0747a868c8b848b9f
0b2bbb6b3a9a49b9b
07478808786868da1
0a4a9a9a8a3a2a0a0
07c72737c84868997
09ba2a1a3a1a0a4a8
0817a777b8182868e
09da5a4a6a4aba9ae
084827f7e7f838993
0a2a7a9aeb0b1afb0
07e7e8187888b9095
09da7afafb0b4aca9
07979828990949597
0989fa5a5a4a7a3a0
074757a838c919796
094959899959b9da3
0767172777a899497
0908d919698989eaa
07d766f6d79869495
0898a8b91989ea0aa
08176716f7c868789
08183858995a1a5aa
081756e727c7f7c80
0002a002b002c0030
001fd0000000e0010
000250029002c0032
001ff00050001000c
00023002600240027
001fe01fe0005000a
0001a002700270031
001f801ff00070003
00021001c002b0032
001ff000b000c0013
000190027002c002a
00005000c00100010
00014001b0022002a
001fd01fd00080010
00018001500260025
101fa01f801ff0009
00000000000002504
07f8282817b747170
0f5f2edddc29f847a
071787c7d76717374
0ecebe8dfcba48171
0656e757474727675
0e4e1e3e2d2ae866c
0666b6f7072767a75
0e5e5e4e8d3af8a71
065686c737f878679
0eceeefead2ad8b73
0666d747d8c8d8980
0f0f1f9ecd1aa836a
0656d778283837a78
0f4f8fcf5daab7e64
06b707979776f6767
0ffffffffe1a97b69
07c7d7d7269625d62
0ffffffffe5b3877a
08989827566626a6c
0fffffffddfb8998a
08a827f756f6d777f
0dbdedad2cbaf988f
0807c7b76767b838a
0a3a7a6acaba49387
07f7b7771757c8388
0838b959c9f958b80
08b85776f737f8289
0848c9ea5a0988f8b
0988b7871787e888a
0979ea6a9a39a9696
09c8e787174828888
0a09ea1a59e9c9fa2
001fd01f401f601f0
00008000401fd01ff
001f901fd01f301f4
000090001000201fd
001f901f701fd01f3
000070009000001ff
001fd01fe01fc01f5
0000a000c00080000
0000601ff000201f9
000160016000d000f
0000301fe01fc01fd
00013001400130012
0000a000501ff01fc
00014001a0013000e
00009000200020006
10019001900150016
00000000000002604
0ffffffffffffffff
0989fa9b3b4c8f3ff
0ffffffffffffffff
0a3abababaac2f2ff
0ffffffffffffffff
0afb3af9f9ebcf5ff
0ffffffffffffffff
0b7b8b3a5abcaffff
0ffffffffffffffff
0b8babab7c2e3ffff
0ffffffffffffffff
0b4b3b3b9cdecffff
0ffffffffffffffff
0b2b3adb0c0e0ffff
0ffffffffffffffff
0afacaaa7b5d0f5ff
0fffffdfcfafdffff
0aaa6a2aac1dcfaff
0efeeedf3fffffffe
0a9a6a7afbecde6f4
0e1dcdfffffffffff
0b3afb3bbbfcad9e6
0d5d2dbfeffffffff
0b9b5b8bfc3c9d1d8
0cdd3daeaffffffff
0afb2b6c0cacecbcd
0cfd4dee8eaeff7f9
0b2b4bac7ccccc9cc
0d7dcdfeaf4f8f6f9
0b9b4bdc3c0c1ccd3
0d7d8dae4f0f5f8fa
0b4b4b7bbbcbdd2da
0002c004700430051
0002a002f003f0048
00039005100410051
00037002c002f0045
00046004e004d004f
0002a0036004e0052
00036004c005e0050
0003100270042004d
0006a00700067007d
0002a003400440058
00060006c00ff008d
0003600480049005f
000560070006b0075
0002400430058004c
0005f006300780081
1003a00370039005d
00000000000002704
0767269635b5c6d84
0696161686a6e737a
073706560565d6f79
0685d5c696e6e6e6e
06c6c6a5f5b657077
067605f686e6f6662
06b6b6a65656d7773
06861686d706c6567
06f6d68636c737770
06a666b71716e686b
071716d6c7076746a
066636a6d7273726c
06e7477767b7e766c
06063636d7479746d
073747a7e817e7b75
057606267717c7775
07375767f817f7c7b
0585c5d65717a7777
07671757b7f7b787c
0595a575d69767877
07672757576767577
05a5856555f6e7478
07375737273767473
05c5e5a5755606c73
07272727879757073
05e645f544d546270
0717375787e7a7374
05c6364575354626d
07673737d817f7372
06164635e5d5e6b77
07b78787f7f7e7975
06564655f5e68727d
001f501ed01f001fd
001ec01e801e901f4
001f401f001f301f6
001e101e901ed01ea
001f601ef01f201fd
001e801e801ec01f4
001f501f701f401f6
001e701e901eb01f0
001f301f901fd01fb
001ec01ed01f001ef
001f901f601f40003
001e501e701e801f8
001f601f501ff01ff
001e301ed01ee01f3
001ec01fb01f801fb
101e001e701ee01f1
00000000000002804
0969485808b909093
0a7aeb5afa99d908d
097988a898f928d94
0a4a6abaaa1998d91
08e8d888a8b888791
0a0a9b0b1a9988b8a
08b8b83807d777f87
097a3aeafaba09289
0928b7e756d6b7884
086969fa5a19e9595
08f81776f6c6d7577
07c85919393919190
076736e74747a7772
07b818a867f757578
0575f6c787e7e7a77
07980847b6e645a57
04d5c717d7a7a8081
0767d847c6b5a4b47
04f6073817d7a8083
07179847f6c574c47
05360727874727678
0646d7d7b69524d4c
055616c6c6a6b6e6f
05a63767860504a48
04f5d656060646669
04e5c7074604a4346
04d545b56555d6566
04c5263655c494747
04e50545554606b6a
0525454514948444a
04f51534e505e6e71
0595249403a3d444a
00003000400110016
001d401e301ed01ec
001ef000500090007
001d101d701e301e1
001f801f001fb0013
001c101c801e101e8
001e301f400030007
001cb01d501cb01d5
001e101fc01f0000d
001c401cd01cd01d6
001d801e401e801f6
001a901c301bb01d0
001dd01ea01e701f5
001a101b301b501cb
001cc01e201e101ef
101ae01a901af01be
00000000000002904
0a7a5a6acb0bdc1c3
0a7a5acb3c0c6c4bb
0b4afaba9aebbc2c4
0a6a1a4acbfc3c3bc
0b6baaea8b1c1c9cb
09c9b9dabb7c2c2bb
0b8b9afaab4c4cfce
09b9c9ba8b4c2c1c0
0bdb7afaab1c1cfd3
0a09ea1a7b4bdbfc1
0bbb6adacb4c2d1d5
09c999ea2aeb5babc
0bbb7aca9b3c7d1d0
08b898a97a5aeb4b8
0b7b3aea9b3c5ceca
076727788a0afaeb2
0b0b5b2a8aab8cbc7
06d748a9aa6a6a8ac
0abb0b0a5a8b2bbb8
06f768ba4b1adaaab
0abaeaca6a8afb2ab
0727890b0bfbbb1af
0b4b0adabacb2afa6
0717995b3c3c4bdb4
0bfb8b5aeb0b2ada7
0727a90acb7bdbdb9
0c0bdb4b5b5b0aea1
0767e8da2acb7baba
0bab5b1b1b6b2a59b
07b7e8da0a8b3b2b0
0aca9a6adb3aea195
0848a93a1aaada69e
00004000400000001
00017000f0012000c
0000a000100010001
000150012000d0010
00008000500000000
0000f0011000b000b
00007000101fd01fc
00011000d0009000b
00004000201fc01fe
0000a000300000003
00000000101fb01f7
000010006000401fe
0000201fd01f801f8
00000000301fd01fe
001ff01fb01fb01f5
100070001000201fb
00000000000002a04
04859646b6d6f7a83
0534c49473e39393e
04d5d6d7474717b8a
04446494644414045
050626e7272717b88
0393f414344444748
05660686e6c6d7682
03b4446474a4b4a50
0565f6a6f716c7285
04b58595a5c565451
05c626b7779777b8b
059686a6e69645f5a
0636d7679777a838d
05d676b6c716d635f
06f7875726f6f7b86
051585c5b66676060
06b716c625e62697e
04848494f555d6165
0696561585457677c
0484a4a4a52596467
06865645f5b64718a
05958575456606a6d
06c6c716f696b7993
0635f625d5b636c6d
06f72797a75707993
06963625d5b656f6c
06c787d7f74717c94
06c645f61626c6d6c
0768187867a768192
06e666364676a6d68
07a8b908b817a8396
0776b6d6b6a676769
001e301e501e101df
001d501d701d001d3
001e501dd01e201e2
001cf01d001d401d4
001ed01ef01ed01eb
001e001d801da01de
001ec01ec01e801f7
001dd01dd01e601de
001ee01ef01f601f4
001d401df01d801db
001f301fa01f90004
001e001e301db01e2
001f9000301fc0004
001e801e201e001ec
00006000a00020008
101e701e801ee01ea
00000000000002b04
0b3babbc1ced7d3c7
0acb1b1ac9da2aaaf
0b7b8bdc0caccccc7
0a8aab1aaa1a5b0b9
0a7b0bdc1bbb7b8bb
09da6afb3adadb0b1
099a0b1b8a9a19ea8
099a6b3b0ada7aaa5
09095a6aba0959492
09fabb1aba1999795
09297a1a5a39c978c
099a8aea9988c8d92
093a0a7aaa79e9588
0929fa8a89a8f8e94
09ca1a6a9a5a29687
08a98a8a69f989398
08f908e9398999285
080838e8c87878e95
08a84848e9094928a
0727781848081868c
0888785848d8e9391
0656674797d79787e
08e8985848c8e9294
06662677270707681
0978b848288878b87
06e605c6066707d8c
094857b797a76777a
07a665f61626b7a8a
07f7a736e6c6f6972
07c726e6a65676e79
06d73716c6d717376
0827d7d7970676c6b
0002e0025002c002b
0002900300023002e
0001e002700210027
0001b002a002a0028
0001800200024001f
0001a001b001e0018
00013001e0021001b
00010001900190016
0000a001100160014
0000700040001000e
0000d000a000f0011
001fd000101fd0003
000090005000801ff
001fe01f601fc01ff
001f801f801f901fb
101f201fa01f201fa
00000000000002c04
07f706d5e58565150
0b7bcc2c8c9bbb09c
07b6e6760595a5857
0bab8c0c6c0b0a596
07467636259595c58
0bdbbb9b2aca09083
0716764635e5e5e5a
0bbb8b0a5a0958b81
0796b686c6968615d
0bbbaa89b9f9a9485
07969636362635d5e
0c2b5a29a98979789
073635a5a57555355
0c1b5a7978b8d8b81
0746c605a52525354
0c3b9aba1908d8e87
084796f5d54535855
0d4d2c7beb4aea796
08e817a654f515657
0ece7d9d5d2cabca5
0a48e8a6d4a465050
0fffbf0e6e7e4d9bb
0bba4956c44373e43
0fffffffbfbfaefd7
0cdb598683b27272c
0fffffffffffdf6e3
0cab5986939201c23
0fffffffffcf7ece1
0beae9c6d3f271f1f
0fffff9f4f4f0eadb
0afa69c764d312422
0fffff4f1f2ebe0d4
001f801f101e201d2
00048004b003d0030
001fb01ee01d701d3
00044002f002e0017
001f601fa01ec01de
0003f0029002e0019
001f401dd01cf01be
0003100320010000d
001f001d801d401c7
0004c0041002a0018
001d701e201c301c3
0004a001f001b000d
001db01dd01c301ac
00031002c001a0004
001cd01d101c701bb
1003d001a00230016
00000000000002d04
0b4bec1c9cfcec6c8
08b8e949999958d9d
0b5bfc2c5cecfcdcf
0818c94999891919f
0b8c0c2c5d0d6ddd7
0787d889397989ba7
0bdc3bebfcbd7e2db
0757e8b969a999cac
0bebcb7b9c3d3dbd7
076829ca6a29999aa
0b3bbbdc3ccd0dcdb
0798da9b3a89b949f
0afc3d6e4e1dfe6ec
087a0b7bdb8aca19d
0bedbf7fffffdffff
0a7b8c9c8c8c1b5b4
0e0fcffffffffffff
0bfcad4d4d0ccc9c9
0feffffffffffffff
0c8cad3d6d8dcdde9
0ffffffffffffffff
0cbc2cfd7e1e8f1ff
0ffffffffffffffff
0cdc1c8d6e0e8f8ff
0ffffffffffffffff
0d1cbcdd8d9e4f3ff
0ffffffffffffffff
0cdcacfd2d3dae2fb
0ffffffffffffffff
0bbbdc8cbcfcfd0e9
0ffffffffffffffff
0b8bfc4c7cbcacce2
0003a00410055004d
0000400050023001e
0003d004600530059
001f0000500260030
000350036003e004c
001ee0018001e0017
000250041003a0056
001f70012001a0011
0002e004c00460062
001e6000401f70001
0003d003d00520054
001dc01f701f0000d
0002e00380049006c
001ee01f901f50009
0003c003d003f0063
101d301df01f901f7
00000000000002e04
0776e68676a757874
0958b807c72747973
0686161646f78796e
08377716f68646662
067686a6f777d796d
0796b656b71726d65
0686f71747577726a
06e666367737b7469
06c706a66666d6d6b
06d6a636672766e67
06d71645959636764
06a66686a6d6b6263
06d6f63585756585a
065616466625d5658
066635d5856555454
05e5d585656535250
02f38424c42383639
0454445413b3d3c3b
03e45595f57443f44
042474d4e4b4f4b46
0646f7a7f72605a62
0434a58646d706966
0858792938c878889
03c475a74828a8a84
08d919493959ba1a1
03e3d4f6d8690958f
09295938a8e9aa5a2
03e3e516f87999a96
0a3a0948c8c909a98
044425b7c8d98a0a2
0b7ad9f8f8b8e918d
0484c687e8b96a5ae
001fa01f101f101e9
0000301f601ec01ea
001f301f201f101e4
001ff01ec01ef01f0
001e701da01e601e6
001f401ea01f501e6
001ea01de01d901d0
001e601e301dc01d9
001bb01cd01bc01b5
001ce01d501be01c5
001c501c701b301b0
001c301d001c001bb
001b401b201b401b6
001be01b701c001b8
001be01ac01a3019e
101be01c101ae01bc
00000000000002f04
076736c615f647283
08991999c95949290
078746e615f65646b
08f929da097949193
07a77706463625f61
09498a5a9a197969d
07e80776a65655f5c
0949ea9aea49a9ca0
0838078726f676260
08b939fa39f99979b
0847e7a75766c635d
08a87888f8e8c8c8f
07e787073756d615e
08c86818489888989
0736f70727069645e
097908e9192938f8c
07e8685827b787372
08587898889898781
0848b887d77767070
0868e919494938b82
0868787817f7b746e
08a8b8f9895908784
0898b878887827770
09085848d928f8884
08c8a8c8a87827c75
09886808894958e87
08b8586848584817a
09a8d898b9b9c9286
083787780898c867a
0918d90969b988c80
07e76757c8a8c847d
082818c969b8d8479
001fa01f301e901e8
0002b002400150010
001f701f401ed01e1
0002100250013001b
001fc01f501f101e7
0001e00260018000f
001fa01f301ed01e2
000290021001c0014
0000c000301fb01fa
00013000e00070007
0000601ff01fd01f5
00013001400080000
00007000201f601f5
0001b0009000d01fe
0000901f701fe01ea
10011001300100002

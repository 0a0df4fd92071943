00000000000004004
08b8b858482775c41
0807b756a69767c86
0868483838076664c
07e786e6667717a7e
078797b827f7a6e5d
0827a6f6666687073
06b757a7e7b76736e
0837f766c6364676a
06b707c7d7876797e
07e84807a706f6c6a
06e727d827e7b7e84
0758188877e7e7a76
071757c8388878788
0727f87898787827a
07a797a7e82878988
0707b838a8a88827d
0808180777b838886
06f777f8a8684827d
08a8d847574788187
072737c8589847d7e
0848b847674767c86
073777b84887f7678
082837d76797a7a80
076787883877d7578
07e7e777e827d797e
07973767d7e787379
07d7c7b8189837a77
07c7470717874767b
07779808689807470
081796d7375767575
0727a7f868478706b
0837e77787b7d7774
001d101e001d901d8
001d801e901ec01dc
001d701d201d101e0
001e501e501df01d8
001dd01e101d201d6
001cf01de01e901d7
001cc01cd01d501d0
001e201e301d701db
001d501d301d801c7
001ea01e701e001da
001c501c901c501c5
001e701d901ec01e8
001cd01ce01c201cf
001e401d701e601da
001ca01bf01c101d3
101de01d601d601e1
00000000000004104
0a8a3a09f8f838280
0c7c3c7c5c0bac3c8
09a9898998a7d7773
0c6c7c5c5c0b8bcc2
08484898a817e7779
0babfc1c5c1b6afa9
0797e86827a7c7f86
0b3bec7c8c6b2a79e
07f888d867b7a8087
0b0bfc8d1c7b5a7a4
08a909387807d7f82
0b6becbd1c4b0a3a6
08e908c8180848180
0b3bac7cfbca59796
0929082787b85867f
0a4adc0c7b3a19192
08b8b847c838d8881
08f99adb2a79c989f
09b928377777e7f75
09099a6b0a8a29ea5
0a49b8c796e72786f
0a1a8adb2afaba3a7
0a59b8c7a6e737973
0a9a8a9aba7a8a5a7
0938b847874737a7a
0a59c97999a9c9b9c
07c7a777475757c7d
09d978f8e9294908c
0706e6972777d7f80
09c959494918f867a
0706f6d717d828684
09b989790928f7f73
0001c001700070011
0004c00490034003f
0000e0012000c0000
00047003300330031
0000b001200020002
00038003c003a0038
00019000001ff0000
0002f003e0037001e
0000b000b000f0007
0002f003100300024
00019001000070002
0002f0037002f001a
0000f01fd01fa01fb
00027001f001b0021
0001001f7000001f2
1002800290021000f
00000000000004204
0787c7d777c838683
089938b8178797670
07374716c74808480
089918c8381827c72
06f6f6d6b747b7d78
08482827a807f796f
06a6b6f6b6f737772
078747371797d746e
063676d6763697677
06f6b6e6f777a776a
06a6a6d6960677278
06c70777f827e766f
077767a736a66727a
0656c7886847c7573
08083807d79737a7b
0696b7684847b7378
08586828586878387
06f6d6e787d7d7478
085878283888b8688
0726b686c767e7c7c
08987857f7f7d7d7d
0726b646370797c82
08f8f7f78706d7275
0766c666265717d86
0978f80726c6d7277
07e736e6b6b717e90
0998c7d706e737a7c
0857f807a7479858f
09488776f75788286
0828582807d828691
08d81746d74798183
07f82817e807e848d
0002f003d0034002f
00033002d003a002f
0002600250025001f
00029003000240025
00028001c0017001a
000330027001b0025
0001a002100270018
0001f001b0024001a
0000e001c0015000c
0001d002c001b0016
00010000801ff0003
0002d001600200012
00004001101f90000
0001e0015000d0009
00009000401f401f2
1000f001400110004
00000000000004304
087807e7973635247
08f8a80726f788c8f
07e7d7b77736a5c51
09392887d7c8b928e
0797a77736a656259
08b9598958f959388
07b7f776f69636661
08995a09c95948d82
0817e736967696b6a
0858f9b958a848484
075716862686b7174
07d848c867c767c7a
0675b5a636b737778
0777f7f807b746d69
0635f5f69767e7d80
07d8082817e726863
07075767882838482
08889887f7c706b6e
0818e8e8685818382
0908e89807d77737b
0868f938e7d777a79
097948b88817f7e7e
0888e938778767776
09e9d9693948f8684
08d8e8b817a7a7d79
09da0aaaeaea5958c
08e91898585898c85
0a3b0b7bfc1b9a38f
08d8d8c8a8f959793
0a8b4c4c8c8beac9b
091898f9294959493
0a8b6bec1bebdb49f
001f401f701f001e1
0000f000900010008
001f901e801e001de
0000c00170005000d
001fe01e901f101ef
00011001200020007
001f701ed01f501ed
0000d0009000701ff
000110001000501fe
00007000001fc0008
00000000e01fe0002
00016000201ff0002
00010000101f90002
000140015000f0004
00004000b01ff0005
100150018000f0009
00000000000004404
07b79778084807f82
06b757e8583837f7f
07e7271787a818086
0656e7a8181838685
07e746e6c71777d82
06364737d81868a88
07d7b71666370787c
063636e797f858684
07e7c6a605e697573
0656675807f7e807e
07e776860616a7577
06b738287847d7a7c
07c73646169787e7e
0727c878a817f7e80
07e746a6b7480818a
07e858d8984868688
081766f6f7a7b7c85
085858886898a8989
07b7b7578776f6e7d
0847d7c818883807e
07d7d807b706a6a7b
07a766e767f7f7d79
08182827c73707c87
0766f6a67717b8180
07f7f858582818b90
07a726867707f8987
0797982898a8b8e8a
07879747577838d82
076747c848a898780
0777b7e8183888a84
07570717c7d7d7675
07a7f837f7d878882
000220014001b0008
0004c005000390037
0001600180007000f
0004a004b0039003c
000160014000b01fb
0003e003e0031002b
00015000d000c01f8
0003d003000270024
00022001a00120004
0003e0032002f002b
00014000201f901fd
000390030002e001f
0001101fc000701fe
0003d002400260023
001ff01fd01f301f7
10029002600130013
00000000000004504
061482e2627364749
0686b67666d757772
0624a382e3541525e
0696b60626e757473
05f524943424d626c
05e5e616062626868
05f5e5956565f6b6f
04b50575d5f5c6065
05c615f5d5c676d6c
03e4453616867656a
05d5d615d565a5e61
03d4357676b6c6a6f
05e6160605854535b
04d5867716b6a6b73
066676a6d64585250
06a707e7e706b7179
05a56555a58473222
05059605c524f5559
05652565a5d523a26
05d5b575650505355
04948485259533d2a
0534d454244484850
0404042474d4b3b2f
048413d3c3e414349
032393d4348443637
0413a3d4043434140
02d38403c3a3e3a39
0413d3c4244423935
02a3939342d323733
04c413e3d3d372d28
02c31322622282e29
0524b3f3d3e3a2d23
00010000a0014000e
000250010001e0016
00004000301f70001
0001500070002000c
001f901fe01f901ed
001ff0003000a000d
001f001f601eb01ee
00009000401fb01ff
001de01d401ce01c3
001d401d801d401dc
001cb01c101d101c5
001ce01d001cc01d3
001b601bd01bd01c1
001c101cd01d001c7
001b401b501ae01a9
101c701c501bc01b1
00000000000004604
0818080817b7d827e
0b2b1afb1b0a79a8d
08a8889837d7f898c
0d6dadddbd7c8b79f
08f8d8f8a8382898b
0f1f8f9f5eadfcaa9
093888a8881828b89
0f6fefaf1ece5cca9
08f83807b79818484
0f6fcf0e6e9e5d4b0
094807c7677797f7e
0edede8e7e8ecdcb7
0957d75777b7a7a76
0e6e6e8eaecf0ddbc
08f7875757b7f7d76
0dbdde1eaf0ecd8b3
085797373767c7e7e
0dee0e8ebe9e5d1ab
07f7774727178787a
0e5eceef1ebdec7a0
08173737575706f76
0fbf8fbf3e8dcc3a2
08876717a7a737276
0fffff9f2e8d9c6a5
0917c7579797a767a
0fff8f0ebebe0cbae
09882787a7b7d8282
0f8f2ecf1f2e9d1b6
08e7b777d7b7e7b78
0f9f0f3f8f9edd5af
081737783847b6e68
0fffafdfefceed1a7
0000501fc000301f8
0002a0015001c0010
001f701f301e901f6
0001c000f000f000d
001f701fb01f701ed
00012000d000e000c
001e501e701f201da
00013000800090008
001e701ea01e701e6
001f401fa01f001f8
001e801f001de01df
001fb01f201f501f3
001d801d701e401cd
001e501eb01f201da
001e301dc01ce01dc
101eb01de01e701d6
00000000000004704
0afa6a49fa6b8cad5
09da09e99989ba8b3
0b2aba5a3aabecad3
09b9f9d9b9ea8b5bd
0b2aeaaaeb9c9d2d3
09da09795a1acb3b5
0adb7bec5d2e1e6e9
09e9b979aa6aaada9
0afc6deeaf1faffff
09b9a9ea7aeada39d
0b1cff1ffffffffff
0989a9cabb1ab9f9e
0b5d2f8ffffffffff
0a19b9ba5a7a5aaad
0b9d4ffffffffffff
0979194959397a8b1
0bde5ffffffffffff
07e7b7f80828491a0
0b9e3ffffffffffff
06c6f747776778191
0a9d9ffffffffffff
06f6f726d6c6e7789
0a1ceffffffffffff
06f73746a6c697180
0a3cbffffffffffff
06e707474726e7383
0add4fcffffffffff
0726e6e717b7c7a8b
0b7dbfcffffffffff
0746e686a777e8295
0bddef8ffffffffff
079716a6770768197
0002a002f003c0045
00029001a002a003d
00023002500400032
00019001a002d0031
0002b003200280034
0001d002700300027
0001b0020002d0035
0001e001a001d0033
0002c002f002c0045
001ea01fb00040001
0002000250032003e
001f201eb00010003
0001a002f0039002c
001ea01f7000401fc
00021001b00220035
101f301f0000001ff
00000000000004804
0917e716c76848d89
04a6f8078717a8892
087827a7886919184
02e5161605e667882
0838889888c938c86
01535454547586c79
0868987858a898685
00426343844566a79
0827f797c7d7f7b80
00425343a455b717d
07e7970737778767c
00b24343a47617b86
07e77727579777374
00c2233394c6a7e85
07c7a797a79767372
008202f3a4d6e8487
07d797b7d7c7a7776
0061d2c354a698386
0807677818683807a
00d1f283648658186
07f7678848b887f7e
018222d374a6a828a
07c787f878a827d7f
01729323e55728585
0807e828b857e7c7d
00f29384057737e82
07e828483837e7c7c
0041f35445a6d797f
07e7f7f7f807d7575
0001a3541586b7778
07a7a7f8183787172
004253846576a7476
0000501fc0010000c
001f501fd01ff01ff
00005001200030002
0000701fa01f901f7
0000900030004000c
001fe000a01fe0002
00011000c000c0007
001f7000501fa01fe
0000a000c00180016
0001a0021001b001a
0000d0011000f0004
0001400160010001a
00016001200160009
0001a0022000f0013
0001b000d00130016
1001b002100200016
00000000000004904
00a11060000000000
02a2f3f3c2d211916
00c14110000000000
02e2e3836251c1a1a
00d15130000000000
0312e2a241c191c1e
00c160f0000000000
0333029211e191c1f
00f0e050000000000
0342f2928211f1e20
01410000000000000
03026242a28231d26
0100d010000000000
01e19192126231a1e
00805000000000000
01c161824261e1417
00000000000000000
0271e27302e201515
00000000000000000
029202b3434241206
00000000000000000
02d262d393225130a
00000000000000000
0312b3435281a1211
00603000000000000
0312f302c1a0d0d13
00200000000000000
0312c2a22120a0a0e
00800000000000000
02d2a27221a151211
01f14040000000000
03d3e42403934312b
001eb01ee01e701ea
00009001401fc01f9
001ef01f401e101d9
0000901fb01fe0005
001e301e101d301ce
0000e000b01f801fd
001d901e301d201c8
001f701fe01fb01e8
001d601cb01d801d0
00000000d01f801f7
001ce01d301cb01c7
001ff000401fd01f2
001d501c601ca01b5
00006000401f901e6
001d301c201b401bb
101f001ed01e801dd
00000000000004a04
07c7e7e7e767a8384
06e6d72787a747379
07c767677777f817c
07675797e7d7d7f7e
0787574777f837e75
072787a7b7c7f7e7b
0847f7c7e817f7b73
06f747679797a7e84
08882818281807874
0676a6e6f71767d87
07d787e7b7c797b7c
0676b6a6b6b727b7f
06d6f787d787d8080
06e75736f6d6c7170
06b6f7c827e807f80
0707f807a746d736f
077787f84817e8181
074838b857e787977
07d837e7b7a7d7f82
078828586837a797a
0747c7b767476828b
0767577777872696e
0596c73757172828c
0716e6d6d695b5053
04e5d6f7671737e8d
06a6a6b6860524648
0515d6672777c848e
0606264655f53504f
058616c77838c9196
05756565654505155
057646f7b848f9091
04a4e4a4845454d52
0000a000a001f0017
001e801fb01f801f8
001fc00090014001f
001d801e901e201fa
00005000301fc000a
001d401e301e001df
001fb01fb00070006
001d701dc01d501d8
001f3000501ff0002
001c301c001be01c2
001ec01f801f9000b
001b501bd01b401ca
001e801e601eb01f3
0019b01a801aa01c2
001cf01db01de01ea
101a101ac01a501b7
00000000000004b04
067626b706d6e747b
06c7486908b7f726c
0666a6d7978797a7c
0767c868b867e776d
06f727b7f7d7c817f
07f7b7f7a79747a72
0777d838b88828381
07d75716e6b6a7276
0747d899094887e79
07976706f68656a71
07076849294877871
077778383776c6d6f
0717080929082726e
079819193897b797b
06c6b7c8a8678675d
075788c968d817d7b
0666a7780755d4a42
06e717d827c79776e
06469787d6849322b
07b777c77746e706b
06f747c775e3d2928
08d87858279737171
07a7b807a63442f2b
08c90918f8b817a79
082808678684c3732
082879598948e857f
08585867967524439
08685939c9794908d
0908e867961504840
08f8b8d979a9c9694
09893908066504d49
08a88889298979695
001e801e901e001f1
001ed01fc01f801fc
001f101ed01e401f7
001fe000201f70006
001f701fb01fc01ee
00002000701fd01fb
001f8000101f60006
00008001100000002
001f7000300000007
001ee000101fe01fe
001fd000900040011
000050007000d0007
00004001a00180011
001fc001200080008
00018002200110025
10007001000120012

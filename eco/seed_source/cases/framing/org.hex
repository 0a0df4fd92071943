00000000000001004
071727d898c7d6e65
06d69717f8276686e
07e7e858b897c6f67
0746e727c7e776f77
082858b8b897b7073
07f7a797b7b75727a
07e828689857e7474
08a837978756e6b75
077797d848b887e79
092897e736e65636a
07172747b8a948d82
08d857e71695e5e64
06d7271798895948a
0817b797167626369
07172777a838f928a
0797776716a686970
07373757781888986
07f787a75716c7276
0797573767e848b83
0817d807e7a767b7d
0807c79787e898c85
07f7c7d8584827f84
08182817e868a8b84
075717b8b9086807f
0767b808387888278
06b707e9192847a75
0737882878c887d6c
06a71848f8c7d7672
07a78868a8c85796a
06e7583898981807e
0847f888f8f837b6c
07a7a7a8084878c87
001d901cd01ce01c0
001e701e801da01d4
001d001c701d001c0
001de01e601d401d7
001cf01c901cd01c9
001df01ea01dd01dc
001dd01ce01d501cf
001e701e501e401d5
001c201ca01bc01c4
001fa01e701f101ec
001c401cd01c901b2
001f001e501e901de
001c901c001c301b3
001ee01f801e901db
001c801d101c501b8
101ea01e501de01e3
00000000000008004
0817b7b7b76767c84
08d847a767b838988
07d777b7f7b767a82
08682808185878885
080787b827f75737a
08584878987868686
0837d7b7d7a716c70
084868a8984808084
07f7f7b7875716e71
07f838685817c787a
07a7f7d7976767577
0777a7d7f7f7a7474
07d807e7b7978777a
07274767776757477
0807e797573737377
0737576736d6d747c
07c756e6a6a6d7174
0777e7f786e6d757c
0756e6866686e7377
07a85888179767979
0726f6d6d71767a7e
07c8487827c7b7a76
0747576797f828386
07c7f7f7a777a7b77
07a797b81898b8989
078797a78777e827e
07c77767f8b8f8c87
06e757d8083878883
07873717a878d8b82
06a737f888c8a847e
07476787c8588867f
06f737d878b867b74
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
10000000000000000
00000000000001104
0b5aaa3a3aeaea495
0c7c1beb2afafb7bd
0b5aba7aab4afa698
0cfc7beb6b4b9bcc0
0bdb6b9b9babcb7a5
0dad0c3bcbec3c6c6
0bebebcbdbfbebea9
0dbd9d0c9cccdcbc7
0bcb6b7b8b7bcbbaa
0dbdbdbd6cfd0ceca
0b5b4afb3b4bcbea8
0d4d6d3d1cdd1d0c3
0b5b2b6b6b3b6b3a8
0ccc6c6c7ceccc6bb
0b4bbbcbab2aba69a
0c6beb7bcc5c0bbb5
09ba0a3a39c89736b
0ded3c8c1bcb4b5b5
08f9495978c7b635f
0d4cbc3b7b2aaa7ab
0817e847e72655f62
0ccc3b9b4aca7a2a8
08181817c6a62636a
0c2bab3adaaa9a8a9
0878b8c8676666a74
0c4bab4aaa9afb2ab
08a8e968f816f6c73
0c0bcb7afb1b9b9ae
07f848e918a7b7272
0c2c4bfbdbbbebcb3
07579858e91877770
0cbccc9c3b8b7b6ac
0000101f501f901f5
0001c000a00070004
00013001100030003
0001b000e00160012
00010000301fe0002
00021002500170017
000170016000401fe
00022001f001d0019
0000201fa01f101dc
0003a0030001c0025
001fb000101ea01e5
0003b002c002d0028
0000b0007000001fc
0003b002e00260026
000060009000701f8
1004e004100360034
00000000000001204
0837e7a7b8187827a
07b7573797a7c8184
0847c7b7d81868076
07975757d87878b8a
08681817c7d827b79
0787b7e828b909390
08d8585837d7a7b7c
07a82848d8c8a9193
094928f8d87838588
0889197968f898994
0a1a1a3a8aca6a1a4
0a6b5b4a79c93979d
0bbbdc0cdd4d5c6c4
0ced3c8beb7b4b4bc
0d9d6d4dfededded2
0dedfd2cdd1d4d7da
0eae1dadcebeee2d0
0dfe1d6d3dae2e6e9
0e8e2d7d2d9dcdbce
0d7dfddd8dee5e9e9
0e2ded5ccd0d2d2d0
0dce6e2dfdfe3e2e5
0e1ddd2cbcccccfd1
0e2e8e2dfdbdbdee2
0e1dcd2ccc9c8d1d7
0e5ede3dfdbdbdee3
0e5d8cec5c1c6ced9
0e2eae3dfdcdcdce4
0dfd8cbc6c6c7ceda
0d9e6e3dcdadad6dd
0dcd9ccc8ced2d3db
0d8e6dddad7d2cecf
00004001200130025
001e301e601ea01fa
00013001a001b0024
001fb01fe00090008
0002a001e002a0030
001f60005000a0017
00021002a00330034
00010000c000e0019
000170029002d0028
0001f002e0034002a
0002500260031002e
00030003600340033
0002c003b00400046
0003b003a00430039
000330040003f0052
100360044004e004c
00000000000001304
071727a88949a9790
0a58f8a867f766d6e
069738ca9b3b0a99a
0ae95867e776f6963
06c85afcbd2c8bcb7
0b298837474756f68
07b99c2e0e1d5cbce
0ba9e8175767a7672
08498c2dfe0d7d7dc
0bc9e8479727d837f
08495b8d9e2dedbdd
0b0988678767b8782
08393bcdbe7e2dbdf
0a0877c7978818385
08299c3e2ebe5dcde
09b817c777c828282
07d97c4e3e9e5dedb
095867d7a777b7d7d
0758bb9e1e9e4e0db
0928f8076767a7c79
0778ab7dae6e3dedb
0858c827b787c7c77
08295badae4e1d9d5
0718182827d7e807c
08b9ebddbe1dedbdc
058747f807c7c8081
08ca1bdd6e2e0dfe5
0556f7f7c7975787f
0849cbdd5dfdadfe8
05777807d726a6b71
07c9bb8d3dadcdadf
05e7c837c6e66686e
00010000b00200024
001e9000400040011
0000c000200170014
001ed01fa00020009
0000101fa000c0020
001e401e201fd01fc
001f901f500060004
001cd01e701f401fe
001ef01fd00060009
001d401df01e401eb
001e301ec01f7000b
001ce01c901d401d7
001e001e101f801f9
001ba01c301c701d0
001da01df01e501ee
101b901c301b901cc
00000000000001404
0e5eeebe9eef0e9e0
0dcdedfdbd7d2cdd7
0e9e7e0e1eaeff0e6
0e4e1dcd7d7d5d5dd
0efede0e1e6eff1ef
0efe6dbd9dce2dfe6
0f5ebddd8e0e4ecef
0f9f4e3dee0e7ecf0
0f5eddbd7d5e0e6ec
0fcfef3e3e2e8f0f6
0ece9e0d6d8e2eae7
0f8fef5e3dcdee7ec
0e2e6e5e2e0e8f0eb
0ebf0ede4d5d8dae0
0e0e8e7e9e8edeee7
0e4eae9e5e2dddada
0d2dcdcdfe6e7e5e6
0e9e7e7eeefe8dcd5
0b9c0c3cacfd1d8da
0e4e3e0e7e8e1cfbe
09299a3abb1b3b6bb
0c4c6c2c5c7baa999
0757d838b918f9194
09f99969798908173
0616b7174736e6966
07b70676d746f615e
04b5456524a443e38
0564e434850514a44
0323630292323221f
0322a22242e322d2d
021211c1414181b20
01a14101114181b1b
001be01c701cf01de
00196019c01b101bb
001d301d501e701ee
0019c019c01b101c3
001d501e301e001f4
001a401b801b101be
001db01f401ea0004
001b201c401c501c7
001dd01f201e901f4
001af01be01ca01cb
001dd01f901f5000e
001c001ca01cc01e1
001eb01f000040018
001c601cb01e501de
001f101fa000f0013
101c601d201e801f3
00000000000001504
0e9e2ded9dee4e9e8
0dfdfebecede9e6e5
0ccccc9c3cad5dbde
0dfdfdeded7d0c9c7
0a6aaaca9abb4bbbb
0d9cdc7c0b0a3a1a3
08a8d8f908e93918f
0ccbaab9a887b7782
06872747271706e68
0bbaa8f776758575f
03c4a504f484b4d43
0a791725744373537
01a222d2d27282825
091805c3d2c201518
00a10171912131414
08e78532e1f10090c
00e0e0f0a080d130f
08d724a29140a090b
0120c0703010d1214
081663f22140a0b0d
00e030002040e1514
07559351b11121316
0110500041115181d
06b51321710151a1b
0221b101a2629292a
06e50341d1922272a
04a483d3e46504e49
07560463432384246
06e6f67616b777069
08174625756545b66
081827e7e82878279
08a867d716d6f7079
00004001401ff01fa
0002c00200021001b
00014001400090002
0003600200026001a
0000a001600160006
0002c002c001e001c
00018000e00180007
0003100380028002c
00016000d01fe000c
00028001d00200013
00008000d00010000
0001e002e00210015
000190018000c01ff
0002c002b00250017
00021001600110001
10036002e0030001f
00000000000001604
0ffffffffffffffff
0b4c5daecefefe8f0
0ffffffffffffffff
0b7c5d6e1ecf5f7fb
0ffffffffffffffff
0b0becfdce9f9ffff
0ffffffffffffffff
0a6b4c8e3effdffff
0fdfbecdfdee4e8f0
094a6c6e5f7fdf9fa
0e4d5c2b3b3bdc6ce
0879fc0ddeceee7e6
0cab4998e8b949eaa
07b92b4c8d0cccfd2
0ae957b6c686b7178
06f88a4acaea9b5bc
09d7e6a5d504a5055
06b828f949396a1a9
09474615146404045
0717d8687848f9fa4
0836553463a393d3c
0747d807f7f8c9f9c
07858483c3a3a423f
0717c82838386918d
06d55403c3c44483e
0757e878a8884807b
0664f3b39454c4c43
07379808687857b73
05f49363a4e595d5a
06c6b6c7680848374
06c5a4c5262737c7f
0645d5c687f898c81
00040003700520056
0001a002300250024
00035003400430043
0001500160017002b
00037002e00410049
00004001900140018
0002800250036003b
001f9000b00080010
0002d003c00340038
001fb00000005000f
0001a00300031002e
001f6000901ff0012
00027002c002e0037
001ff000001ff0004
00017001b002f0035
101f201ea01f7000c
00000000000001704
06e6c6e7782888886
0857b6d6d73746d6e
06e757a7a82898480
08275696e70726d67
072787c7b80827d7a
07c6e66686e6d6b6c
0777f7f797c7b7b78
07d6e6663676a6d74
082817b7b797f7c7d
07b776f686a696d78
084857a77777e8687
0838380787374757a
07b7b756f6d778689
086898c8a84837f7a
07472716a687a8689
0818a8d8b8887837a
072716e6a70808786
0838b8e8485878177
07374736a74858a85
08791928886868378
071727773787e8081
08d95948d87858578
06f747c7874707675
089908e8885857f72
06c757f766f6f6d75
07e7d777a82827871
0768282766e70717a
07968656e7b7c7772
0828683786f70737e
078645b657582837e
08a897f777573747e
07b6a616472859092
001ca01c101d001da
001a601a301ae01b8
001c701d401db01d6
001ba01be01b101bf
001cf01cf01dd01d6
001b401b301c301ca
001d201e001e201e7
001bd01bc01c301cd
001cd01d101da01d9
001c701c501d001dd
001d301db01e701df
001d801ce01e101de
001e401dd01f101eb
001db01d601ea01e1
001e001e501f201ed
101e601e601e001f8
00000000000001804
085857e7c7a797c80
04e4a434d5a5c6471
083848382857d7b7b
058525053555a6271
07f7e818b8b858182
05e5d575650575f73
08886858f918e8785
0595a534e4b55697d
08e8d888c928e8385
04f50514b495a6f82
07f83858d91878388
04e575650525c6c79
06d7983878b84838c
0585a5c5a5c616262
05d6b7b88898a8b8f
0575c6064686c665a
05962738594948e8d
0575a5f6b78807360
0636471859a9e988d
05b5e657482887b69
06f6f798597a19d92
06461677982888179
08682817f8a929696
0736a6b7780868b8b
09e968b84868b9092
07f706c707885949f
0aea3938b888d8e90
085776f6c778999ac
0b4a2939094949898
0878478777b8fa3b3
0a69e8f929a9aa09e
08b89817c8293a5ab
001fd01f601fd0008
001d301c601d801e0
001f6000200110012
001da01d801dc01e1
00003000400180015
001cf01da01d801e9
00007000600160010
101e401ee01e201ea
00000000000001904
087847872757f8583
0847d776e70768185
090877c7a7c838381
08a7c7068626e7f8c
08b8784808084827d
08881736762687888
08287848782807779
08c837a74706d707b
0767f81827c747275
08e85808181797270
06f747c7e7a71707a
08a8082878b86746e
070717a7c7874767b
08981838689887a74
07570747a77767981
08a8586828784837e
0766e69706f747a85
08b8a867f7e878683
0796962656c707e85
08b8f867f7b838585
07b736a656c748185
08b908d847f7c8280
08180796f6c787c81
0878e938e837a7c7f
0828685776e6e757d
0888d97948678737a
07c89877769676d79
0909392958a767077
07a84877a6f6b6b73
091908e8f83756f74
07c82888479746c7a
08f8c8585786e6c72
001f501e301eb01e9
001cf01d701c801d6
001e901f001e401f2
001ce01c601c601d9
001f001ef01e501f1
001d601cf01d101c9
001f201f601e901ef
001d101d401d501cd
001cf01d501dc01e0
001e601e101e601e1
001e101da01db01cf
001d801ef01de01e7
001e001da01da01d6
001df01e401dc01dc
001ce01d801cd01d3
101ec01e001ea01eb
00000000000001a04
095918995a8b3b9be
0aaa1999087848893
0b5aaa5a6b4bfc6cb
0a7a3a39f9d9aa6b1
0c0baaeb3bfc3c1c3
09b9fa1a29eaab8c3
0bdb7b2b5c0c6c9c5
09b9e9e9ea1a7b2bc
0afb1acadb5c2cdcc
0a2a2a6a6a8a6a8ac
0a5a8a1a3acbbc8c7
09f9fa8b3b2aca5a0
0a8a8a09eaebbbbc0
090939baab5afa59f
0a5a59fa3adb4b4b5
088888b9aa2a7a4a3
09b979a9facb5b2b4
08183868a91969b9c
08e8f97a3b1b4b3b3
07f7d869190949696
087868fa1b5b9b3a8
076758d9c9f9d9592
0817f8297a9b2a69e
07b7c92a0a6a49c8f
08078828f9ca6a49f
0868d9da1a29d9b90
081808998a0a3acae
089929ea59d93918b
08c8d99a4aaabb2bf
08588979c9e948e8f
09b9fa6b1b1b0b8c1
08485919c9f9a979f
00033002b00320040
00014002600210026
00028002c0035003a
000110024001e002b
0002e002b0034004a
0001a0023001d002c
00034002d003f0040
000190020002d0025
00017001b002c0031
0001200190017002a
00018001f00310031
00006001a0026001e
00011001a001e0028
00018001b001c002e
00011001800300038
0000600140027001b
0887d80fdf39d82d5
136d78f51095f916a
00000000000001b04
07c797a7569677687
0808b8e826d708293
0837f767168656d7c
0879292816e758796
087796d67696b6d78
08b938d7d71789095
0837264656f757b7f
0888b8b7f787e8f91
0806e6a707f8a8f8f
08d8c8a82797f8b88
07f787c868b94999b
08e8d8b84817e8486
08483898d8c8d9493
08c8e888a8a858884
08083858684848e8e
08687858b908e8f88
0887f81848d949d9b
0787a818b999a9086
08176777a8d949999
06e727681969a9281
07d7b757a8d9a9999
0706b6c789195897b
07f8480818f949490
079756d75888c7a72
08187868789878382
07f7f74747b7c746f
083898d8c84837f7e
084877f7c77797977
0899394918b858685
07d858787827e8484
092979890878c8f8a
083848b8a87848a8c
001fc000601f90006
001fc000d01fd0011
0000601f6000c01ff
00007000d01f9000d
0000401fc000b000c
00007000a00000003
00006000201f701fb
00001000100050007
0000f0006000a000a
000000003000f0002
0000a0004000e0013
0000001fa000b01ff
0000801fe000b01ff
0000c01fa000001ff
00005000b0007000a
1000701ff01fa0005
00000000000001c04
0616769737a80817d
07f73656766615458
06f75797d8791938e
0776e686565645e67
0737c8286929c9894
065616060676e747c
06e767e868c949592
062656a6972798588
05e646c727b89989b
06365656a7073797a
03e4a555f6982949a
04e4b4f5153515252
01f2f3b475e7a9096
0332f2f2c28262225
00a192b3e5a7b8c92
01c1c1a1616100a09
00209163262899391
00000000000000000
00408142f5f889892
00000000000000000
007060f2857849392
00000000000000000
008050921537e8d8d
00000000000000000
00e090c24557a898d
00000000000000103
00f0e182b567f8c89
00000000000000000
00d0e1b31547b9390
00000000000000000
0101219294f7a9392
10000000000000609
00000000000001d04
055605c5d62656162
0272b2f2d2f37393f
051615e62676f7071
02e3938333137393d
05569706b67747d80
03b3e373235393d40
05e6e7876737b8586
041443c34353c434b
0616c737b83868983
0404345413e414f57
0686c717a8b8d8a80
038404a5049495560
07272787d888c887f
03d3d495756525c66
07d82828081848584
04c4449575e606975
08c8d888686888e8e
06858525b666f7e88
090919a9b999ca1a4
074686063707d888d
0919ea9b4b6b9bbbf
07e7e7b8088918f92
0a3a8b8bfc8cad0d1
08e9598989c9d9b9d
0b1b6bebdc4cfd7d5
0a3adb6afa39ea0ad
0c4c3bebec3d0d7d7
0acbbc1baa7a1aec1
0d3cbc0c2ccd4d6d2
0b9c3c9c3b8b2c5d4
0dcd4c8c2ccdbdcd2
0c1c2cdccc1c1d1db
001e701df01ef01e8
001ac01b701bd01b4
001e601f601e701fc
001b501b801c201c1
001e701f500050001
001b701bc01c101d4
001ef000300080002
001c301d201cd01cd
0000100010018001a
001ef01e701eb01fd
00005001900210026
001f101f1000801fe
00013002000190025
001fe000001fd000a
00021002b00280026
10005000d00100015
00000000000001e04
088847c80807c7d87
0828b83767278818b
0898076787a797884
07e847f7872757f8a
0877e787576767a81
06f7477717377848a
091847b787372777e
063686a7174808b92
0938f847770757e81
05e6366676f808a92
0938e87776e748387
0696868686c78818c
088877f7670768789
077766f6e71797981
07d807f7d80848c8d
08181787374736f75
071797e8890989995
085827e7876726c6b
06b727b91a1a39d9e
087837a7877746f67
06769788ca1a9a6a7
0837a74737576746a
06d6b7689a4afb0ae
07e716a6b6f70726f
07972788aa7b4bcbb
07c736568686a6f76
07d7777859cb1bbbd
07d786d6b6c6b7177
0767875808fa0b0b9
0848278797a787577
0717275808994a8af
0888383888a817a75
0002f003800350044
00013001e001a001d
00022002100320034
001f6001100150023
00016001c0029002f
001fd01f80014001e
00008001b00210039
001eb01f701fb0009
00024002c00370044
001f20003000e0011
0001d003200290041
001e601f500090005
0000d00290026003e
001e201e8000101fc
0000c002400180032
101de01f101ef0006
00000000000001f04
0574a4a55666e7581
04a4f4b4044516566
05246495150505766
04b52493f45526064
0524a494c44425263
0424945414b5b6660
04c474e4d46455d69
03a3b3f4455676b62
0453e4e5853576570
0373d454c57666d5d
0433b4c615d5e606c
03f434a505d6b6d5f
04d485667655e5d64
0464f575e69727164
05855626e6d605a61
04b545c616d78746a
05f5d68736a625e67
04f585b636a757872
06d636b766d676974
04e565b5e5d6a7d7d
07a72767b7771737c
04d575d5b59657883
0847e7c817c757879
05358616260637988
086827d7e7c7a756f
05860676b656d7d88
085827a7b7e7d756e
05a636c69686e808a
087807a7683867a74
0636b6a6a6a72808c
08b837b7d878d8b82
0686d7172747c868d
001c301c901cb01ce
001c401d201d501e1
001c801c901ce01e5
001c301ce01e001d7
001cc01e301e101e7
001d501dd01df01e3
001de01e601ea01e8
001d501d401e901f0
001e401f101f001f6
001ec01de01e701f6
001e701ff01f70007
001f201f301e701f3
001fb01fd0008000b
001e701fc01ef0001
001ff01f9000d0012
101e901f001fe0009
0000000000000e104
06d7377797a7b848b
0a5a099949791887e
0757b7d7672757c85
0a397929597938987
0858682776f73777c
0b09e969a9d989498
0898a877a7b7b7a7b
0b9ad9f9c9c9ba1a3
081847f7e82877f7a
0c2b3a4a3a09e9ca2
07777757982827b76
0c0b7aba5a09a8f95
07f7a7c7c807d7371
0bcb9aba39b8f898b
08c8c8a847e797170
0b2b1a9a49b939295
0aca89f968b88908c
082898d8d8b929a9d
0b5a598938d929692
0818591959096a5a9
0b8a89b989aa4a8a0
0878d99968f99a6a9
0b5aba1a1a1adafa7
08c91a1a098969ea0
0afb3aca6a2a8b2b1
0949eaaa79b939298
0a9b4b4ada9adb3b7
0a5a7a8a2958a858c
0a6b0b6afabb0b8ba
0aaaa9b9386848686
0acadacadacaeb5b6
0a69d918783879192
00007000a01ff0000
000260023001d0017
0000701ff01fb01f8
00033002500210022
001ff000b000b0003
0002e002300340025
00015000a000801fe
00039003700250020
00028001700130019
00014002000150016
0002d002f002c0020
00025002200190014
00027002a0021001d
0001e0028001b0015
00028002c002e0026
10022001f00150011
00000000000002104
07a8692937f747176
0847f7c78786f6b6f
07b858e8a7e706f72
07e76757678736c70
0727b7d8177747076
07773747c847c7773
06a686e7474787879
07676788089868071
06a666d72767c7e80
07a77757d86857d71
06f716f74767b8188
07e7a7374777a7673
072787775777c8084
07f81767276767472
0737a7b7a7b797575
080847d7b7b797872
06f747c7b76706d6d
0808589868683796e
06a727979786c696a
07f898c8d887d7167
06b76767872696971
0758089857e726861
0797c7e76726c747d
069707c7e78706b6f
08386817b73717984
05e6b757d7a7a7c83
0878482817c7a7e89
0676b767a7b838c8c
0857e8486837f878b
0727378797a838e8e
0847f808480878d92
07c75727a7e80888a
000060017000d0005
000380034002a002b
00013001a00180009
0003a003400280033
0000a001100080015
00030002f00360032
00017000d00180002
0002b003200310028
0002d002700220017
0001c0015001d001c
00026001b00160019
0001b001a00110019
0001d001f001f001d
00018001c000d001c
0002900190026001c
10019001a0011001e
0000000000000e304
07f7a706a6f7e8b8e
06e73797d7c7a7d80
0848076757f8a8c87
068686e7a83827f81
0848784858d8f867d
06c6a707f89857c7b
0808a8d8d8d89807c
078777c868b847876
079848986827f7e7f
0818082898c847772
071787b7975747879
0827f7d83877f736d
06e737574706c6c6b
0807a767b7e776d6a
074797b79736a6462
0827d787b7c767070
07f81827e766d6666
089878584837f7d7d
08585848079737074
090908f8e8a878786
086868685827c7a7f
08f8d8d8b88868888
0888a8d9090898182
08885827e7b7c8185
08c939aa1a1978882
084817a706b707a84
0949fa9b0b0a49286
083837769646b7987
09ba6aeb5b6ac9b8c
08081776b69717c8c
098a2a7adb0ada090
07978737073787e89
00005000500050005
00005000500050005
00005000500050005
00005000500050005
00005000500050005
00005000500050005
00005000500050005
00005000500050005
00005000500050005
00005000500050005
00005000500050005
00005000500050005
00005000500050005
00005000500050005
00005000500050005
10005000500050005
00000000000002204
0d7c09d8d938f827a
0e5e0e5eae0d2c8d2
0dac9a58f92938a81
0e2e0e3e4decfc7ce
0d8c9a6919398918e
0e1dddcdcd3c9c3d0
0d2bd99898b919793
0dedbd6d3d3d0cbd1
0ccb08a7a78808787
0d5d6d2d4d8dcdbd9
0c2a4846f686e7881
0cacccbc7cedbddcf
0b79d7a615c61727c
0cac9c5bfc2d0d2c7
0ae916e595759636b
0c7c5c1bbc3c9c8be
0a38567574e4e494e
0c3bfc1c3c6c8c3b6
0978065544c453a3a
0c3c0c7cbcac5bcad
0927e63564d433a3a
0c3c6cbd1c8b6a89e
08c73594f4a413c37
0b9bcc4cac1b1a399
08e6f514446403c37
0a7adbec6bdb2a8a2
08e6b4d4038373b3b
09faab6bbb6b1aaa6
086684c3b30303e40
09ca5a9a7a7a89e96
0765e49352c2f3f45
0909089878b878582
00024001700120004
0001a0017000b01fc
0001f001900140008
00010000701f301f6
00009000600050001
001fe01fb01fa01f5
0000001f601f801ff
001fd01e801e901dd
001e001cc01d301c6
001ea01e901e501d8
001cc01cc01cd01c3
001f101eb01dd01ce
001c501b901c601ab
001db01e101d301cf
001be01bd01af01b4
101da01ca01d001bb
00000000000002304
0b8c1d8faffffffff
0aab8b9bcbfbcbebc
0b4bacff0ffffffff
0bbc5bebebdbdc0bc
0b1afc1e3ffffffff
0c7c9c4bcbdbcbdb6
0a5a6bbdbf3fbf8fe
0c3c4bdbec1c0beb4
0a4a8b8d5eef6f6f8
0b2b2b1b1bbc5c4b5
0a4a2b4d2edf8f8f8
0a29e9fa6b4bec2b5
09e9bb2d0e8f3f9f6
08e9197a1aeb0b8b3
09f9bb1cfe5f2f6f5
08e96a2a9b0b0afab
09ca5bbd5f0f7fafa
08e9ba6b0b6afa9a2
09daec4e2f5f9f6ff
08d8f99a5aba89d94
09faec9e5f5f7f3fc
0818384949e9c9592
09eb1c2d9e4e5e5ea
07f7a7b888f8f8c92
09eaeb7c1cbcbc5c4
08c84808187858a90
09facb1b0a9a79e9d
09688807d7f80828e
09ca6aaa3918d8888
08a867c7b7d808492
0949ea29c91898988
07a808182878e8d90
000300041004a0040
00045004100400044
00032003a003d0032
0004100360038003f
00024002d00250033
00037003500330045
0001f002c001f002e
0001d002800280033
00031003200390035
0001400230028001b
000250031002a0037
00009000800150010
0001a00200023001f
00010000c00010006
0000a00220011001a
1000001fd00020006
00000000000002404
00a131a1c1f1d131c
0090b1016160c0604
0030b111411121322
00e1013100f060000
001080f0b0d0f1824
01715110c03020002
0131a1b1713152131
0211b18110d080d0e
03c3c3e362e2f3947
03935373835303039
064655c534a48555f
056575e6464615e60
076726f655a5e6575
06b6d777e7f7e7573
07372736d63666d7f
06d727b8085867f7a
07b7779746b686e7c
0656c777b86888481
08583807b7a717178
062666c737d868b8a
090918a8983786e71
0716e6b6a6e79878e
091938f8b80716c69
07c78706a6d7b848d
0908f897c776d6c6d
07e817d7f7c81878b
084847a76746f767a
07d858b8d908a8381
07576767677767977
07f888c93978e8173
0656c747b77777874
08e8a8d97a095816e
001f8000200030016
001ce01d701e401f4
001f5000d0014000c
001e201eb01f501f0
001f8000500180026
001e601db01e501fc
0000c000700100026
001ea01ee01f801f2
0000501fb00090014
001ff0001000f0014
00005000c00140011
001fb000b00030011
001fb00090016001a
000020005000a000d
000070015001b0018
10009000a001b001f
00000000000002604
05f58646e757b7f7e
0bac0cac9b398836d
03e3938424d595757
0a2a1a9b19f7f5f50
02e211b1a2b383830
08d8e94998b6b4e37
021170f111a242420
081838d948862412b
0110d131816141b17
0777e8f94815b331f
00a0c1617120b0f12
0777f898770482712
00a12161509040d13
07f7d7d735c3c1d0e
0121b181506030e1b
082817b6e5635140d
01c292828201b202d
0868a8976603f1b14
0324049504f4a424b
0858e8e836c55372a
04d5967767970696d
08492877f7e6e544d
0696e7d8b8d8a7f83
0878e847e8682726b
07f838f9799939393
08b8a83838f908883
09597a2a3a19ca4a3
09595908e989f9a97
0a5a8afafa6a4b3b7
0a2a29d99a0a9afac
0b1b0b4b2a5a9b9c1
09ea1a39ca3aab3b5
00000000a0005000c
001fc000b00030006
0000f01fd00140006
001ff00030006000d
00005000e00030011
001fa0005000801ff
001fb00000000000f
001f301f901f601fa
00004000000090009
00000000a000c01fc
001f70008000d0000
0000601f3000601f7
001fc000900080003
001f101f300040003
001fb000501f5000a
101fd01f900020008
0000000000000e503
0d6d78c250272fca8
08555f986de36ff86
0bb88571c2a6c91f2
052a83c28f867777b
07491a0fcee07c25f
01c3297a6f6557e6a
0dca058a6e1794984
04e541211b22f5344
0d79fef19d866543d
0f77d9a1be450b40d
0549039561de895a2
04601b0252d6da8fa
0197aa4966c18b712
0e6c17dda0b0ab914
08e1a354242391f0e
0e5a14075de3021a8
03b11ceccf7172e91
066a0e8f924fa4214
1dcab91efd31f1fa9
00000000000002704
059525252575d5a4c
07878787777766c61
0524f47454d5d5b52
071757a7c7e756d5c
0584b44424d5a5e59
06d717d84807c7364
0645851515a60625c
06e72787e80807b71
07a6e6a686c70675e
072757476757f8988
089807f817a796e66
078797a757b869193
08c8586857a73716f
0747c7c7f878f9296
09a908d867e757777
078818a8c9294969b
0a49d9694928d8582
0838b93979a9b9da0
0a6a3a2a5aba09690
08b949b9fa29e9fa3
0a5a6aab0b2a8a09c
0969fa3a5a3a2a2a2
0b0b2b4b5b6aeaaaa
09aa9aea7a09ea8ad
0b9b2b6b9b8bcc5c7
09eabb0a99a9aaaba
0b8b0b0b7bcd1e5e1
09ba9ada29293a7b4
0a5a4aab4c9e5f6f7
097a8b0a5968f9ba5
0999da5b5ceeafbf9
092a3aeaa9e98989c
001e101de01db01ca
001f501ea01e601e6
001dc01d901d601cf
001ec01f201ef01e3
001e301dc01d201cb
001ef01ec01e301e7
001d601de01cf01c7
001e901ea01e801e2
001ed01f601f801e7
001f301f101f201e9
001f701fd01ec01f2
001f401fa01e401de
001fc000001ea01f6
001f701f401e601f4
001f501fa01fb01fb
101f401f201ed01f5
00000000000002804
0978c8889867a7275
07e817c74737b8a96
08c88858482766c71
07d7c7972737f8c91
0777981817a6e6f79
07a7c7875787c807d
0656f7d8079727481
0777776757e80766a
05b67788082808084
0686c6d747e827b63
0616675828f938c88
065636c7381877b6d
06a6c768293978f87
06c6a6d7980857e74
07b7d797e838b8d84
07b6f71797e838280
08f8a807778797f7e
085766c6c777e8b8f
09f91837871747374
0837468656e7b8c9b
0a09487807d757473
08579716c6e7a8e9d
0978d868185807c74
088857c71717c8a98
0877f7c8184817a75
089888277757b858b
07e7675797b787676
089837e76787c817e
07e76727576737578
07f7878777c7e8483
0817b767678757580
07a78787d83848787
0000900000011001b
001da01df01ed01f1
000070004000b0013
001cf01d901ea01ed
001f700010010001b
001dc01d701dc01f0
00004000700020019
001d701dc01ea01ee
001dc01e201ed01f8
001dc01dc01df01e0
001e001f001e401f7
001d301dc01eb01e8
001e401de01ed01e9
001d701d101df01e8
001ec01db01ec01e8
101cd01e301e401eb
00000000000002904
07774788084898d95
06d696971777a7a77
07075808584818c96
07a77797d78777173
06b717d827c798591
08884878780726f6c
06969757c766f7987
0888484837a6f6b68
06a676e6b6b68707a
0867b7d7a766f706f
07b726d6d696a7579
0867d7c7a7574787b
08c847d79777a8081
09388807c7b818a91
096908f8886878d84
0958e88878b929c9f
09b9591908b8e918b
0938e8e9096999f9c
092918c858688908c
091918f8d898b8e90
08589817d7d84878b
095988d817d7a7b7b
07b7f7d797d81817d
090948c7e7473797a
0767876777f847c79
0848a847a7a80857d
0747474737b85837a
080817e767d888981
07474767679858a80
07679777779828378
0717c868280838786
0777874717778726f
001ed01e401d401db
0000901ff01f901f3
001f401f001e701e3
000070008000701ff
001f501f601f201e7
0001300100014000f
000100008000401ef
0002d001800190005
00030002300110010
0002e0037002c0027
00038002a00280010
0003700370028002d
0002d00350023002b
00041004700380032
0004000430031002e
10057004d004a0038
00000000000002a04
092918f8c8f928c7c
08a7e79797f82868e
08e8e8682868b8a7f
08d7d706c6e7b828f
08c87827978808384
08379736c6d76838a
087837d787d7c8280
07a7379777a7d8587
0817c7d7d807f8084
071737a8181807e81
07c7c7a80837e7f84
076767b858b847e7a
07d7c7f7d7d797885
07c7e818b8d857c7c
0817f7877746c6b77
08a86898d8f878084
0817b716f6b69646e
08a8a8d8e827e7d80
0737272706d6c6e72
082838682796c7074
06c717b7e7e7a8081
07a7c827c746b6464
06d77888c89858a88
07d7e88857f726864
0707d868c87828281
07b838c8d857b6f6d
0767d8586827a797a
07a858c8d84746f70
0787e898e86817c76
07881898474666670
078859099938b8280
0737f87827062656e
001ee01d701d601e8
001fc01fd01fe01f9
001f101e601ed01ec
00016000c00000003
001e501e201e501ec
0000f001a0006000b
001ed01fe01ee01f4
00014001f0014000f
00004000101ee01f3
000140000000b01fa
001ff000300090004
0000f000900100012
00012000200100005
00017001f000b001a
000190014000c000b
1001a001a000f0018
00000000000002b04
08e8978695b576068
0887c726f6d6b6f76
088816f665c555963
07c706a6e65686e79
07b72615f5c59575c
06b62636767636d7d
06e61575b61615653
06962666b69686e75
05e5b545760675c50
06e676b6f6c6d6a67
063625f61666a5d54
07671736d6b73716c
0686666676965605e
0767677736e6e7372
05f656966615c5655
0797f82796d686a6a
0606561645c4d423e
0818a98908577767b
05d5c5f5f5b544236
07c889090857d7976
0625e61666a645241
0797b7b7f807f7b7a
06160616d71655745
0716b686d777c7972
0625f5f656258493f
06e696365717b7368
05d595b615a4c3c35
076706a71797c6e64
053545f645f503b39
07b7f7a787c77675e
04f555e6362564a47
08086827e776e655b
001fd01f701ea01e9
0000b000201fb01ed
001f701e701db01d4
001f801f301ee01fb
001e101db01de01d1
0000201ff01ea01e9
001dc01de01d401df
001f201f801e601e7
001e301e101d801d2
001fc000601f70002
001e101df01e701d7
0000501fc01fd01f4
001ea01dc01cf01d0
001fc01fa01f901e4
101df01e501de01d6
00000000000002c04
05d5148464c505358
065584f484540495a
087796a6168696c6b
0847b777471717780
09890817679797470
09f9b969495909499
09e938680807e736f
0a7aaacaeacaaa8a4
0a497897f797b776f
0b4b4bcb8b7b5b6af
0ab988b7b7b7c7d79
0b7b9bfc0c1bab7b5
0aa9d908381858485
0b0b8c0c5c3bcb1ae
0a6a0968e888b8c8a
0aab1c0c7c9beb2aa
0aba2938b878c918f
0a7b5c4ccc8beb2ac
0aba090827a848d8d
0a6b4c1c8cabeaeaa
0a3a28f7c747c8788
0a6adbabfc3bbafa4
0a09f8f7e767e8983
0a5abacafb7b5aba2
09b9a8e7f7e84867a
0a8b0aba9acafaca0
09d968f83807e7e78
0afb0aea5abafafa4
0a4968b86817e7d7f
0a9aaada9acadaea8
0a49a8b827d7f858a
0a2a8a8a8aaa8a5a7
0001f002a00290038
0001b001100210031
0000f00190030003a
0000c001500140020
000180019001e001c
001f301fe000f001b
001fd0017000a0028
001f8000601fe0006
001f201fd000f0007
001f801f901fa0011
001ea01fb0005000e
001e001f401ec01fe
001e001eb01f201f9
001db01e901e701eb
001d401da01e301ee
101cf01e001d901de
00000000000002d04
0646256391c140e11
07f858c8b85796e62
06060533b20130b0e
07983868983796b62
06467593e25160d0e
07e7c7d8380776b64
068695c412c1e1711
0827775777c786d67
0717267513e38342c
08980797c807e7a74
085867e7064635c58
098918d8d8f948f8a
0a0a1978e8b878482
0a2a5a2a3a4a4a2a2
0b6b1a6a0a4a3a09d
0a3a9aeafb1afb2b6
0c4bab2afb4b3b5af
0a1a3aeb2b4b3b4bd
0c7c1b5b9babcbebb
09ba0aab1afb0b3bf
0b8b7b7b8bbc1c3c0
098a0adb6b1a9aeb1
0a9aaacafb9c2cac4
09b9aafb8b5aaa5a7
0a2a1a4acb7c5cdc5
0a1a2afbebdada2a1
0a09d9fabbdc7cbc5
0aca9b4c0bdb1a6a5
0a19a9faebbc4c6c2
0aeb1bcbcb7aca8a5
09b9da0a8b1b5b8ba
0aeb6c0bdb4a8a59f
001fe01f100090001
001f201f801f60008
001ec01eb000601fc
001f501fd01fd01f9
001e801f501f501f5
001ed01f401f401fb
001d601f001ea01fc
001e201dc01ef01ef
001f6000501ff000e
001e301e701e201ea
001ef01ed01f5000b
001c701e301e401e4
001ee01f301f501fc
001d601db01d401e3
001ed01e301ec01f0
101c501d501d801cc
00000000000002e04
0aaafb1aaa1a6b5c2
0979ea09a9b978d8b
0aeadaea9a2a8b9c4
09ea5a7a4a19d9695
0b8b1b1ada9aeb8c3
09daaaba3a2a0a29f
0b3b4b9b4b1afb7bd
0a3b0ada298979a9c
0acb4b7b7b3b5b8bc
0adb1ad9d93909095
0acb3bab6b0b3b9bb
0aeb0a99e968b848b
0b4bfbeb0a4a8b6c2
09ca0a7a296898391
0c7ccbca795a0b5bf
08f98a6a49c918f9c
0cecab29b8d95a5ae
0b5c0c6c2b6a7adbe
0cfcfb9a19095a1ad
0bdc6c9c6bfb4b2c4
0c9c5b39f9d9fa1a8
0bac0bfc4c0b7b6c0
0bab8a79fa1a7a7a9
0b1adb5b8bcb6b8bf
0b3aaa6a8a8aaacac
0aca8acb5bbbac0c5
0aca1a5acafb3a9ab
0b4afb6bcbcc1c8ca
0aaa1a5acb2b5a9a8
0babcbbbfbbc2c8cd
0a9a0a2aeb3afa69f
0b7b6bbc3bdbfcacc
001fc000301f30002
001f401f101f501e0
00009000201fe0004
001ef01e701e901ee
0000401fd00080002
001ee01e501f901f0
00007000501f60004
001ec01fb01f901ee
0000001fb01fc01f7
00012001200080004
0000601f5000701fb
00011000e00050008
001fb000a01fb01f3
0000700110015000b
001f90009000301f5
1000a0013000a0010
00000000000002f04
0303847483d3f4952
0414b443c41454139
0292c3c3c383d4958
04049484444454035
020212f3538405260
03c46494946433d32
0261e2b32353f5061
03b434c4b46454135
0302b3333353c4d55
03c4a4b4a43474c44
04641433f3e40494a
0484e4e4b464d5952
058545850464a4a45
0494d4d48424e6360
05f5d655e5254504c
056504c464754696a
06b6468615c5c605b
0645e524f52637a79
0706766625e606864
06d665d565d6e8082
06f655f5a5b5f6265
0716a5d575f6d7b7c
06d6a6055585b5f64
07b6c5c545e696e71
06d7269625e5f6971
08577645d666b696a
07877746b6c737374
0867b6f6b70717174
0867f72757f867f74
087857774797f7f82
08984777a8b8d8575
08787817d8486888e
001b701c701c701d5
001b401b301c201c4
001bb01cb01c701d7
001b401cd01c801c9
001c001ce01cf01d0
001bf01c401ca01d3
001d201df01d501d8
001c201d801ca01e1
001db01f001e601f2
001e201e901eb01fc
001ea01ed01f201f0
001ef01ee01fc01f9
001f201f401f00001
001fd01fe000801fc
001ff01ef000401fa
101fe01fe000e0008
00000000000003004
07e85837e7469564f
0ccc3afa59d938f94
08586817c7773625a
0d0c7b3a39d918d92
086898279726c605b
0ccc6aea2948b8790
0898a8072665d5053
0c0bdab9587828491
08b887e6d60524a4f
0b4b2a49482808994
0858678685e575555
0aaaaa89f8f8b8c95
07f807766615c5e5d
0a3a5abaa9c928e92
0848273645e616462
09aa4a9a79f959095
0999588766a666a6b
0969b9fa5a3a0a2a2
0a8a09789817f7d7b
0afb5b5b2b3b3babc
0b7afa5a09c9b9894
0d9d9d6ccc9cacdca
0c1b9b4aea5a6aaa3
0f3f4ede1dbdad4d1
0c9c7bdafa7a6a8a7
0fefbf0e4dedddad1
0cacabdb0a39da4a4
0f7efded9d8dedcd4
0c8c1b7aea39b9e9c
0efe0d0c8d1d3d5d3
0c1beb6aea4a19d99
0eadfcfcbcdd3cdc8
0000201fd01ed01d8
00039002900280025
0000001fd01f001de
0003a0026002c000e
0000301eb01ea01e5
0003b00230019001b
001f301e601eb01e2
0002f00290019000c
001fd01f501e901e2
00025001d001f0009
001ff01f101ef01ee
0002c00230020000b
0000401f101e701e5
0002f00250014000f
001fc01f001e601e4
1001a001500180001
00000000000003104
088827c7e84858d90
0e4e4dbd8d4c8af94
0857c7d868b8e8c8e
0dfe5e1dddfccb297
086777c878e8e8783
0dbdddedddfceb297
0817a7b889389817c
0c3c4c5cacdc0a790
07e7a808c8e8a8480
09f9ca1a4aba89a86
07879838f8b858989
07c7d80838c8c897e
0797e898b89878a8c
0727472747c7a7b7c
08084898a88878983
0717474767475767c
0808685868482837a
072737573716f757c
0818384817a797977
06e6c6d66696d757a
07d7e7f7c736d7478
0696a676160636d7a
072787e8072717785
069656359565a646f
069737c8079798591
06d69655e565c6168
0636d7b7d777b8a99
073736b6967666763
05f69777a77798493
07a7c777977777164
0646b737672747d89
081828283837d6f65
000220021002c003a
0000e001100250028
0001e0015002d0026
00001000a00200024
000160024002b001f
0000101ff00080010
00009001c001c0020
001fd000b0003001f
00018001e00300035
001d901e601e701f2
0001b0012001d002a
001ce01e801df01ef
00006000b0023001b
001cd01da01dc01ec
0000300140022001a
101cd01d201e701e6
10000000000003204
00000000000003304
0837a74777f96b1c4
06c6f7c868787888c
08a7c75788198b8c8
07274757c7a79808a
088827c7a8398b8cc
075726e6e71707887
082837c787d97b8cd
0706a6c6e70727b85
0837f7a757c94b2c8
06f6c6e737b808886
0888275747f9ab3c2
07072797c84888c8f
0877e747586a1bdc7
07678797b7e868a8b
0837b78808da7bcc8
077767772777b8483
0837e7e8790a2b7be
07979787270767d80
07e7f868c929ba0a6
07d86837a76777a80
07e82878e93928d89
0818b8a857c787979
081868c9390897b76
0787f82857f79797d
08787898e88837f79
070737a808285868b
09390898584848581
076747a858d91928f
094948d837d808381
08582838992948c8c
08a948a8179767b78
08d8b8b8d8c8c8586
001e401dc01e201ee
0019e01ae01ae01b6
001eb01f801f601f2
001a501ae01b801b6
001fa01f501f601fb
001bf01c201c101bd
0000501fb000d0011
001ba01cc01d501db
001f101f301fc01fe
001e401ea01ea01f8
001fb000701fa0013
001f501eb01f001fd
0000b000c0013001c
001fc01fb01fa01f9
0001500070014000f
1000301fc00120010
1000000000000e704
1000000000000e903
00000000000003404
0c5c4bebdb5b2b4b3
0c8b8acacadb3b8b5
0c0bcb8b3aca8aaaf
0c1afacaab1b6b3b2
0b3b1b1aba59fa3a4
0bab0aeacadada89f
0ada9a6a0a0a1a1a0
0c0b1aea49d999697
0a5a79e9da4a5a29e
0bfb1a7998b858d95
0a8a79e9da4a4a19f
0c6b1a29282788594
0a8ada79e9c9b9f9f
0c5a99993887b808a
0a9b2aca49f9a999a
0c1aaa09d9989878c
0878a8e959b968e87
0bdabaeb7b4a59999
08e8e959c9c978c83
0c3b8bdc4c0b5a5a2
09c989698928e8783
0c3b8bfc6c9b8a89f
09ea09a938f888682
0b2acb3c0c2b7a59d
0a3a99f979086807f
0a498a1afb7af9f98
0a2a4a1948c817975
0998b929fa9a69e9b
09396968f847b7672
0998489959da19da0
08b8c8e897f777a7d
09c858992999ea3a5
0003b002e00300022
000380036002d002b
0002f002a00150021
0002f00360033001b
00024001a001e000c
00029001f001f001b
0002a0022000f000e
0002e002400200019
0000501fb000701fc
00028002a0023001b
0000d000001f401ea
00029001f0019000e
00002000001e701e8
000160016000501fb
001ee01f401ee01ed
1000c001400000008
1000000000000ea04
0000000000000eb04
0898e8f8e8d8c8986
0726d717b7f7d7e84
082888986837f7c7b
0787272777b7b7c7d
07b8184827c726c6e
076737173787c7d7a
07a7c82847b6c6469
06e71707177808480
07b797f827a6e696e
06d747574777f8684
07a77787975707277
070797d7b7a7c8080
07c76706d6c6e757a
072797e808182817f
082786b626268727b
075767e878d8e8b87
086796b636268727f
07c7b84909798938d
084796e6c6d727a85
082828c979b99938c
07f7670737b818689
081858e9595918b85
07a747178858d8f8c
07d81888c8b86817e
0797676808d94938e
0777a808484817e7c
07f7d7f879196958e
078797d8285868582
0878481848b92938e
07f808286898d8d8a
085827c797f878c8a
084868686888b8a86
001fd01fd01fd01fd
001fd01fd01fd01fd
001fd01fd01fd01fd
001fd01fd01fd01fd
001fd01fd01fd01fd
001fd01fd01fd01fd
001fd01fd01fd01fd
001fd01fd01fd01fd
001fd01fd01fd01fd
001fd01fd01fd01fd
001fd01fd01fd01fd
001fd01fd01fd01fd
001fd01fd01fd01fd
001fd01fd01fd01fd
001fd01fd01fd01fd
101fd01fd01fd01fd
0000000000000ee04
07c79726e747c7e7d
072797e808181807e
07c7b777273777a7b
0797a7a7c7d7e807e
06f7274727073797e
0807f7b7976767673
063686f7170727983
084857e766f696764
06166707777767980
084847e7469615e5f
0696c737c7e7c7b7d
0837f7d786d636267
0767374797f828484
0817c7f80776d6e75
0837c7578818b9191
07e7d81827a747881
08b847c7e89949a98
07c7f827e75747c88
08986828590989a96
08087887f76757c85
0808181878f94928d
08a919088807c7a7c
0777a7c81888a8783
08f918e8c8a847a75
07576777a80838381
086817e8189897f76
07879797b80848788
0736c6a727e848079
07d81828284878b8e
06662666e76797979
07c81848686868789
06768727877727175
00004000400040004
00004000400040004
00004000400040004
00004000400040004
00004000400040004
00004000400040004
00004000400040004
00004000400040004
00004000400040004
00004000400040004
00004000400040004
00004000400040004
00004000400040004
00004000400040004
00004000400040004
10004000400040004
00000000000003504
07876726e6e6a6362
0959385716468737a
06f70727278736c62
0a398876d605f686f
0656769707e827970
0a695846e615d6066
0595d5d6e80877e76
09f8d7f76716a6561
0605a646e757d7e7a
09b8d7f7675777067
0716d6f6f72787770
09c92807977797975
07a7779716d6d6863
0a69d877a787d7f7c
07b808070655e5b5e
0b1a39386817d7a7b
088948f79675c5c62
0c0b0a1988d80797f
0a0a8a389746c6569
0d7c5b6a99d999696
0b7b6ac98847b7470
0e5d6c4b6afadb4b6
0bdbaae9888827c7c
0e2e2cebfb7bcc4bf
0bcbfb49e89807e7d
0e2e4d5c1bec0bebb
0c3c8baa3897a7474
0e2e4dcc7bec0bbbe
0c7cbbca88b7b6c6b
0dfe2dbc9beb7b4bc
0c4ccbda589756665
0dee2d8ccc1b9b2b9
001f001e601f701eb
00003000201f90007
001f501e201f801e8
001f101f201f501f6
001e401eb01e801f1
001ef01fc01fc01f4
001de01ee01f301e5
001f401ef000301f4
001f201f701fe01f3
001ee01eb01e001e1
001f301ee000201fe
001e001e901dd01f2
001f801f301f901f8
001e701db01f101de
001ef01f201f901ec
101e001e901e101e8
00000000000003604
0fffffffffffffff3
0f9f5fdffffffffff
0ffffffffffffffff
0fffeffffffffffff
0ffffffffffffffff
0fdfeffffffffffff
0feffffffffffffff
0fbfeffffffffffff
0ffffffffffffffff
0fbffffffffffffff
0fffffffffffffffc
0f9faffffffffffff
0fffffbfffffffff9
0f1f5f9fefcffffff
0fffff8fcfffffdf4
0eceff6fcfafeffff
0ffffffffffffffff
0f7f8fcfcfeffffff
0ffffffffffffffff
0f7f5f9f9fbffffff
0fffeffffffffffff
0f4f0f4f3eff3f6ff
0fffffffffffffff1
0e9ebf1ebe5e6e9f8
0fffffffffffff5e0
0d8e5efeadcd9e1f1
0fffffefffffde2ca
0c7d2dfe1d5d1deed
0eaeff5fcfcf0d6be
0b8bcc3caccd3dde7
0dbdee9f3faf2d3c0
0b0afaeb7c0d1dfe4
00008000d00150018
00000001000090025
001fb000d00170024
001fa000e0016000e
00007000800080013
001fc000601ff0003
0000201f800090009
001ee01fb01fe0006
00003000f001c0020
001f701fc01ff000c
00000000e0010001e
001f101f2000101fe
00007000100110014
001ea01f401eb01f4
001f60004000d0003
101dc01db01ee01fb
00000000000003704
08780756e7279797c
07f7d80807d797c85
0827a6f6a6e757579
07d84898b86827e83
07a726b6b6b717577
0757f888b86807d7a
074777169696e767b
072758086857f7974
07d7b746e6c74797b
0666b77807f7f7c7b
08481786f71787b7c
064626f777a7e7f84
085867b72767c7e7b
066666f7277777c85
085867d7573787c79
07d7a777c7d7a797d
080847d7972767673
099938e939088827e
0877f7e7b73707075
0b7b4afafaba2938d
0867e7b7c7a737178
0c5c5c4c2c2baa897
0857b798384827b84
0c6cecac8cbc5b59c
0857a7e8a8f8e888a
0cacdc9c7cac7b89c
0887d7d889195908a
0cacec9c9caccbb9f
09287848b8f908c8a
0cccdc6c9cdccb7a3
0948a848387848487
0d2d2d0cecdc9b4a0
001f201fd01fa0012
001e601df01e701f2
001f601fc00010009
001e401f001eb01f5
001fa000700090006
001d901eb01e80001
001f601fa000c0013
001e001df01fd0004
0000a000300190019
001cd01cf01e101dd
000050014001e0016
001ca01d201e001ea
001fc000f000d001a
001bb01d101df01e4
000080013001b0025
101c501d001d701e8

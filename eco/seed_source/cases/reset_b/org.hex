0000000000000b004
0858183898c8c9196
08f9faeb0a89e908b
0807d828a8a8e9293
08893a1aba79e928a
080808b908f8c9096
07b889ba4a89c9586
0888a93978e8c9194
07a828f9ea4a19587
08f8a90918683858d
07f8188949c9e9890
0908586837f787e8a
0818889888f969890
0847e7c7c7e7e7d83
07f8a897c7c808982
07a7c7d8283858584
07481807671747371
05b636464666d7478
05e676b5f5d595350
057636365686f777a
062696664625b554e
05c68767878787778
05e61666566605a58
06679868a8b887f79
0565a606264615a61
06a7b878e8c8c8884
05155565c60615c64
0686d767c83878785
053515a5b5e676761
05d5f6064707b8483
059596066696d7067
05a59585d697a8383
05c5a676b6a72766c
001fd000e0011001d
001ed01f201ec0000
00003001300160020
001e801f801fc0000
0000c0016000b0023
001ee01e801fb0004
00007000a00140017
001f401fd01ff01fd
001f501ef01f80007
001df01e801e501ec
001ed01f901fe0000
001d001da01eb01f4
001eb01f901fd000a
001db01d901e101ea
001ea01ee01f901fd
101df01ec01e801f5
0000000000000b104
0727172747e89918f
081827e7c7e80817b
07672777e848e9290
08686807e828e8f83
07d787e8488858688
07f878583898d9185
07e7a7c80847e7b76
07880878786888986
07b787982857e746f
0737f8385817c7d80
0726e78858b887c6f
0738085847f747274
06b717885918f8472
07d888a8a82746a69
06a6f7b83888b7e71
08790948e897b6e6a
06b6c777f80827c75
0909894938b837a70
0727679838b8a8a8a
09194938c86807b75
078828e9fa6acadae
08f9089807c7b7373
07e8faabdc8cad1d0
08b868278736f7173
08899b1cad8e1e1de
08b867d746f6c6f7a
08692acc7dbe3e9dd
08a847e7569697680
0818b9ebed4e4ebe3
082817f726566737d
07c8497b8d4e3ede6
0808685766969737b
0000601ed01f301e9
00009001101ff01ff
001f501f901ef01d8
0000b01fe01fe01ec
001ef01f501eb01da
0000e01ff01fa01e5
001ee01eb01dc01dd
0000201f801f201e8
001fa01f501e501d4
00015000101f001f3
001eb01e401e601dc
0000d01f701f001f5
001f401df01dc01e0
0000e000801ea01f2
001e701ec01e801ca
10000000101fd01f4
0000000000000b204
0737c7b746e70797c
08f7f8383857a6c6b
08186847c756f7276
0887c7b7b7f7c7378
0848d8c837a777472
07f7677777775767c
0858b8b8783797574
07a77797b766f727a
0818787898079767e
0808282877a6b717c
0818482817f797c7d
085898c8a7b71727e
083817f7d7a7e807f
0848a90867770717a
083837d7c7e86887f
082898a827870727c
087867c7a808c8b82
0868889877e747682
08c857c7d858c8c85
0868e938e847c7e85
08b86868b8f8f908a
0889499998b817f83
08e959da8a39f9c9a
098a3aca79e948888
0a0aebec6c2b6b4b2
0b5c1c1b9b5aea79f
0c0cbd9dbd7cbcfd0
0d7d6d0cccacdc4bd
0dce2e3e1d6d0d8de
0e4e0d9d9dee2deda
0e9e9e5e1d2cdd1d9
0e7dedce3ebefecea
001f70002000b01fe
00006000f000b000e
000080004000d0000
001f701fc01fe0003
0000201fd01f80009
0000801fa000b0001
001f001fe0008000a
001fc01fa000001fd
001fe01f401f701f4
001df01e801f701f7
001e701f101f901ec
001dd01e101e401ef
001ef01fb01f101f4
001e701ec01e901ea
001e801ee01f901e7
101e601dc01ed01df
0000000000000b304
07d8586868c8e8e85
08283838380787072
07f86898a8b908e8d
07d7c7e8582746a72
0858d8a89898a878a
075768086877e7377
0828e918a8378757a
075757d848983797c
08890938c7c6b646b
07670737f84847c7d
08d94938a7c696567
07a72727f89837f7f
0868a89837b706568
083777a7f89857d7c
07a7e7f807c756764
08c827e8285877d7a
077777d7d79716c66
0948a847e83827f79
07c7c7e7e7e76716e
08e88888580818280
084818385827f7975
088888d867f7f8387
08787898d8a898177
086888a8780808588
08889888a898c827c
0848380827b7e8489
08f85817e80898381
07d7974797a7f868f
090887e797a7c7d7c
07b716c707b828990
088847d7a7575767a
0776f6c6d787f8285
000240017001e0015
00039003c00350034
0001000100013001b
00035003c003b0024
00015001b000a000c
00025003100290032
00012000f00100007
00022002a002e001e
000160019001d0012
0000f000d001b000f
0000e001b000b0003
00008001200110013
00004001500020004
00011000f0000000f
00000001100050008
1000d01f801f801fd
0000000000000b404
08482796f6a686c73
07979777b7874777e
0868880706a6a737a
0797b7b787773737a
0828c85786d717f88
07d7d827a77747379
07b86887f777d8b96
0817e7f7c706e7175
076808382828792a0
07d7a797168686b6d
0767e82878a8f9ba6
0756e6c6c6462686d
074808b8e8f99a5ad
07873716d6e686669
07b8b908e909aa8b2
0747273737271706e
07c8b938e8c96a5b1
06e70726f74747273
077828b8a87909dae
070777a787776756f
0737c8686868c9cac
081868688827d766d
0777f898e8c8e9cac
08d91928e8a827974
0878a8e8b8c8e9ba7
0888b8e8a89827c81
08b867f7e7f808d9d
079787b8185808183
081776d6667728498
06f6b6d747e888580
0746b6562636c839a
06f7170748488877e
001f501fb01f301ec
00020001200160001
001f301fa01e301db
0000b000d00130001
001f601e501da01d1
00006000301fa01f3
001ee01d701e401d5
0001201fa01f001fd
001ef01e801e901e6
000160006000a0008
001ec01eb01e001dc
001ff0002000901f6
001f001da01e201d4
0000001fd01ec01f1
001dd01e001d001c4
101f901f901ed01f2
0000000000000b504
06f71757e80808591
0787f807872747473
07b777d837d7e8691
07d81807f7775797c
07f7f7f827d818792
0827d7a7f7c757a7f
0787c817f7e7c8284
07f7a797a77777675
07079827f7e777478
07d7a767978766f6c
0738186847b726b70
078787d7f7b76746e
08184857d79726e73
0717579807f7e7b7f
08a88807c797c7d7c
06d777c818381838a
08983797478808587
06f7983838383828a
086817771717e8889
075797d7e7c7e8087
0867f6f6a6c737882
076706f7373747f87
087797268666a727a
0766a636769737f89
08178736d6c6c7379
0786f65676e778185
07b71706e7173757b
07f726e6e71787f84
07669636b73757773
0857a7572787b7f7e
0756a61616a71736e
08b857d777d7e7e7c
001e001db01dc01d0
0001101fd01f801f2
001d801e501ce01ce
0000301f901ec01e2
001db01d101d101cd
001fc01ea01f601ec
001ce01d201c501c5
001ec01e701eb01d9
001ed01e801d101d8
001eb01d401ce01c9
001eb01d301d501d7
001d401db01cb01cf
001d701de01ca01bd
001de01d501d301c1
001da01cc01cd01ba
101c701c701c701c4

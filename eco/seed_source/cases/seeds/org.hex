00000000000006004
08477797d756b6f75
0bcb6ada5a8aba89b
08074787a7668676c
0b9b5aeadaeada998
0857677786e625b5b
0b8b6b3afafa79e99
08b7d736d655c5558
0b8b4b0afaba29993
0837b756863606061
0aeb0afada9a1998e
0807d786e6a676667
0a5a8a7aaa7a0998a
0817c7c746a686467
0a8a6aaa6a5a1988d
0887f7c7a716a6a6f
0afb0aeaba1989491
09188817d78787d80
0b2b9bab09f939095
0908c8b888687898d
0b6bec3b5a79b9897
09091979793969592
0b9bcb9b3ada7a09b
09b999ca3a0a09d9c
0bbb7b1aba9a7a7a2
0a2a0989ca9aca29d
0b5b2b1aca9aaa9a5
0a69c9193a5ada299
0abadafb7b6b5b3ae
09e999699a3a79d94
0a4a7afb6bebdb2aa
0979ca5a4a8a49991
0a9a9adb8c0bdaea0
001f8000201f801f2
0002f002f002b001d
001fe01f801e801e4
00036002500210018
0000301f101f101f2
00031002c0025001e
001fa000201ef01ee
00038003600330022
0001d001e001a0014
0004000370022001b
0001e002b001d0013
0003f002f00310027
00029001a00250013
0003f003600300024
0002200270022000e
1003800330035002d
00000000000006104
0827f858a8a8c9191
07e82898785847d81
0817d848f8f8e8e8b
07b848a8889898784
078767d8a8e8e8c86
07a828b878886827b
06f70778188858885
07e83868380807f77
0706d747a7e797d80
08483817f81807c79
07c76797a79747579
07f7c7d8182808282
0827e7f7d77737272
071767d7e82818282
0807f797973757170
0656e76797a7b797f
07e7b746e6c707174
06167717879767979
07a716d6e6a696e77
0646d76767a7f837e
0766c6b74736d6e75
072777a797c858c83
0746a75838980787a
083837d787b868f88
076748291948c827a
0878a83777b838d89
07d808d9795897a75
08488807979838c86
07f818f918a7a706e
07c7f7b7b7d828888
07d7f878f85766d67
07c7977787a7e8386
0004c004b004c005a
0005d0063005a0062
000550044003e0050
0004f00500057005c
0003b004900460047
00048005100540052
0002c0034003c002f
0004000460042003d
0001a00170015001e
0002700300028002c
0001d0022001b0017
00026001b00270027
0001700020012000a
0001d0013000e000c
001ff0001000c01fb
100090013000f000a
00000000000006204
0a6a79b94a1a8a69f
0bea98d898f909190
0a3a496939ba29b94
0b1a08b848883878c
09d9c939195998f7e
0a19687827e7d7d84
095979593938f897e
0918d848280807b7d
0989b9e9c8f87888d
0908681838c857f82
0949b9f9a8681838b
09087898b8e897a79
08f9a9d93827a777d
0969291938d7d7472
0929fa194867d776e
098969793897b7373
0aca992888d85735d
09e9b968e8e8c8d96
0a8a48f8488826d56
096958f8884868e97
09b927d767e7f7263
090918b817f7e8083
08a8071707879766b
091948a827a767777
07778706f7073736e
099a09b8b7d7c7e75
0767979746e6c6b70
09ea7a18e82838783
08083827b716d7272
09fa2a09387898884
0848d8c857d797d7b
09b9c9c9387878783
000270019001f0017
00030001c00120011
00017000e00120000
00015001400050002
0001f001b000a000a
0001b00130013000d
000180013000301f2
0001b0017000a01f5
0001d0003000f01f4
0002a001000100016
000120006000401f9
00015000b000c000a
0000e0007000001f6
00012001c00000009
00003000601f901f9
100190011000501fd
00000000000006304
07c79767a868e8a7f
07e85898b827a7a7d
08b857c7982867f74
0848b8e887f7c8189
08f8a7e787878706a
0828e8e867e7f8790
08d8b837671696a68
07c8688857f81878f
0898784776863686a
07a7c7f8081888a89
0837e7b736d676c6f
07776777f85898b85
0767274706f6f7176
07972707a8284827d
0756f6b6f71767a80
07b72767b837f7777
078727173787f7f81
074787e817a767175
0777771777e83878a
07478807e79737575
07178787a83909391
07e81817a76777470
0737d848a939b9fa3
0888d887d7975726f
07c919ea0a0a6b0b7
08786867d76746f6f
0899fb2b4aeb4c2ce
07a797e7d756e7379
089a6b6bcb2b6c6d5
06f7075767478777f
08a9db4bbb8bdc9cf
075727273787f7e84
001cd01da01df01fc
001db01de01ea01f2
001da01eb01ea01f4
001d901dc01e501e4
001cf01ea01e301fc
001d201d801e401ed
001df01e901f201fb
001d001d701ef01f2
001db01df01f201fa
001d101db01ec01f1
001d201d801f401ec
001d401da01dd01e9
001cc01e601e201e9
001dc01d401e801e3
001d001dd01f001e6
101d401e101e801e8
00000000000006404
0312c2d2c24181313
068666460615d5b52
0231e26271a141612
0696a615f61655e4b
01d202a272019201e
072736560666b6148
020242a261f1c1d20
07975665f686b614b
02d2a2b291e18171e
07d766c65696a5c4c
03934302a2317181e
07e78716d6e695d53
03f352c261e1e222d
0807974766f695c55
04339302721222a34
07b787876736b6158
0594f40383e42484f
071747d8072695f55
05e594b454749494c
07b848d877a6a5d58
05c5c5956504e4e55
07d868d89826c5853
05b6265665b585555
0767d848377684f4e
05c6a6f6e635f5b56
06f79878074604a47
058626e6e67616361
07d8d95927e684d42
05d646b6e6765696e
09ea7ada08d755b4b
06864666665656871
0b3b5b1a697836d5b
001d901d001ce01db
001e801e801e201f0
001d901e001e001e2
001fd01ed01f901fa
001e101ec01e401db
0000101fa01fe01f5
001f601ee01e401e5
0000d00090006000a
0000901f900010000
001ff000b01fa0001
00002000a00020012
000130008000f0001
0001800160018000e
00010001c0013000b
0002800240027001f
100280029001b0013
00000000000006504
0b5bed0d6cbc1cdd6
0908b8c8f9aa4a2aa
0b2becccdc1bec5d1
088878c98a2a09ea6
0b0babcbcaeacb2c0
0848a9da8a69b94a3
0a7b2b0a9a59fa7b5
07f8da1a8a6958d95
0999d9f9fa29fa0a6
07882919d9f928a8d
09897939da2a39da0
06d6d798b928f8b8f
0a09b969ba4a59a9b
06767717f8589909b
0a29a90979fa09895
064626d7b848d9ba2
0948b8f959c9a9892
05f5b6b7b808e9a9e
0847d819399989595
06160637075859193
07870737f8a8e989a
06562646a6c798586
0716b676f777e8d9b
069696c69676d7978
0746c6863686d7d8f
0676f6b666168747a
07568646363636f7e
058646a685f64747d
06c66676661616c76
04c54646b65687072
0656362686465696e
05056636b69656868
0002b004100380053
00017001500260022
00026002b002f003b
00001001400190014
00016001e002d0031
001ee000300140011
0001e001300250028
001f501f800000008
000050014001d0014
001f6000201fa0014
001f101f80010001b
001e601fb01f40000
001e901ef00010010
001e701eb01e801f3
001e801ef01eb01f8
101cc01e201e701ec
00000000000006604
07e757579868c8a81
08a86898a86888383
087817d83888d8980
0818185878686888a
0968e84838887817f
071747b868b8c9198
0aa9d8f8183858383
0666b79839097a2a8
0b6ab998983858487
0676b7b8a97a6afb6
0b5ad9f908781888c
06d777e8c99a7abb3
0adaba19286888b90
078787e82919ca2a8
0aaada29387879093
0777b787a869197a2
0b0ae9e8b80859394
0747f7f7b87909ba2
0abaa9a80757c8d94
07b84878794a0a2a7
0a5a4947e74748892
081868a929eacaca8
09f9e938676787d89
08d8a888c9db0b0a5
09f9b978c7f7a7b87
0908d858497acb1a7
0a6a59d8f857d7b82
0948e847f8fa2a8a6
0aeaf9e8f86817f80
0968c81808c9fa4a8
0bab09e918c8a8481
0918881828f9faeb4
001d701d801c401cf
001ed01ea01ec01f8
001cb01c901cd01d5
001f301ef01f901fb
001e101d301d701d7
0000001f701ff01eb
001db01d101db01cc
00005000501fd01fe
001d901d901e501e3
0000d0001000501f3
001e401d801d901dc
001fc01ff01fa0001
001e001ea01e101e5
0000a0008000301fa
001e601de01e201ed
10005000000080003
00000000000006704
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
001f801ed01e101dd
0000d000501fe01f8
001f901f201ed01dc
00010000101fb01fd
0000001ef01ee01eb
000170008000001f7
001f201f401eb01ec
00013000d00040008
001ee01e001e001d6
0001b001a000d000c
001e901e901e201d9
0001c00200011000b
001f601f601e501e8
00024001c00190013
001fe01ed01f001ea
10023001a00140016
00000000000006804
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
001ee01dd01cd01d8
0000501f301df01de
001ec01f101df01d6
00010000e010001f9
0000801fe01e101d9
0000a000a01f40001
00009000101ef01f5
0002a0020001a01f5
00010001a001101f5
0003f002500ff001b
0002a000d001201ff
00042003d00320028
00030002500220001
00054003d002a002f
00033002c0030000e
100600049003f0035
00000000000006904
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
001fa01f501f301e8
00009000201f501f1
001f101eb01e301e8
0000c01fc01fa01ed
001ed01f201e101de
0000401fb01f701e7
001ea01e501ea01da
001f701fe01ec01ee
001f601f001e601d4
001f801e801ee01e4
001e601eb01e301db
001fa01f201ec01dd
001eb01e201d401cb
001e801ec01d901e0
001e101dc01d601c6
101ef01e301e301d5
00000000000006a04
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
00012001c002f0030
000010014001b001a
00019002600270036
0000b0009001e0024
0001f002800250030
000050006001b0017
00021002900270032
0000b000a0014001b
000250032003a0044
001f101fd01fd0010
0001f00280037003e
001fa000501fe0010
0002b003000310045
001f801fe0002000f
00024002f0041003d
101f601fe00030012
00000000000006b04
0a8a8a8a8a8a8a8a8
0a8a8a8a8a8a8a8a8
0b3b3b3b3b3b3b3b3
0b3b3b3b3b3b3b3b3
0d1d1d1d1d1d1d1d1
0d1d1d1d1d1d1d1d1
0a5a5a5a5a5a5a5a5
0a5a5a5a5a5a5a5a5
04c4c4c4c4c4c4c4c
04c4c4c4c4c4c4c4c
09999999999999999
09999999999999999
0c3c3c3c3c3c3c3c3
0c3c3c3c3c3c3c3c3
0a8a8a8a8a8a8a8a8
0a8a8a8a8a8a8a8a8
05151515151515151
05151515151515151
0b5b5b5b5b5b5b5b5
0b5b5b5b5b5b5b5b5
07c7c7c7c7c7c7c7c
07c7c7c7c7c7c7c7c
04747474747474747
04747474747474747
0c1c1c1c1c1c1c1c1
0c1c1c1c1c1c1c1c1
07373737373737373
07373737373737373
05656565656565656
05656565656565656
08686868686868686
08686868686868686
001ef01ed01fe0008
001d701d501dd01e8
001f901fd0005000a
001d101da01e701f7
001fc000500010013
001db01eb01f501f8
0000500080016001c
001ea01f201ed01f4
00015001e002f002b
001f301f300030011
00018002f00270038
001ff00040002000c
0001e0031003d003f
001f8000e000c001f
00034003300370049
10006000c000d0021
00000000000006c04
0825b9a91593cabca
01b819775c4895ec0
0825b9a91593cabca
01b819775c4895ec0
0825b9a91593cabca
01b819775c4895ec0
0825b9a91593cabca
01b819775c4895ec0
0825b9a91593cabca
01b819775c4895ec0
0825b9a91593cabca
01b819775c4895ec0
0825b9a91593cabca
01b819775c4895ec0
0825b9a91593cabca
01b819775c4895ec0
0825b9a91593cabca
01b819775c4895ec0
0825b9a91593cabca
01b819775c4895ec0
0825b9a91593cabca
01b819775c4895ec0
0825b9a91593cabca
01b819775c4895ec0
0825b9a91593cabca
01b819775c4895ec0
0825b9a91593cabca
01b819775c4895ec0
0825b9a91593cabca
01b819775c4895ec0
0825b9a91593cabca
01b819775c4895ec0
001fc01f501fa01fd
001ee01fc01f80003
001f501fe01f40003
001f001f001ee01ff
001f601f701f801f8
001ee01e301eb01f6
001ef01f401f401f2
001e901e801e101f5
001f70000000e0003
001df01e501ef01f6
001f901f90006000b
001d801e201ee01e6
001ec01fd01fb0005
001dd01d401da01e8
001e801f201f301f9
101d201d701de01dd
00000000000006d04
0e5e3e0dfe2e3e3e3
0d4d6dbdedfe1e4e6
0e2e1dddde1e3e3e3
0d2d5d9dcdddfe3e5
0e8e6e4e5eaededed
0dadce1e4e4e7ecee
073727072787b7b7b
0686a6e717174797c
0a8a8a7aab0b3b2b2
0a3a4a6a8aaadb2b4
0dcdbdadde4e7e6e6
0d6d7d9dbdde0e5e7
0d4d3d1d4dadedede
0cacbced0d2d5d9db
08e8d8a8c93979898
0818386898a8c9193
0999b9ea2a7a8a5a3
0a3a4a5aab1b3aeac
0bfc1c4c8cdcdcac8
0c9c9caced5d8d5d4
047494c5053524e4c
051504e51595d5d5e
0cbcdd0d3d4d4d1d0
0d7d6d4d6dde0e1e1
0989a9d9e9fa0a0a0
0aaa9a9aaaeaeadac
06e6f717272727374
07e7e7f8183837f7e
09192949493929191
0999a9da0a3a39f9d
0a8a9ababa9a8a7a6
0acaeb2b6b9b9b4b2
00028002100260026
00017002000220029
00021001c00280028
00014001e001e0029
00020001f002d002a
0001d001f0024002d
00023001e002b002d
00016001d001f0028
0001100170022001b
0001b001e002d0024
00016001e0022001a
00020001a002a002e
0001100160017001a
00025002500290023
0001b001f001b0019
1001f0027002e0025
00000000000006e04
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
0001c001600200021
000060010000f000b
0001b002100230022
0000d000e000a000a
0001800140023001d
000000001000a000a
0001e001100140019
00003000b00070013
001f5000800080009
001f001f401f601f6
001fe01f800080001
001ea01f201f001ff
001f8000101fe0003
001e801ea01ef01fb
001f4000201f50002
101ed01eb01f701f9
00000000000006f04
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
06464646464646464
00023001f001b001d
0002e0030002a0028
0002100160020001d
000250025002b002a
0001a000d0014000c
00029001b0029001b
0001700120009000a
0001d001d00170013
00015000f000d000b
00014000500060000
00008000600070000
00011000c000401fa
00010000e000d0001
0000b01fd01f701fb
000090002000301f5
101fc000401f301f5

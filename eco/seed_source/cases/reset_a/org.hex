0000000000000a004
08a8f959fa5b2b6b2
03e404c585b656971
0959aa4a5adb4b5ad
044485664696d7578
09d9fa4a4a9b3bab5
048556773747c7f82
0989c9fa6abb7bfbb
04b576d797d808386
08b939ca1b1bac0b9
0474f637780827f7b
087919da4afb4b9b3
0414b60727f7c7879
087919da1a2a8adac
04b576575777a7d7f
08b919a98989fa6a8
05e6270726d738288
093908c8c92989e9d
072767e776d6e7a85
08d929695999fa3a6
06f777b746c707b81
08b8d949b9d9da6a6
06770746e6a717c80
08481878d928f969d
0636c736e6d758180
07b71727d80838c94
05f626d6b6c728381
0766d6f73777d878f
05e5c6663646e7c82
07a76798281858b95
05d5a5e5a56627677
07e7f8c9295989ca5
05c5a5f5d59637276
00009001800260024
001d401e901ec01f1
00013002100200035
001d201ee01f701fb
00008001100300038
001d101e301f801fd
00009002700230037
001d401ee01ef0005
0000b00160023002c
001e401f501f20002
0001800230024002f
001db01ea01f40007
0001200210025002e
001dd01ef01f1000c
0000a0025001d0027
101df01f401f001fc
0000000000000a104
071737271727a7e78
07a85827c73706d6d
0737c79716d6f767d
07a88857c756a686b
0808786776e6a7580
07b83847e78726f73
08b938d8272697282
0777c817e7d7d7b81
08e908e8174717a81
0807f827f81878b8c
08d8b87827e7f8289
08485827a828b928f
08c8a848386888686
0847f7c737d89928f
0898785878c8b8583
08179706c75828587
07a7d84868886807d
07f7b7471747a7b7c
072777a8180807d7c
082807b7a797a7873
073727279797d7a75
0838380827f7b7876
0757270747371736f
07a7f82817a777575
06e73787b7a736a6e
079797d7d74706d6c
06b717983817c7073
0817d7a756f6e6e6c
07173808987837d7b
08d877b6f68727875
07c798081827c7879
08f89796e727f8988
001d301ce01cc01da
001d701db01e301d5
001db01dd01db01d6
001e101e701ea01e8
001e201de01e401df
001ed01f201e901fb
001e901f101e201ef
001e501ea01f501fa
00001000c000e0002
001e301d201d801ec
0000c000d000e0019
001e001e601dc01ed
00008001400240019
001e601f701eb01ef
00023001d002d001b
101fa01fc01f001fb
0000000000000a204
0b3afc2cac0b6babc
0afa8b2bababec7bf
0b3b7c2c5b4aeb3b6
0b0abaeb2b2b8c1be
0bcbcbfbbb0aeb1b1
0a8a1a3a8afb2b6b9
0bbbab4b4b2b1b6b8
0a0a2a5aaabacb0b5
0b6ada7a5b2b7b9ba
09ca0aba9a0a1a3b2
0afa9a0a4abb5b5af
0a0abb0aa9c9da6b2
0b7aea8acacada4a5
0aeb0ada9a4a5b2bc
0b9b2b0b0ada19897
0aaa8a19ca1acbbbf
0b4adacb1a99e9592
098938b8b919fadb5
09f9c9ea8a79e9999
086837e7c87909b9e
08687919da6a4a1a4
080797473787e8283
080868d959ea2a5ae
07e74726f6e706e73
087939591929aa1ad
07d787a7c756f6f78
0969e999895999ca4
0867e8188847c7e87
09da29f9ca0a29c97
08983818286858b95
09fa4a6aaa7a89f98
09087808383848996
00032004300340045
0003f0040003d0043
0003d0039002f0042
00032002c003a0030
000270025002d0030
0002f003400260028
0002a0034002f0030
00034002b0033003a
0002d003000310038
000110006000d0018
0001d002000280034
00008000000050006
00021002800200027
001ff000100040002
00015001c001d001b
1000801fa01fe0010
0000000000000a304
03f47504b4242494a
04d5564655f584d3f
03b44484446474743
0535b666c675e4f3f
03a3c3f3e494b483f
05c5f646a645a5147
03c4143424e514b43
0625f62625f58584d
0444a515155524d4b
065645f5d5858514d
0474f565455585550
066655d5657524c4a
04e5854504d555c5c
0676966605d554d4d
05556534f4e5c635e
0696d6c64625c5559
0696a66625c637170
0807e796f6f6b6d72
06b69686567727471
0776e6b6464697073
06a67696e757b786b
06a685f5e696d7071
0696661686f71685e
06f6e6a686d767372
06562635e5c59554c
07d7b7372797f7d76
06a6b696256505254
085807b79848e897d
06d73797464626169
089857d808c989081
06e747d7c756f747c
08a908b868d979484
001cc01c501c201c9
001d401d201c701c8
001cd01c601ce01c2
001e501dc01cb01dc
001d501e001de01c7
001e301da01db01d9
001d901d901de01d8
001ea01dc01e101e0
001ea01ef01dc01e4
0000101f301f001f3
001f301ec01f201ec
001f601f3000101f8
001f901f601e901e3
00010000700020003
001f101f801f201f5
1000c0008000c0002
0000000000000a404
01f1b1e170f071735
07363433537363126
01f1d1d160c010d30
07763402c2a27241e
0293432291b131d38
07d64402b26221f1e
04858554c41373c55
0806d4e3f3a373138
06d77736b6665656e
07a74655c5d5a5760
085867c7b7a7d8386
0797671757a777577
08b867d7778848d96
07b7d7b8388888185
08683796d6f7b8f95
08281888f8f8d8486
083837f75727a8a94
08784898f8b858180
07c84858482838b92
0837d80857f777879
08386898882838a8b
07d757b7b776f737d
08984807b7b81847e
0807c75726d6a7383
0897f736d6f757a78
0838077726d6a7385
0827d756b67717777
07f7e75747474777c
080847c6e6a6e7778
07c7d7674777b7a7a
0858a877c73777876
0807d7572787d7b7f
001be01c101d101db
001ad01bb01b301b9
001c801cb01d601de
001b801bb01c801cb
001db01dd01e001de
001c201ba01c501c9
001e101e801eb01ee
001c501ce01cf01d6
001d801d301db01e8
001da01f001ef01ef
001e901e201e601ee
001f201fa01fa0002
001de01f301ea01fa
001f501ef00020002
001f701f201ef0000
101f301f6000f0009
0000000000000a504
07c8387847f7b766f
07779797979757073
0757a7e7f7f797270
07b7d7b7a75716d6e
077777c7e7d7a7875
07e78757478767073
0767d7e817b787578
0787274747c7d7d77
0828286817c757375
074706f7178808182
083828482796e6d73
06a6866686d778083
0837b7d7e736d6e6a
069635a5d64737e87
086807c7773746b63
06c655b5a65718386
08f887c7575756e60
0756c69656f7b868c
08f87797071736c5c
07a7475767f8a8d94
0877c70696e706452
07b78777b8a8f8e8e
07b6f67636a6e634b
07c79767d86938f85
0786b68687376684c
080807d7e848e8a7f
077726d6e767d6f53
08789858788858581
079747273787c6d5c
08a8c918e89847f7a
071716d6d6f736b5e
081888c8f88807370
0000b01ff000701ec
000290014000e0008
001f9000301f201e9
000140018001201f8
001f801fa01f701df
0000f000501fa01f5
001f901f401f201eb
0000e01f8000401fd
001f801f101e301d0
001ec01f101dd01e1
001e201ea01d601cc
001e301f101db01d5
001d701e101cb01d3
001dc01e901d201d1
001d901d901c801bd
101e601e201cd01c9

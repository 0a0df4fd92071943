00000000000009004
0a4a09fa8b8baae9d
0d1c7bab6b8b5b1ad
09d9a9ea9b4b6ada2
0d3c8bab2b2aeada7
0998d9099a4a7a7a7
0d8cebeafadaeb1a9
09989868a9099a0a2
0dedac4afa8afbab2
0a2908b8b888c9297
0e1dec6ada0abbcbb
0a7968f89858a8e8b
0d5d6c3ab9da6bcbc
0a6968980818b8d84
0c2c4b8a89fa5b3b6
0a395867c8087867f
0bdb8b0a69ea3adad
0a69e928c8984817e
0c1b8aca6a2a6a9a8
0a5a19e9893887f7e
0bdb6afaeb2b2afa8
09e9d9d978f89817c
0b0b0b4bdbfbdb4aa
09b9693908c89837d
0a7afbbc3c0bdb6ac
09b8c8a878c8a8783
09ea7b1b9b9b7b8b0
09b8b82848b898182
0999ba6abadabb0a9
0988e8688928c7f7b
0a4a0a0a3a29f9c9b
09a978d929a91847c
0aeaba39d98958d90
0002a002c00290011
0004c003b00360034
0001b001800120020
0004d003f0042003c
000200029000f000d
0004b00340032003d
0001e0011000f000c
00033003a00310033
00025001d00160008
00042003a00260023
0000d000800070002
00031003900250024
000120005000c0008
00026002d00250029
0001b000a00050000
10023002b0029001c
00000000000009104
0757472737678797a
06f7c8991918a7e76
0726f6c6f74777674
0747e898f8b827974
073706f7377797670
079838b89827a7575
07873777c7d79736f
07c8488847c797b7c
07b767b807b726e71
0777e83817e7f8484
07a74777770696b74
070747b7e80848884
0736d70716d6a6d76
0706e71777e83847d
06b6b727877736f70
07267656b767c7a73
06b717c8382796f6c
070615c647175726e
075787f85837a6f70
06d5f5e6973767474
0817a787d7e787478
0696167737c7f8285
08a7970717373767a
06a68717c82868e93
08f7e726e6d6e7173
07070777c7d828e96
08f847b76706d6b6a
0777676716f778792
08d8884817b736b66
07f7b736a6a77888e
087888886837e746b
08480767077858d8a
0000b0007000201f8
0004500400037002b
00011000401fb01f3
0003f0031003a0035
0000601fc01f801ef
0003f002d002f0024
0000801f301f801eb
000310028001e0022
000110007000501fa
00010000a01fc01f6
001fa01ff01f501f3
00008000a000301f7
001ff01f101f501eb
0000c000401fd01ed
001f901f001e501e0
1000201fc01ea01e4
00000000000009204
0665b4d4342454951
07e7c8184817b756f
06b645a52545a5f62
07d8188877f78736f
078726a676b717271
085888b877f7b7c7b
08a8279777b7d7b78
0999a9a9691919493
0a695858183837d7c
0b6b7babbbababab3
0c1a891898a888180
0ced3dbe3e5e3ded4
0d1b3978d8e8b8483
0dae2effafcf6efe5
0d6b6988a89857f81
0e0e8f5fefcf3ebe6
0dcbb9986807c787c
0e6eaf3f7f2e8e6e8
0e4c39c847a77777a
0edeaecece9e5e8ee
0e5c59c807878797b
0f0e9e3e2e4e9edf0
0dfbd957c7677797c
0efe7dedce2e9eded
0d6b28c797674747a
0ede7dfdfe7ebebe7
0cfab887875737375
0f3f0eceef3f2ece2
0cbab8a7873747674
0fdfdfcfdfcf6ece0
0ccb0917b73777b77
0fffffffff9f1ebe0
00013000b00080014
001f4000501fd01f8
00011000e00090014
001f30002000301f8
000050004000e000c
001ee01f401f701f5
001fd0003000a0002
001ef01ef01f901fa
0000a000a000f000b
001f501f501f10002
00001000200010009
001f201f801f101f3
001ff01fc01fb01fd
001e801f201f201fa
001fe01fe01f601fb
101e401ed01f901f8
00000000000009304
05a586783a7c4c8c4
03d4247484951595c
03c3a476388a3a9a5
03a403d3834394040
025293344687f8689
0313732231d211f1f
022263035566a7077
02c2f2916161c1a19
026282f334f606b75
0272c2a1910141516
022262c2e485b6772
0242a2a1d0b101315
01b1f262c3e505d6c
022272a1e0b0c0e11
0171924263647576a
0252a281a0b0d0d0e
018140b0f2a3e4c5b
01c23211104050403
0100f0b172a3a485b
02327211201020201
00303061c29384b61
02928211000000000
0000003182a394b63
01e1c150700000000
00000010c2a3b4658
00907010000000000
0000000001d313f53
00000000000000000
0000000000a284055
00000010000000000
0000000000d2b4355
00008060000000000
0003100410044004f
0002400210028002d
000220035003b003c
00010000b0020001b
000260033002c0034
000070005000e0016
00016002700180023
000040002000c000e
00017000800160017
001f201ff00050004
001fb00090003001d
001f301fa01f501f6
001f10002000a0000
001eb01e501f501e8
001f701f501ee0004
101d301d601de01ea
00000000000009404
04a31282827231d1b
06b6b6f7779767476
04a332d302e2a2422
0706c707a7c7a7c7f
04c332b2b29272420
07a71747b7876808a
0513528231f1e1d1b
07e7474766f6d7d8e
0583d2c231d1b1b1d
0796f6d6e6869788a
0614b392f2c2a2a2f
07169696b6b6e7a87
06d60554f4e4d4c4f
06c696e74787d8388
07675767878777574
0696c778086898a87
07b7d7e8186888784
06d6a69707b7d7a76
0868279787e858785
07b736d717d817e7d
08c867873777f8688
0847b73747d848786
089837974757a8289
0847e79797c808588
0827d797b7b7a7e84
0817f81837e787b82
07d797d83837c7a7c
07c7e878b8275737a
07a7c8389857c7774
07578858a81777275
0787d878980767170
0747680837c787978
00005000c00060012
001e601e701e501df
00011000e0010000d
001e501e301e501e8
00005000600170018
001e801e701f001f0
00012001700150019
001e401e701f301f4
0000600060013000b
000050005000a000f
000030008001a000e
00007000b00040009
00008000e001d0017
0000f0007000d0015
00018001a00120016
1000d001400180010
00000000000009504
0c2aa9f959197a5b1
03f527aa0bac6cec6
0c8b1a49d979daab4
0495b7ea0b2bdc8c8
0c4b5aaa49ea2b2b8
04e5f7f9eaeb2b8b8
0b4b3afaca8a9b3be
03e4c6d8d9f9e9ea1
0a5adb2b5b3aeb2b9
02933557b8e8d8a8c
0a4aeb7b8b5acabb6
02127477285878785
0abb4bcb9adaaafbd
0272d4d758d908c8e
0b2bcc2b9a8a5b4c7
03138547b94979291
0b8c6cbc5c1c1d0e3
02c35567f9a9c999e
0adbbc5c8cbd0e2f2
0181f3e637f82838f
0a2b5c4d3dae0ebf4
01a1c2d4e656c7586
0a4b8cad7dee2eaf2
01e20244659647389
0b1c3ced0d0d5e5ef
01f2126475d687995
0c0cfd2ccc7cfe2ed
020222a4e636e839f
0c9d5d5cfd1d6e2eb
0262a3151647187a7
0ccd4d4d1d9e0e7e8
0292d304e65758ba9
00017002100260039
001db01e901f70005
0001c001d0024003c
001f201ea01f60009
00024002f003d003a
001fb000501fd000c
0002a002b0035004f
000060008000d0013
00036003b00540061
000090019001f0027
0003a004b00560065
00020002600250035
00049004f00560073
0001d002a00300042
0004d005500620072
1002a0031003b0045
00000000000009604
08f908e908f8ca1c1
0918a837b74788189
08d9297988f8da1c6
08386867b73757f87
07d8591958f8aa2cc
07c8082796f6c7176
0737d878d8789a3c8
0747878726a686b6d
0767f84827f88a4c5
06b706f6f6c6b6d71
07e84847f7f8ca9c9
06e7272747676747a
0818382828190acc6
0767b7a7a7d7f7e7f
07d7c808484899db3
07f7e7e7f82878581
07b75797f81828896
081817d7d82878986
0867c797a7f808187
07c80827c7c828d90
08f8177757a7c8188
0777a7f7d7d838e95
08d8275757a7f8790
07375797f84878e91
0817d77767c868d97
07a74788086828081
074747378828d949d
082797a7f7e767172
06b6b6d74808a959d
086807e7e796f6b69
06e6d6f777c818c9a
08383807a76757575
00035002d00240017
00028002e002b0024
0002e0028001d0021
00034001f00200019
000270019001e0016
0002d001a00280015
0002500210024000f
00020002500280020
000170013000401f6
0002000280018000b
00003000c000b0008
0001e001e001d0013
0000d000e00010001
00026001f0019000f
0000f000101fd01f2
10018001a000c0013
00000000000009704
01d27292014152435
00000040a0d0d0c0f
02120160c08132536
000000102070b0f1b
0291d0907050f2231
00609090200071423
0291c0d090b111f2d
011130e0100071b29
01d1415181b1f212a
012130d0708142427
01b12191f2125282e
016120a0a16212926
01e1a1d1915203039
0150f070f1e27241e
0272d281d14203640
01514101927292020
0454c48392e324149
01d272a2f32333139
067716a5c504e545a
03642494844454755
0737a736b63636769
04d595c5853525662
06d716d6a6b6d7171
0555c605d58585b65
06a6a6969686e7878
0575a5b5b5b5d6568
06c6a6a66656d7e83
0565757585c64696c
06d69655f606e838c
05458575763686d6e
0716d666061707f85
05c5e5b5f656a6d72
001fd000d0005001a
001e301e501f801fc
00007000600050012
001f201f901ef01f1
001f700120018000d
001e601f201f301fa
0000100110004001f
001ef01e501fc01f3
001fe000101fa0007
001d501da01ea01f8
001ff01fd01fe0003
001d901da01df01e9
001fc01f901f90006
001e201d901e101f7
001ef01fa01fd000e
101df01d601e001ec

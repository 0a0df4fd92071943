00000000000007004
0b7b0a99f94887975
0b3afa9a3a6a9aeb5
0aeaca0928f837c7f
0a09e989a9ca3a9ad
09590837e7f7e7f85
08f938b8e91959194
0867e747374797882
08183878987848283
082817d787775727d
075788385857f797a
07d8588857c747376
072727d83837a7371
0788085867e777273
0756f73777b73706d
0747c807d7972706b
07d746d7171737275
0797b75757372706c
07d6c666a72787c77
077737270787b7874
070676c737b82817a
0706e6d717a807e76
06c6c758085857d76
0716f6e72777b7b74
06a6f7d8789837b75
07c7a7b7b7d767273
06e747f867f7a767b
07b82848783776d68
074767d7d7a767377
07a7e858a8c827169
07679797879767976
0797a7e8a8d8a7c6e
0807d7b7a7a7b7e7a
001e401de01ed01e9
001dd01eb01e301f7
001dc01ec01e101f5
001e301e801f401e9
001d901e401f301f7
001d501ec01ec01f8
001e101ea01e301e5
001d601e401e901e6
001f601f201f80006
001dd01e201e401eb
001f501f600040001
001e601e501f001e4
001ea01ff0002000c
001df01d701dc01e0
001ea000101f301fd
101d001df01e301ef
00000000000007104
08d95918d929c927a
09fa3a19889847a77
0868d8c889398927a
0999b9a8c827a746c
07f84807f8c90856f
09a9790857c756c67
07c8483807f7e7663
09594948c86786765
07a8a908d83786d5e
08d9497968d7d6968
0818c9694867d6d61
0828c93928a7b6c6a
0858c8d8d8981796b
07c7c858882756d77
0888889837e7f8177
078747c7f7a747078
072776b605a585a54
06d605b5e5f5f5b5e
06e72665449464b52
0635b595d63655f5e
06f6d5841383c4652
06059545660665c5a
069644b37373f4a56
0655953545e635b59
05b543e313c495452
05f5550515c5c5658
047443c35424e4d45
05c5453575b5b534a
0343537343e464037
0565658565252493e
02e31323133393932
05555514e4a484738
00024001c00220017
0001b002600140010
00015000d00170013
00019001400040002
00005001600130007
0000f0008000e01f8
001fd01fd01f60008
001fa0006000601fe
001e801e701e301e1
001ee01e501eb01e2
001df01d301d601d2
001ec01ea01ea01d6
001da01ca01cb01cb
001df01d801d901e2
001c501c601c801bc
101d001d401c401c9
00000000000007204
0857972727a7b7f7b
0777e857f7c859794
0857670767b838075
075838788848d9493
07d75747c85858272
0787e898e8c8d9289
07f7c808b8d8a837d
0777b838a898d8a86
082838d95968f877c
072727c868a898481
0848b919a94857c78
06c6d77838a898684
0888d8f90897f7370
06f747a8389878787
082848181817f796f
07b7e7f8587888886
07a77747680848479
080868686888a857e
07a72717981878886
07e7e7f8083868381
0847c7b7a80878b85
07275747780818280
08988827f86898a85
07071747882847f81
07e83868788868582
07277777a80837d79
07078838788837b75
07f8082807e7c726a
0676f78808278706a
08a8786867f746a62
0646d707474746d6f
084888c8d8b7e695f
0004d005c0056005c
0003100410038003c
0004000460049004d
000230039002d003b
00031004600480048
0002500240033002e
0002d003e0038003c
000140017001a0024
000130016002e002c
001d901ed01e70001
00001001a00240020
001d401d601de01f2
001fa0007000f000e
001c701d601de01dc
001fd01f800060001
101cf01d701cc01d8
00000000000007304
09a9a9995958f9396
0968f94a2a5a7a19e
0928a82837f808287
0959193939ea5a4a0
0907e76767672727b
0918d8f8e8f9ba7a1
087746f70706d6d76
0908c8d8d8e959f99
0827372706d6c6d72
09192939494949393
0877d7c7e7a747271
09a9998969695918f
08f8b878883827872
0a19c989398969490
09493908d86847e77
0a19a93949c9b9998
0a09e948c88888884
0a89b909699999ba3
0afaa9d97968f8785
0b1a599969ba1a5a9
0b6afa6a0a0948883
0bcb0a8a5a7aeb6b7
0bfb4aca59d8f8683
0beb9b0acb0b7bec1
0cbbeb1a09087868c
0bab6b6b2adb1bec8
0cac3b099827c7d89
0b8bcc3bab3b3bac7
0c5bca58a77727a83
0bac6cbc7bab5b8c2
0bab19c87776f787e
0b7c6d0cec1aeafb7
00020002a002f003c
0001f001f002e002c
000240037003c0030
0001c0021001f0033
000230035002f003e
00018001f002f0020
00032003c00300035
0002a001c002f002c
00042003600430041
0002e002900320039
0003900400046003e
00031003a0042003f
00042004a003c004d
0002a004100320040
00039004500460048
1002c0042003e0043
00000000000007404
09a857a7474726f71
08989877f75798c99
0958c7e7a736f6f74
099978f847c7f8d98
09189817b76737476
09b9e9b9188878c90
08b7f7a7774797375
091939998958d8d8c
08c7f766f6e73726e
082838f9b99919391
08e80726a6d747371
07f79879698968f90
08b84787276797670
0797b8795918a8689
0827f7e8082817a70
0798291988f868382
07f80848d8e887d73
07c8795a0988d8885
08586888c95928784
07983969d9d8e8483
08a8b87888d938e8d
0787e89948e818081
0868681808790928c
075777d817e78767e
0838482858b8f948c
071737c7c76707275
07d858483898e938f
0727a7f827a716e73
07f847e7b838f8e89
07a7f88857f756d6e
07c817876828a8e88
0807d818385786e72
0000201fb000501ff
001ee01f201f201ef
001fc000b01fa01f1
001f601fa01ff01e9
00000000600080001
0000101fa01f901fe
00005000100090004
001f9000501fd01ee
00011000101fa01fa
00005000201f801f5
0000d00050007000f
001fd01f3000601fc
00010001000080013
0000401f900050007
00016001300130003
10003000700030008
00000000000007504
07070727b7d7f7c7d
0615f5b5e6870756b
06c6b76787c797c7a
0685b5c5e68706f64
06771787976787c7b
069605d5e6365635b
06a757d7a787d8286
06b6a65615a5c5d5a
06d7a7f807f888b8d
0726c655e57565b5f
0717e8a8784878c8f
06e6a6358525a5f62
0717c898a8480848b
06a6b635a5e63676c
0787c8b897b747f86
06d726c6768697178
05e636d74706f7b84
0858b8a81736e7782
0575f69716a6c778a
08c8f8d83726a7076
0555b656b73717e8e
0898a827773707170
0586163707879808c
08681776e696c7375
06464697279808385
07a7c746e656c737a
06460656971787f80
07676756e69737c80
0625c5b616d7a8084
0746e6f74777c8985
05d57575d6c7b8182
06c6f7174777f8583
001f7000400090003
001e001e901e201e7
001f2000601fa0004
001db01ea01e301eb
001fb00050008000d
001e601e001e401ee
001f3000901f80001
001e801e401f301f4
001da01f101f601fc
001f901f501f50001
001ea01e101f201fa
001fc01eb00010008
001eb01ed01ef01f8
001fa01ff01f70001
001ea01e901ed01fd
101fa00000003000b

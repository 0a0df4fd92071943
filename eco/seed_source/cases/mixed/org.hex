0000000000000fd04
04136363942464743
0696c6d6251494645
04f4339343c454846
069666b6458525153
04c4741393f464a47
06b6666635c565553
04b4a4645454a4c4b
0686767655f57524c
04a4648494c525048
068696b6a69605850
04f4347495454524a
06e7479777067625b
04a44444a4d514e48
0787c82827868635c
04240444444464a48
07b81898b7c6a5f54
037353f4341404b54
0787d868b7e675144
0292e3a41464b5459
076777f847a624331
0292d353c4750595e
0716f737e755e412f
0312f3438454a4c4f
06f686c736d604837
03431343d41403e46
06b666d6f6a604d3f
031353b42453f3a3b
06870787163524137
030363d3e4039333c
06b737c6f543e3830
0323a3c3b38313234
06e7572644b393133
029ed79efc5f27beb
0d1dcabdd03e54be1
0c9f4a9f61bf157ef
051e99fecb5e97fea
085ef45f60df0bff3
0cde6b7f169ef3fea
045fe87f333f461ff
0e1eec5f0e3eb2ff5
07ff397efe1f213ee
00ff50a01b6001801
09fef4bf7c7f711f5
0f1fe9e0599fef203
01bfdf0003bf8ddfd
08a0546043c08d802
0ebfec5fbb9fa57fc
15a03b20da20bc40a
0b5f59aa9cb5462b4
08083847d7477878d
0827873777a7c8086
0787d7f7f77768997
092887e787b828785
07377838682828b99
09b8d7e74747c817f
0727d828989888c95
0928a786f6c6f7379
0797c7e888b8b8c8a
08b7f726d6a6b6c74
07975757d858a8885
07e776d6f71727576
0716d7179868c8a85
076726d7476797777
06d6d6f7d87878a85
0737174787f7c7772
08386878a89847f7b
06d716f6c6b6d6e72
085848287897f7b74
071756f68696a6b70
077797e8083838380
07377736e71737070
070727d8481838385
073777777787a7370
076777e82817c7e85
0787879787c7c7a6f
07f80808277706e76
0827e7c7a7e837f79
08984817b6d65626b
0877c78788083817d
0898a8c7f7264616b
0837a75777b808283
0ac0d0c0d3004440c
02608ce0cb609d409
08c062c07fa0d560c
0440fda0a0e0c8a07
0ec0ed408020c8e0d
0b40ea604720d420c
03208b40d1c07b60c
0c60df208a20a4405
07a119615fa0f4012
0200df80786054c0c
0de10a80fbe0f0a0d
0c80b760a2a05e938
0ba17b80e5e16340d
06807a20b660d0405
08a12d01a2412bc12
1ba085a07720b8e10
0000000000000cd04
08e8f8d8f939c9788
089837e80878a9391
09b9a928d969c9b92
0858386878a919a96
09a9b9895969d9f9e
0838e8e8c8f969b9a
09a9a9793979ca09d
08b98989290939993
0999b949496989899
08b9693908d939693
09696949093919095
08a8d8983878d9093
08c9393918d8a8a8b
08280848584888891
0868e928f8b868288
08281868984838589
0797d838689828384
07f858c8d8987898d
07b7e868e8b8b8983
07d868989888c8d8e
08283858b8d8a8681
07c8481838992948d
0847d7b7f80847f79
07e7e7e808a94978a
07c736f747c7e7b75
07a77797a83939385
079736b6c767a7573
0726f75767e878c8b
0827f757673757371
06d6c7175777e8a8f
0898786827e757172
0686b737a74798288
03a18b61cfa17a01c
0721976103c0f9616
080106a14dc13c21d
0ae0e50102814fa0c
06a1472118a17dc15
08e0d4e0aaa107412
0860c2c125e0c0615
04604be0bce05a20c
082028005ea0f6608
0a008dc0c8e0ab00f
082092a08b8015005
0020a0c01e4040a08
063fd93fefbfb9e00
06a04aa0508035804
0d5fc860102002200
137f8d00377fec003
030a5c689bb9fa7a4
0938b817972778797
0bebbbaad9c959e9e
0908c85807774848e
0b2b0adaa9e989ea4
08b838a8a817d7c80
0a4a3a2a19b9ba6a7
08d838d918e837d74
0a39e9e9d9ea1afad
0918486868e888278
0a2a2a3a09e9ea8a8
08a7d757781828177
09ca2a29b91919e9e
07b6a6261686f6f65
08f948d847e828e86
05e504c4a4d505556
07f7867605e5f6761
0343335373b40433e
05a4a3f35312c2828
0252624262c343834
05046342c2d241a18
01f22222022252e2c
0514e41383f372315
013151c1e24272d27
05d54422f1e1b1b17
00b070e1b262f2f24
0645a411200000317
004030915222b2716
05b4f380f00000012
00a06050b181d1107
04c452e1a08071016
011100e0e15160600
0453c2e25292a211c
0aa162005a7f99608
0da475444782ee229
05ff7260d6a05f3ed
0b82a5c2faa230a35
0affcddf5f9f919f8
024204a27ae23c828
03ded7ff795ed5df0
02c121e1e7022d21e
03bd57fdc89d9f1e1
0f1e4a3da8ddf87df
0c5db65d4fbc06fd9
001d819d4ade669cc
011c5b7b6c7c5d1d2
081dfdbd7a538cdd1
0f1c0d5b587c649b3
1edc8d5c037ce7fc4
0000000000000f304
0eff4efe4cfb29683
0d0eff7f7e9dfe4f0
0fbfcf5e8d2b39687
0d4eef3f0e5e2eefc
0fdfcf4ebdcbfa08d
0d0e4f0efeeecf3fc
0fcf1efece4cba899
0c9deeaf3f5f4f7f8
0ede8e9f1eacead97
0c9ddecf1f6f5f4ee
0e1e3e7ebe9cfab92
0c9e7eef0eff1ede4
0dcdce5e4e2c8a286
0caecf5f2eee8e4e0
0d5dce1e8dec29c81
0c7e8f3f0ebe8dddb
0d9dde0e6dabd997d
0bddfedf0ede3dbd8
0ded8d8e2dcc79b7e
0c5ddeaeae8deddda
0e2dbd5dee0c7a181
0c6dfeae9e3e3e1e3
0e8ded8dcd9c39e81
0c2e2eaeae6e7e4e8
0ede7e0e0d8c1a184
0bfe4ebe8e6e4e6e9
0edeee7e4dfcba785
0bbe4eee7dfdedee4
0e3ebebe8e6ceaa85
0b3ddece4dbd9d7de
0dde1e6e7e4d2a687
0bbdce6ddd7dad8d6
0a05e9854143ac445
0da6ad676a461845f
05a46a246f8412226
0dc69225d2c5df451
09c3094200a311419
006550c5fe8470440
00c1f9013f81e9209
0725ac43302336a3d
02801fde377e9cbd1
0623bec3d6a452425
0a3dc69e32fe83bc4
0ac481241da38cc29
0ebcd03e15bd71fc7
07c27d22fcc0e001e
08fdbb3b8adb791a9
1b8156c1b7c104415
024a94fc886e04104
03c372f35393e423e
0776f6b6c74796854
0332f2f3539413f37
0756e6c727b776047
0383433353c3c3931
078726e6f7570573f
03f3a38393d3b3730
0776e67686e705d48
04d42414041423a2f
0746e696674776c5c
0504d474440413933
07273716b72766e5c
051504b423b3d3e3c
0737d796c676a6056
04c4d433e3a424443
07686817162645d50
050483f3d3f3f3b3e
07380847867616155
048433a3c43423c39
07983867f726a665e
03a393a4045413930
07f8084837e777061
03135383d413b302d
082808182817a7262
03635393e3b39342e
07f7b777779777062
03c3f454649483f3e
08279757574746959
0424c535659595454
0827a7575797a6e59
04150575d61605f5e
0837a757683857a60
03be18fde7be26fd9
01be9fdee9bea3fdf
04be767df99e1a1d9
01ff557f1c1e747e5
047eba7e2e3e047e7
0f1f1c5f3c5ead3ea
015e899ea4de249e8
05df819f035f9a1f1
009e93fe0cfdbf3d9
0e7f757f999f92bec
029ebfde111e207e6
031f8b3ff71f5c9f0
059ec2bef27ea73e3
01bfecdfc2fffb7f5
01bf7d5f319f333eb
1be01a8035605e0c8
0000000000000d904
0fffffff9fffff0c1
0eef4ffffffffffff
0ffffffffffffe2bb
0ebf2ffffffffffff
0fffffffffff4dcb5
0e1e9f8ffffffffff
0fffffffffff7ddb7
0dae2ebffffffffff
0fffffffffffee8be
0d0d2ddfbffffffff
0fefffefdfeffe9c0
0c2c8d9fbffffffff
0fffffffaf5f1e0ba
0c1cfe9ffffffffff
0fffffff6f1ead7b6
0cad9f6ffffffffff
0fffffffffffffff5
0d7f5ffffffffffff
0fffffffffcfbf7e6
0d3eeffffffffffff
0fffffffffaf2e6d4
0cae9ffffffffffff
0fffffffff7ece4d6
0cbe6fffffffff9f9
0fffffffff5edeadb
0c5d4e8f4f3e0d2cf
0f8fefff9e2daded4
0bcc2c5cbccc1b6b3
0dfe3e5d3bcb7bcb7
0b8b8b0b0b5b8b2b1
0c5c9bda89791999d
0b1aea4a1adb5b2b3
0663e4c1f502ed423
0fc73486238492040
06c2c322fa017320f
00a663e5a1041dc38
0fe2c0017481b141a
0c65a00519a449c51
0d4316a251c111a19
06c4c985f0e54344c
06233fa3122220c1c
02c370240601f3e23
0ec25542e241d7a03
07c3b5c376237f22d
09a1e982d840bc810
096345639f828da17
0c424da242606cdfe
1343c261f8c248222
0625b60f64b59eee4
0ebf1f5eee5d7c9bc
0fffffcf9fffbe6e1
0e4e8eae9d9ccbcb6
0fffff1ebf3f5eae8
0e0d8dad6cabfb5b0
0f9eedfdadbe4eeed
0dbd3cdc9bcb0abaf
0f3f0dfcecddbe8e4
0d3cac4beb5aca6a8
0ffffe5d2cfd5d3d3
0c3c1bdbab1aaa9ad
0fffce0cecbc8c1c2
0bcb9bdc1bfb1aaae
0f8e5ccc0bab7bdbc
0b6b7b9bfbfb6a69d
0ddd0c3bbb8afb5ba
0b8b8acabacaa9b94
0bebdc2c4b8acaaaf
0beb89c8d92999a97
0acacb8c2b5a49baa
0b9b4957c7b8a989e
0a9a5a5aaa69b8fa3
0acae947b7282939e
0aca49e9a988f8c9b
0a0a197877c858f91
0ada9a39f94939395
095958f8b8084837d
0abada89c908d9696
0928a89837b7c756f
0acaba3968b869596
0978d86817777746b
0b6ad9e8f80838d9a
0d46ce271c0631e4f
0b6881277f67ba268
03a54aa55f03c8e43
0086c5e62845ac869
08a63a6537e3ad82f
0de806e5ff66a5a55
0604ca2533642522a
04674544e8c443256
0aa4758349829ba14
09045ac4d06323a2d
0aa32f013380df21b
0a83b64265022a214
0c4270e1e2e0b7e12
0603b44312c14aa1b
0e61768157bf4b3ef
10a3bdc1ab00e2215
00000000000001204
07673787574737584
086807a7c7c7d7b77
07275797675767979
08185827f7d7c7774
06e7174797f807e78
0777d7e7f7d776f6f
06c706f7b81877f7d
06f747e7e7e776e6b
07072747a8487837b
070767d7d7b727374
074787e8484848078
0767b7d7f7a757674
07b82908f8c867d79
07e7c7977777c7878
0858e979992837b7d
07a726d747c848286
08e949493877d767c
0807369676b768086
08989847e7772767c
0766b5c606a768087
07e7b75706f727c81
06f655f6371767f82
06b6b696d71778186
0726968737e7d7977
060656a72777e817f
0736e747b8681716b
05d67717d85837972
0716f7681877f6c5e
0616876848a837267
07270747e837b685d
0646b7a858982746c
07770737d827c7063
0584752564c564071
0a4224834404b7856
0dc3b1c478c59fc54
0ca282c4104334c4a
0ba34ee3c244a5063
0e41f3428e4291c38
0f6292c377046cc46
02022e812341c863c
082165e3bce33f24e
0bdf95c117c1b0426
07a124c2c84403e40
02de9f00802126614
0f403c2167819223d
07def8be87a10de0d
06ff9e60574227233
18be277ead9fa000f
0ff3dc67bccf07f74
07f7d78807f7e787a
07778797a8489847a
0867e7b78736d6c74
07474757e87867c72
0867b74736e69676f
07773748086867a70
07e726d6e6d6a6968
07b7476848d887a71
07b726e6d706d6c6b
07c7a7a85908f847e
07f74757070706f6b
0827e7f81898e8885
08a7f7b7775767772
089807b7a7c82847e
08883817a7c7e8179
0887d7771717a7b77
0776a6b737c7d7571
08079757172797975
0776b6d72787a7a74
0827d7a71737b7c79
07b6f6e6d7379797a
0827e796f6f79827a
07a726e6c777a7878
0787972686a76817d
0807876787e827873
07779776f6c747e7e
084827e8181817772
08084838078787f82
07f7c7d7f7c737272
08d8a8b89827b7d7f
07e7874726d6a6c74
0888682827e7d7b78
056040c08980ac809
06ffa67f839fc57fe
05bfe0a0aaa035a0f
05ffabff8e0054e08
02c036c0c5406e411
0bdff17f907fff209
01007020d0c0c0e0e
0d5fb7e042e03de0c
05e0d4418d017d418
017ef0ff953f70602
06c18b01dca171c23
0f9f97df7ec001a00
0b4196216861db620
029faf5fca7fe5e0c
0e81d3625a81e5028
173fcba00b00af20f
00000000000008204
0c2c1c7d2d9dee0e8
06064707e88919da5
0a6acb0b4bac0bec5
04240485463707d87
0838a9398959ba4a9
03133393e495a6972
0717a868880858c95
02c353a3c47586467
0747b878376747e80
0323b4245515b5e62
0737c84867c757873
03f3e4042515b625f
077787a8088867c73
0483e373641506069
07d78747c9397897b
0453c3635394d646b
05246404d62614f43
02a2a30322b36494f
04c4139485d63524a
02a2f353931334044
0493c3843585b5a51
030302e383e3e3a36
0453e3943555b5b5d
0342e2b374845372f
04544414f6062625f
03d3834404f4e3b32
049474d576766605f
045423e4550514742
0484d4d58656a6259
0414943494d515151
04750535a69706b60
03f484c4a4f4c5256
0cdebd5f898068a0a
03fad8dbf67d6cbd7
04fe7d803ae088e1c
0cdc6d3c5d7cecde6
0fbf3a00cc201440f
0a3c367d493e51ddd
04bfbd1ff361d8617
07fcd59c6afc885eb
05bd4a9cfd9ea89de
043b2e3c323b30bcf
051dc0fd7dfdcc7e4
00db683afa9cc1dc2
02bdb85d571e8abf7
021bcafc8ddd105c5
0c3ce81d865e9c1f2
1f3b7bbb549cdede0
09c9ca368ae97e444
0a5acb1afa8a6a39c
07d7e787a7e818a90
096a5afa89ca6aaa5
07c7e807a7f84888b
091a0a199979ea9a6
07d83817c81868688
0949d9f9490919da8
07b84898282838486
0979e97908c8a94a0
07b878d8983838386
08f96948f867f8390
07a838e8d877f7b81
08793969288817c83
0737b8688837f7c7b
08b95979791868082
0767b858883838386
08e919598938c8886
0818b8988878d9093
093898b8b8b858682
07e82838084889198
09187807f7e838283
07271736e727f8d97
0938b7e787d7f858c
0737269646b7d8c97
09d978b7d7a808f95
088867a757e8f9c9e
0b1a795807981909c
0aaaba6a0a3b0b6ba
0caba9a7f717c8b93
0cecec9c3c1c7d3db
0d0b6987c74757e84
0e9e2dbd6ced7e2e4
0c61d4e29ec282a27
0ca090c1160135014
0a219701f16278421
04c0d2806d60e940d
0fe1dc817ba21b21d
0ce043a0d9205680c
0041a2412e815401d
040015207a806c805
09a0f4412500f040d
04e0996050a09060b
0a80b3801a606320e
0cdf95a02e2073002
06dfffc04ae04da0b
035f791f9c7fd9dfa
0fdfe93f925faa3fe
11bef31f8b5f34bfe
0000000000000f104
08184838074747a7f
03630313e5a757b7e
07c7c7c7571717479
0423937486882877c
073716e6e6c747774
04742424f73888779
06e6b6d6c71757874
0474342556e848176
0716f70757b7f8175
0424043556d82867a
07672768487898980
03640465973868d84
07b7177818c90918d
0323b485a748a9088
07c77767f82879191
0343b445974878e84
0847b777b80858b90
0393e435a72888b83
0807975767a777d84
03f40475973828781
0837c75737271737c
042484d5f72828884
0857c73716c6b6f7a
03c3f4c596b7a8281
0827d746b6c6b7275
02d344452606e777e
0787d726d6a6b7073
0232b3c4a59656d75
0717c7870686b6b71
02a2e374758636875
0767c7b70696a6e74
033363b4d5f6c7078
0e205020fd60bf80d
07bf4a7f55dfa1802
0ae02080368ff2c0c
01ff819f095fabc02
04405ea04d004620c
077f221f105f721fc
0abffcc04a8057e00
00df11bed8df339f8
00dfde1fd6a09ba0e
089e9ebe9e5ec25e9
07bffaffcaffc1805
0b1e3c9e1dfeb05e6
0c7f8b7f4dbf7ebfc
0cbe123dc9be931e4
085f5adf235feb1f9
1f5dcf5d97bdde1e0
042feb0c481f7fcd4
07f80878f958f8175
07b756a70737a8080
0818685878c877d78
0807f77757977777e
082817f7a777b7a78
086827d7c7d767376
0817c736b6a6e7073
086857f7c7a7b7574
07d78706f6d6a6a6f
0867f78747b808177
07675757f7f797173
0837e76737a84887d
0727279878c847c7d
0827f75747a818884
0737277838b847f7a
08178726d727c7f7f
0747471707a858985
0666160717f898480
07b777c7b797f8179
06f6a6f7f9196938e
0888486847e79736e
0746f7988979f9891
0958e908988817770
07473778591959794
098938d8c8988837b
07274767c848b9392
097908b88858b898a
0737374767c828d94
091948c888288898d
07771767776818689
08a8f8d8782828689
074727173737a8280
08012720d4c0fb406
0961aba1c5012b010
044159e15340a6c06
0a618fa1b701aec15
0e211aa12cc07d80a
00a1bf81cb216fe14
08a11f500160cfc0f
0361cd81c461a1e0c
0c207100aa20b2008
04807620af9ffe7fe
09c119405260b6e02
012074e06ea012806
0640eba0838068a02
06401f7ff62062c04
0360e2a08aa01a205
15a04c0097c04c9ff
00000000000008a04
0868790a0b6c0baaf
051514c49525a6165
0c8b9a5a0afb7bcb6
045484d4e545f696b
0ffffc89fa5aeb9ba
03f49505457646d6f
0ffffc4929ba7b5b9
042495359595e676c
0d9c79c888da3bac7
04a4b565b5d626367
0a29d9a98a5b3c7d4
04748525e6a6f7370
0a8a9b0baccd9dede
0323b50677c858b89
0b6b8c2d1e6f3eee7
0263153738c9ca19d
08790a4b6c8c8c0bc
002173b5b6c808a8c
08188a2b9c2bdb5b1
010244563737e8588
0748099b1b9b6adab
01c2c4c69787a7d7b
0768396abb3b1acad
0111d3d647578706e
07f8ea0a4a6a5aeb3
0000125516f726b69
081919ea099a0b0bb
00000144462666366
078899aa09ba3b5c1
000001336525a6369
07285979da1abb9c4
00000102e4c596068
0e410fc209045063e
0c1d3c9d631ecabeb
0bcffa029e03bdc33
037bcfbdadde70fec
0ee1c980e821cb645
0a7b621cb1fe065e0
072008013b4276225
0d1b109ca39dc2fe4
011c91fee55fa97f6
03f8f89a347ae1fcb
0fdbc11d1c5ea83f8
0219129a185a257b7
017d105d16bd50df4
01d7bc98eddaf1fc1
027b68fd775e89bfa
1ef745980fb9d2bba
0d5b42a8f64561704
0aeb3aeaaaaa9a9ad
0ffffd5969da19b9e
0b3b1a9a39ea4abac
0ffffce9a9b9b9ba3
0aeaaa3a09f9fa4a3
0ffe8b89b95989aa8
09d9b9a9a9e9c9fa0
0c2bcaf9e9597a0ad
0989391959da0a2a4
0babbb09e959ba2aa
09c9592969da0a5a5
0b8b5a7979198a3aa
09fa1a19b9fa3a8a6
0b4b0a08c838fa2a9
09ca6a5a39f9ea2a1
0ada79d8a7e889ea9
09c9a9aa1a7a4a09d
0998d8e8c8f979797
09595989fa3a0999a
09a91969392918f94
0888e959a9b949293
09a999b988f89878b
081878f8f8884878c
09995939288848486
07e7e898a87828488
0978c8981807f817c
07a7b7d8082868986
093887b77787a7f7b
07b78787881888a85
091837d7a7e837d78
07b7474747d878d88
09184807f86847f77
0262bbe2ff232de32
0c2ffcc11041ae218
0f4283827d42ce62d
0a2140a114c0ff018
00224e2211c24042e
0080fd80f0a126010
0c61dd8250626722d
08402060d86071c14
01c10140e820dc41a
06806fe0f8615be0f
0aa063c0a980f9213
03808c20b260d560b
05401e80aec0d2212
09002b7ff46017806
00fff15ff96000c08
18bff9200ce027205

00000000000009804
042403f3c3f464b47
03a3e434b52595e5d
049443f3a3c414549
042464c555d616160
0504d4b4a4747474c
04a51565d6a69605c
05456575754514c4d
04f56565e6669615b
05355595c5e5a5350
0515852525c656261
05d5b5d6367635a56
05a60595058666f70
0766c6b7275726661
06e7a746b6c798a8f
092857c7b83837a70
08799998f8a97a9b1
0aaa097918e929083
0b0c7c7bbb3b7c6ca
0b4a7988c8e949180
0b8c5c4b9b3b8c7d0
0c7b2988b8b8c8474
0b3bdbcb6b8c3d3df
0d2b99a8d8d8a7c70
0b0b9babcc2cfe0e8
0c6b19d93928b7f73
0b3bdbebfcad1dbd9
0bbaea19a9c998d7f
0bbcac9cacbd1d4d0
0c1b5aaa5a3a19c91
0bfd2d9d7d4d6dedd
0ccbeb3aca4a19f96
0c1d6e0dbd3d9e7ef
001be01c901c601d2
001c401ce01cd01d5
001d501db01d501cf
001cf01cf01df01dc
001d301ce01db01da
001de01d901e901e1
001d301d601eb01ef
001d701df01dc01e9
001dc01f001eb01f9
001f301fc01f401f5
001f901ee01fd01f1
001f701f800020007
001f501f401fa01f7
001fc01f601fa01fe
001f8000100030010
10004000f00080012
00000000000009904
0727a8385827d7b7e
0808281838a8a8074
06c72767875727276
07f817c7c82847a6f
06a707576736f6a68
07f7e78757b7b726b
073787c7d7a726862
083837e7a7d7c7572
0818183827e746c68
0898c898887848180
0878686847f797373
08e9191908f8a8889
08786878786847e7d
08e8d8b8b89858487
086898d9094938982
08786827e79767a81
0879098a0a6a39687
0828480756a69717c
08c9aa5aeb4b1a391
07e84817466656f7d
0919fa9afb5b4a998
07a7f7e746c6d7581
08b99a1a5abafab9d
07676757171767a7f
07e8b949aa3acab9e
0726b686a70787b79
07c87939aa6aeaa9b
0706560646b777e7b
088949da2a9afa795
0726763676d7a8484
094a3aaa8a7a8a290
0736e6f737982898c
00023001600160016
0002d002600220025
0001f001e00190012
00024002c00240026
0000a0015000b0011
0001900230018001e
00004000a000d01f9
000120010001c000f
00005000e01ff0003
001f801f201ef01eb
001fa0008000301f5
001f401f301e501e9
001fc01fa01f401f2
001f301e101e301e0
001ee01f701ee01eb
101df01da01d801de

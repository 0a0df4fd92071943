0000007f
00001010
00000310
00000060
00000000

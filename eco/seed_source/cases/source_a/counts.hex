00000048
00000808
00000188
00000030
00000001

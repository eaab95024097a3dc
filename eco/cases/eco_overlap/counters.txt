00000197
00000000
00000000
00000000
0000002b
0000003c
00000000
00000006
00000002
00000000
0000001c
0000001e
00000000
000002e8
00000010
END

0000000000000b001
0180004e2007500a7
019000112007500a7
01a00013e007500a7
01b00014a007500a7
11c000148007500a7
0000000000000b101
0180004fc0065ff83
0190001460065ff83
01a00013c0065ff83
01b0001480065ff83
11c0001320065ff83
0000000000000b201
01800051e006f00b3
019000140006f00b3
01a000162006f00b3
01b00013e006f00b3
11c00013e006f00b3
0000000000000b301
018000512ff8dff6b
019000156ff8dff6b
01a000134ff8dff6b
01b000148ff8dff6b
11c000140ff8dff6b
0000000000000b401
0180004f00077ff83
0190001200077ff83
01a0001680077ff83
01b00013a0077ff83
11c00012e0077ff83
0000000000000b501
018000510ffa700ad
019000134ffa700ad
01a000140ffa700ad
01b000152ffa700ad
11c00014affa700ad

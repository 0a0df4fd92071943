10000000000018002
10000000000018102
10000000000028202
10000000000010002
10000000000010002
10000000000018302
10000000000010002
10000000000028602
10000000000048002
1000000000004e002
1000000000004e202
1000000000004e402
10000000000042802
1000000000004e602
1000000000004e802
1000000000004ea02
1000000000004ec02
1000000000004ed02
10000000000078002
1000000000007e102
1000000000007e302
1000000000007e502
1000000000007e702
1000000000007e902
1000000000007ea02
1000000000007eb02
1000000000007ee02
10000000000031402
10000000000031602
10000000000061802
10000000000061a02
10000000000061c02
10000000000051e02
10000000000082002
10000000000052302
10000000000082502
10000000000062b02
10000000000033002
10000000000063202

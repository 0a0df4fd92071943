10000000000019f02

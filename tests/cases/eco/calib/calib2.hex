dffff4a7
edfff622
ccfff2b8
f2000e5b
b50000e4
c1fff9a7
b1ffff16
cbfff224
96fff3ea
d7fffed2
a8fff03b
a0000476
fffff33b
a9000fd6
9dffffde
d5000b14
f2fff2d5
7b000202
c1000d6e
ecfff893
ed000177
e600071e
ab000342
b3fffad8
8dffffb2
d4fff63c
defffeb3
ddfff01c
98fffe23
79000cdf
e6fff235
cdfff8ef
99fffa96
d3000410
f2fff464
98fff63a
83000e9e
9700004c
ad00035d
d5fff8cc
f4fff7b4
f1fff459
9d0006bc
ec000e34
8ffff8ca
7c0000d5
8f000aff
c6fffc0e
95000b46
b4000d65
f0fff8de
83000c56
7d000235
df000444
c3ffffff
a0000955
c3fffbbd
fc000575
c5000a93
bdfff0cc
d9fffadc
a80005aa
abfffd9d
b00006ab
8d000b27
800000d3
c5000ba6
84fff72a
f3000b69
9100080e
f5fff10a
aa000597
fafffb71
f2000c55
890000b9
f6000c07
eefff141
97fff869
86fffb61
d7000534
c500063a
e3fffbb7
93000419
b2fffcc6
98000e0b
c7fffa6c
8b000d4c
9ffff007
bd000cc9
95fff388
fbfff9fa
cffff7d8
d0000588
fc000683
8afffcca
b50003bc
7cfffe69
cdfff6f0
81000dfe
df000efd
96fffcf7
ebffff39
7efffafb
a8fff89d
7afffc68
7f0004b8
c5000770
c3000a38
cfffff19
7b000689
c5fffc46
c3000f87
a600013c
81fff30a
b4fff80c
de000760
e6000024
bf00014c
f5000e2b
8efff364
aefff42d
ea000111
b8000ac7
8efff589
d4000e00
c1fffae9
bafff623
7e000ac8
7dfffaba
edfff54d
89000e15
890003c0
b500002c
b4000e76
e9fffd4c
e2fff0b3
d8000186
8afff089
82fffe6e
fa000790
ee00062f
90fffc97
f0000654
d6000a8c
7d000346
d400009c
ddfff841
bd000303
e3fffc76
e7fff78c
dcfff6ec
d4ffff60
94000ce0
89000fbf
effff695
dcfff2f8
88000278
84fff20b
82fff3ee
e10004e2
d9000572
b40000f8
aafff01a
d6fffbc1
e70002ac
f60008e2
c2000ca8
dc000999
fd0006f7
f0fff598
91fff5f4
fcfff0f2
93fff351
fd000c27
f6ffff5d
e8fffcea
defff9c4
fefff1e4
86000fa5
e9ffff95
f8000cdd
c6fffe61
acfff00c
be000a49
92fffff0
8efffeff
9efff65c
86000bdc
e5000a89
9dfffc14
d9fffe53
f60003df
e5000f36
fd000114
ebfff5bc
b70001fe
7dfffa71
af000ca9
dffffbca
8f0007e4
a2000fab
e2000a5e
a6fff533
fd00041e
cc000b8e
ea000bd2
dafff7ee
9b00076d
e20006ef
a1fffd09
d6fffbbf
cbfffd61
d3000b44
c9000f0d
e000067b
a8fff1e1
7bfff309
9b0005a2
be000a4a
7a00083c
a0fffada
7d000c95
fb000bb1
a40001d3
a3fffbca
ebfff95d
f2000db0
aafff9b1
a0fff538
920002df
97fffe02
d1fff582
88000e23
f5000e51
b800015f
8e000ea8
97000cc7
e7fff51d
8efff5a1
cafff554
78fffae0
d40006bb
9b000f85
abfff2e4
88fff30e
8dfff2f9
90fffa71
fa0002aa
ccfffa6f
c2000f3b
8e000bca
e0fffbde
f70001dc
ddfffe8f
9700069e
bafff467

0000ff03
000f0000
00000020
800004f9
9e00059b
71fffce4
65000340
e50003e0
cbfff847
f1fffcfc
e50007fc
8efffb34
84000477
b9fffea7
fd000029
a30002bc
e1fff940
8ffffb81
f6fffd3e
8afffc8a
a10004e5
9f000740
e50002d2
cafffad0
fa0004d7
d2fffcf0
91000798
e70004cb
ae000131
d0000269
c6fffbb8
e4fffd75
93fffcba
9b000676
bb00058c
9a0001dc
f400002c
f8fff8c1
7b000277
c9000210
d2fffde7
66000665
bb000508
f50003df
92ffff54
a6fffe31
dcfffeaa
b900002b
f300079b
d6fffbca
b2ffffd5
d5ffffd7
d6fffe7f
99ffff4e
e4000518
ab00052c
fa00004d
aeffffa1
ab000733
ddfffde9
c40006dc
9700029a
b3fff966
6cfff9b3
9700047b
d0000535
f900067c
eeffff45
73fffee7
c4fffb3a
640003f3
c40004d5
dd0002e0
6cfffabd
cf0003be
65fffd6f
a3fffd86
6dfffb89
ac0000ad
8e0006bc
e10003e5
b8000277
e0fffee3
aa000178
dffff8e7
b20000cd
76fff96a
9c0005b7
a10002be
ddfff8e8
780007fb
6dfffd92
e9fffb09
e3fffe13
b80005f7
9efffaac
f5fffc40
cf000799
8e000444
96000011
c400054a
ddfffa08
98000005
670003e5
64fffddf
ab00063e
8c0005c9
92fffd42
c10004ed
a000023c
740003c7
c4000712
85fffd8e
f1fff895
a2000470
a1000203
950007d7
cc0002bf
7bfff867
f5fffb37
d2fffce6
9d000770
b1fffb1a
ea0004f0
a40004b4
d1ffffed
94fffee3
6bfff815
860001ef
fc000139
dafffe2c
d1fffaef
a8fffd2c
880006f8
a6fffdd9
7bfffef6
7d0004d3
8900006f
96fff82a
91fffebc
c1000531
90ffff2b
71000560
de000414
e60003ea
dc000048
7e0006e7
88fff9c1
e60001de
fe000252
7ffffdb3
f300012e
bafffdc2
eb000611
ebfffda8
de0000f2
a60004cc
ea0005bb
c10007b5
af0001f2
edfffe71
83000139
e3fff828
7afffed2
adfffa1c
fafffc5d
ce000177
6e000005
8f00079f
d2000724
9f0002c1
92fffe88
a0fffacb
be000394
b1fffd6f
a8fffd1e
7cfff837
97fffa73
ebfffa7d
e0000528
720005fa
ce00061d
d4fffd26
e4000209
7e0003f4
cc0007e2
fafffad2
b0000473
e1ffff7a
be000184
ccfff9aa
8effff2c
6c00074e
a2000636
6efff889
f6fffc16
8700018f
f4000596
9cfffa6b
88000273
8c0004bc
c600071f
94fff81a
b6000113
a7000185
e1fffa54
95000670
cb000125
6dfffea8
aefffe7e
960000de
cf00016e
73fff915
a1fff877
8afffb0a
640007bf
c80005fd
8d000172
b60004c2
a00007e1
90fffb35
dffffd4e
b4000390
6bfff848
6f0001d3
a6fffe0f
6b000390
fffffb72
9bfffaa3
e600026e
ab000213
d00000e6
d10005a4
66fffcca
cdfffbc6
ec000066
d000078a
e6fffcfb
b60001a4
e7000373
c7000045
c30006e1
b7fffa53
fd0004bb
fffff94b
96000264
68fffe4b
a1fff803
7c000326
a9fffe3c
d7fffb73
6bfffb6f
640004ea
9d000613
8b000610
fe000128
92000073
ddfff946
e8fffcb0

00002a03
ffff0000
00000000
e40006c6
e1fffcd8
7f000153
9effff3c
e800046e
d7fffcde
9000038a
740000e7
e3fffa32
6ffffe86
90fff92a
eafffe11
a30006dd
97fff87c
920005f8
94ffff91
9c0003fb
abfff9a6
bbfffd6e
bdfff9fd
ec0007c2
e0fffb20
81fffe7b
9a000659
dafffdba
db00058b
6bfff83b
98000143
ebfffeac
b2fff833
ebfffe4b
d1ffff06
91fff8a7
a3fffe91
9dfffcb6
f3fffaf0
f3000642
f1fffe3b
f0fffe5c
dcfffebe
92fffaaf
89fffd7d
f0fffccb
95000480
90000428
e7fffe47
9bfff8d1
c0fffcd4
750003d8
f2fffd62
d8fffc9f
e40007bf
72fffdae
73000422
80fff8ed
96fff8a1
cf00036a
9afffce2
7cfffd2f
7d0007ac
86fffdab
8c0004c8
e700035d
64fffb57
ccfff972
da000681
67fffdb8
b900023c
f6ffff5f
d6fff856
b0000456
b9fff823
8afffb7e
8ffffe19
defffb14
900003f9
fe0006c5
9bffff1b
660000c4
ed0001d7
b70007ba
b0fffb17
a5fff949
79000245
f6fffcf5
97fffa08
67fffe94
f0fffda3
75ffff16
aa000336
9f0000b3
fbfffec9
fb000292
b400021c
7cfffcb8
f8fffa00
6cfff84b
f200045f
76fffa9f
78fff861
91fff8c6
e3fffb78
9c000774
64fffc22
7f00077d
b100028b
d00006a9
68000331
d8fffab4
9afffa7a
910002bb
d0fff911
c000012a
cdfffa90
99000594
d3fff963
7c000196
b600007b
d3fff901
c40002c7
a2fffb80
6e0006ee
83000314
ca000684
9efffe12
78ffff96
68000584
e60003e3
a500062c
9c0006bb
e8000675
f9fffcc9
7a0002d3
96ffffe3
af000756
a000065f
b8ffff7f
67fff891
de000769
9300032f
f6ffff4f
dd0004f3
fb0000b7
d5000198
ef00003c
b600077c
87fffca1
e3000302
a90006f6
9b000637
71fff98a
7c00012f
9f000317
c8000688
87ffff66
f1000105
cc0003b1
72000460
a4fffc6c
9afffa84
b200007d
6e00020a
ca000533
fafffcc8
eefff830
81fff9a0
81ffff43
d20007cc
b8ffff2f
fbfffe3e
b0000262
6ffff8a2
ac0004c1
c3fff811
85fffaa9
de000389
e3000672
97fffbc3
9b0007df
e70003b9
9f0006ba
d3fffa06
87fffe7b
eb000628
ce00007f
cb0000e9
ce0001df
9ffffa0a
a4fffac6
d100019d
f6fffbb9
87fff8d3
e7fff934
7afffb5d
deffff22
7100025b
8bfffa5d
f70001e4
aefffaa4
a30000cb
c400070f
e9fffa57
8afff9f8
e50002ae
b9fffd0a
eafffbdb
ca0004ce
cf0000ec
6e000136
9a000434
70000744
92fffe89
64000510
d0000432
6a0001b6
96ffffc8
bd00064e
c9fffd82
6400077b
b4000181
c100058b
d700015a
69fffac9
82fff912
870000fb
d20001e5
660005fd
81000231
8700052b
fdfffa21
df000747
80fffa7a
e1ffffdc
9cffff1e
a90003bf
8600070c
65fff83a
fe000003
bd000106
a60001d7
defffeae
aefffda4
78000665
c4000669
71fff97e
d3ffffec
a10005f6
d0000442
fdfffcc0
8d000208
c00006b6
a00001a7
b3000756
f7fffbb2
7ffffdd5
80fff991

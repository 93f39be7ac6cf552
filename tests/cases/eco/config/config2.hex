00004e01
003c0006
00000064
fcfffd0a
75000220
f100044f
ed000174
cd0003bb
8bffffba
a9fff8be
cbfff893
ce000408
c2fffd26
910007f7
e6000019
e1ffff0d
c3000482
e40004b5
d1fffa01
d40006f2
84fffd50
c2000437
cffffeea
d100053a
d3fffc16
a1fffc40
ad0004ac
6d0007f9
76fffbe2
72ffff91
ef0002ac
d10007af
aa0006ab
abfffa27
effffe3d
c7fffe88
e50005c3
cafffaa5
eefffd2d
c6fffca0
89fffac9
75000115
bdffff73
cd000015
c60007f8
6efffecf
f9ffffeb
f60002ba
d8fff907
a8fff99c
f9fffd78
f2000519
cdfff842
8ffffc21
fe000793
b100040d
e1fffb9c
8300050d
eb0007ec
72fffb9d
a2fffa34
fc0005c8
72000736
840004b2
97000284
b100009b
b7ffff1e
91fffeea
86fffe6c
e5ffffba
c1fff976
b0fffee2
6900019c
ec000316
9efffdc6
91fffeb1
f0000584
970000c9
b1fffe59
8afffe89
8800048c
f7000632
9a000153
7cffff61
b4fffc92
7a000496
d9fffcb6
8e0004cd
a00002a8
ca0004bd
66ffff1d
6dfffe01
d2000314
ba00019d
acfffaf4
660002bb
abfffbad
c80000a9
c200079d
b40003ba
e5fffbdf
f3fffe4d
970003c0
f4000178
86000766
910006e9
d100050b
8d0000a2
fcfffff4
7500030f
7cfffa77
f8ffff8b
8f000368
78fffd23
760004f9
b3fffd9c
b6000024
85ffff99
95fff876
a3ffff37
be00065a
6c0000b8
bafffa3c
ee000651
ff0002e1
9c0000b5
8afffc0b
bcfff9f1
eb000369
810005fb
ec000152
cb000152
93fff94d
f4000323
f7fffb2a
84fffe76
a0000250
ec00079c
7b000755
94fffb98
8600031a
97fffa21
b5fffe44
d1fff872
810003b5
c4fff9ca
7dfffd15
cefff9cd
c50001a6
fd00052f
810000d8
cefff871
cafff81e
b20005c8
850003dd
88000470
74fff800
d400020c
8cffff55
9cfffb8e
fbfff80d
c3fff961
980001d5
6efff88b
a5fff9ac
d3fffd48
73fffd5d
79ffff78
91000585
d6fffac5
defff999
f00005f2
8a0007d3
cd000427
6f0002d1
cafff821
c8000169
6afffcc0
e8fffbf6
7d0007e9
e30004ce
8900014a
87000177
6f0003b6
ef0004d7
a4fffc1f
c400077a
ef000750
e30003f8
79fff80d
8400007b
6d0006c3
93fffcdf
7200011a
a2fff8ca
720002ab
770000e8
fc000094
ed00041b
74fffcee
ddfffce4
67fffa82
de000426
b6000423
87fffba7
eefff96a
860004f2
c500043c
7cfffa44
f7fff9f6
7d0006b8
b9000293
eefff9bf
e6fff9c9
93fffd28
e4fffc90
78fffc8b
b8fffe09
cefff862
eafffefe
b3fff98a
700000a2
72fffcba
f8fff927
ebfff955
c0000683
9afffe51
8200059b
640003a1
d9fff866
e90000eb
af0003fa
dcffff78
910004bc
cb00075f
a8fffd50
9e000376
b2fffce8
f0000032
e70002db
b7fffb10
d400058a
e5fff8e5
d00001b7
7000030a
6f00064e
c7fff93a
d00002c4
75ffff75
d3fff8e0
66fffae1
90000171
b4000333
ee0002ad
cc00018e
f000004f
78fffe40
d30007fd
83000045

00009603
002a0009
00000064
c1000313
d8fff985
9e0002be
d0000092
f1fff85b
aa0006ae
fefff9e4
790007b4
d7000562
c9000594
88fffefe
9d0003f0
c8000621
d8fffe8c
68ffffa3
99000109
92000075
eafff957
8cfff922
9c000259
c3fff9bb
81fffc2d
6bfffe90
d70005f9
e80000cf
defff8a4
6700003c
d10007db
aefff8cd
ae000317
c8000141
b7000590
b1fff92c
ae00035b
880000df
f9fff91d
bcfffe93
e9fff9d5
d2fffbbb
aafffab5
fffffc0d
f600078e
cbfff812
d0000640
cafffd34
a6fff9c1
9f0007df
e1fff867
77fffb23
dcfffd2e
b7fff85f
d6fffe87
befffe70
cbfffc35
eafffe87
a7fff9d6
ddfffb06
eafff96d
fe000696
8bfffeb5
c50002f5
ff000485
86000229
96000370
d1fffe01
68fffe58
990007a1
a4fffef9
cf000098
f000036d
8600009c
9cfff9b5
7efffcfc
96fffb9f
98fffbab
90fffa21
b20005f9
a7fffc02
c0000754
d400013a
d3fffce1
b9fffc60
830006be
9e000794
680004a2
c100015c
fb0004c9
6e0006af
78000311
e90004ca
c3000707
c1000363
ddfffe7d
de0004db
d50004d8
bb0001c2
a1fffa3d
bdfffdc0
93000290
d5ffff14
a8ffff04
b5000495
68fffdc8
d4fff8c0
8dfff930
ab00044a
7200032b
da00060b
ccfff8f9
ff000728
690002f2
d9000607
79fffc2b
a0fffd79
b000036e
fcfff9af
96ffff4c
b0000775
bdfffb01
b80004c5
ce00039a
e80002b5
e7fff97a
7f00026f
aeffff07
c0000064
dcfff9a2
b9000004
b5fffc6f
a800049b
bd00035d
84000770
b100025f
b1fffa48
7efff9a9
94fffeea
de000549
c0fffb54
c3fffc08
6e0004ad
6d00036d
e5fffc95
b4fffeec
a0fff995
8affffed
9afffffa
b0ffff63
770000eb
a200034d
e900059c
af00022e
ec000181
f40004e6
9b00057f
84000130
ebfffba0
740002b0
b50007ab
ea000073
bffffee8
8dfffeba
c100019b
880002e7
ddfffa8c
cafffa21
6d000149
fcfffd2a
8bfffac6
a3fff890
defffeef
d7000571
6dfffd87
f9fffb13
68000563
b500018b
c30006db
6b000356
f0000573
9bfff864
cefffaca
b8fffa29
f4fff893
6efffcdb
a100070c
8ffff98a
bbfffe4f
71fff86f
bd000648
98ffff24
d2fff81e
8600018b
e5000663
ebfffae7
da00052e
c1000488
b100060e
f700024c
8c00051b
dc000404
fbfffb55
6ffffbf3
fffff874
b10004c1
800002a6
ba0002fb
c6fffbf6
e6000748
70fffe8d
d9fffaad
8ffffb32
a7ffff0f
eb0007dd
75fffdf5
ecfffea2
6cfffd1c
660007b2
c10000f2
72fffff6
a5fff805
acfffda4
f900062e
6f000166
7000023a
b7000699
6ffff873
84000479
79000398
cafffff7
e5fff88e
a300000f
b5fffeae
7cfffd41
b7000534
b700016d
dffffbe1
d600041f
dcfffaac
d3000321
a400076f
7f000216
6efff9c9
affff87a
9bffffb6
b6fff95b
e9fffa81
afffffc3
dbfffb05
dfffff5c
a700062c
82fff90f
8d00021d
f6000042
c1000765
720007da
c4ffff32
8dfff9b7

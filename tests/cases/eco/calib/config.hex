00008203
00280004
0000008c
b2000b13
effffdba
b9fffe7f
f1fffb5e
97fffa30
00800001
a1fff86a
fffffa92
9cfff946
8ffff80d
880005b2
fbfff85f
95000214
b7fff6c6
e6fff5c7
87fffc8b
affff8f7
99fff4dc
fafff17b
9d000c5d
b7000f18
ff000037
b8000f34
ddfff955
f8000908
e7fff507
d4fffd4c
7afffbea
8300063d
7bfff615
eefff761
fbfff937
cd0007b4
d8000d08
8dffff6c
8c000ba5
da00048b
ac0001b2
81fff9db
b8fffef2
bc00020e
d6fffdc6
800005ff
e8000b8d
f0000d4e
dafff563
86000cc9
ccfff514
a8fff341
9a000d38
d0fff1de
95fff2fa
92000d79
eefff66b
e5000e2d
cbfff0fd
f8fff597
c2fff420
d8000a62
eafff5bd
e800022b
aefffc15
e9000136
7efff4bf
a100019d
c1fff243
a6000429
d0fff38a
a6000400
7d000e3d
a60006ed
ed0003a6
e4000a40
d0fff6b0
abfff039
bf0002e9
b3fff4e3
7f000bba
90000cb5
d8000143
94fffb8b
f3fffd8e
ba0006a1
93000624
e700019b
dcfff234
96fff0c4
f300074f
90fff7d8
8efff096
e500053e
d3000f73
c0fffce8
f3fff500
a1fff0ac
c800001f
7a000f2d
ad000a4e
c3fffce9
97fff519
c0fff709
ad000b98
e5000805
8efffa44
ed000de9
a30009c7
e4fffaec
a00003eb
7b0008c2
edfff8be
b800049f
95fffb7a
fc0006a6
98000a5e
defffc3c
ae0005b6
bcfff601
a4000b5c
cd000240
e0fff726
e3000d8d
84fff992
bd0002e1
9e000d85
da000437
f000028f
87fff17e
b9fffa3e
ea000586
c00003e1
a3fffe3b
c5000d3c
e3000c7f
c7fff894
fb000620
b4000689
9dfffcf5
a600092e
98fffacc
9cfffc36
79fff03a
900005ab
78000c44
7c0005d0
fbfffdc6
aafffd89
f8000d32
f4fff900
e6000674
cffff4a9
c9fff27e
c4fffe8d
e9fff300
b4fff025
df000375
d1000923
bb000399
7efff4fb
bffff346
a8fffc00
c20001d9
97fffa2d
c30008a8
f1ffffc3
bdfff11f
8afffce1
940002bb
80fff223
9d000e9a
d3000d8c
dd000597
94fff64f
8ffff2ce
e5fff914
ee00008b
a5fffb47
7effff78
910007b9
8300032f
81fffbcf
bc00095f
cd000a1f
9e0004a1
b1000e55
9b000f0a
a6fff23c
b0fff1de
adfffe78
ac000bc7
d9000ba5
83fffc36
92000d5e
cdfffce8
defffb0e
890002fc
da00052a
a000046a
ab000a63
bf000645
cf000538
a9fff2c7
da0001fe
d60007e0
97000525
b50009dd
7dfff3d0
ecfff49b
9a0007d2
af000c9c
f1fffa75
cffff9e4
d6fff385
b4fffc64
fefffbfd
bc000b23
9afff533
970005a5
dffff226
e0000cd8
dd000e5d
a00000ef
e6fff684
9500010c
7c000917
9cfffc89
a2fffc23
defffc2a
ac00050e
d3fff685
96fff6e3
f1fff84f
c50008fb
dffffa66
b9000f47
92fff626
f30008c5
85fff96e
f9000adf
a8fff8ef
c0fff11d
94fff10a
df000a21
a6fff12b
de00073a
9ffff027
cb000882
7e000cdd
a3fff9cb
78000908
a3fffdb0
ef000892
a50004ad
f7fff813
bdfffb56
ddfffa73
a2fff71d

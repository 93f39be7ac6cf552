00000002
000f0000
00000020
b3fff3f6
c5800000
affff3cf
b1fff35c
a9fff411
a8800000
a9800000
e1800000
aefff12a
bcfff4d8
cf800000
e2fff2b6
8c800000
db800000
b7800000
cd800000
8afff246
7afff630
c3fff933
effff609
e47fffff
9f800000
b57fffff
e47fffff
c1000689
bffffd67
de000534
defffd9a
a3800000
c30001cf
86800000
7afff9fb
65fff2cf
8cfff701
e0fff355
effff832
95fff324
9dfff60d
ba800000
c6800000
90fff4aa
c7800000
f0fff1ad
fb800000
86800000
67800000
66800000
a5800000
99800000
fdfff52a
e6800000
d3fff91f
877fffff
e67fffff
7d800000
687fffff
fd00064a
ab800000
6dfffacc
ea0003ce
74800000
af0001b2
d9800000
6effff5f
78fff58e
71fff43c
bb800000
b6fff5d3
99800000
72fff1e3
b2800000
7efff2eb
c3fff5c8
bffff151
c5fff4ac
f1fffb42
9e800000
bd800000
e3800000
ae800000
a7fff731
cf800000
85fff484
a4fff4d6
957fffff
a47fffff
b6800000
ca7fffff
d8800000
a3fffd0b
87000244
defff801
77fffffd
b4800000
8efffa5b
cb0002fd
defff284
be800000
bcfff1a2
e4fff522
91fff6ac
e7fff81b
7e800000
b0800000
75fff37a
abfff30c
92fff62d
6ffff22d
84800000
a8800000
70800000
64800000
e6fff1c5
c0fff583
a6fff32f
c6800000
b47fffff
827fffff
d5800000
b67fffff
7b800000
de0000c0
f5fffdad
a900076b
79800000
72800000
e6fffb28
6d800000
bbfff377
e8fff104
a8fff4a9
8afff753
f2fff658
b6fff463
ecfff484
6ffff3bb
befff5a3
64fff511
6bfff61d
84fff824
8e800000
8d800000
fe800000
f2800000
b9fff73e
a6fff74e
97fff908
f6800000
b67fffff
827fffff
cc7fffff
c27fffff
e400001c
6c000242
f8fff886
e90001e8
78fffdf1
bc800000
f1800000
e4800000
cbfff406
93fff186
bcfff390
87fff735
da800000
b2800000
f2fff26a
75800000
99fff3aa
ddfff132
88fff6ea
8dfff47b
8a800000
75800000
73800000
c9800000
c8800000
75fff62a
e0fff78c
68fff20b
d17fffff
9f7fffff
907fffff
b77fffff
d8fffe3d
f9fff993
befffe0c
8f800000
9c0000d6
b2fffa23
e100052e
eafffed3
e4fff61c
94fff86d
bffff60d
6cfff1f2
e0800000
92fff594
82fff308
bffff434
9d800000
f0fff212
65fff487
7d800000
6f800000
ec800000
89800000
9a800000
b7800000
84fff495
aefff34b
e3fff46a
cd800000
647fffff
7b7fffff
7f7fffff
d20002bb
d1800000
fa0007df
a8fff96f
d800053b
e3800000
bb800000
85800000
da800000
fdfff8f6
e6800000
8ffff228
b6800000
b2fff908
67800000
c8fff2d6
72800000
7b800000
91800000
c1fff565
86800000
f0800000
aa800000
e7800000
fafff945
ae800000
78800000
80fff44c
91800000
947fffff
e7800000
ce7fffff
e3800000
a9fffa03
aa00013c
e7fff8af
6bfffc15
74800000
f0fffc1f
fb800000

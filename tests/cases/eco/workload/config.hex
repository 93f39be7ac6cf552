00000303
003c0006
000000be
acfffcf6
82000718
e7000325
abfffdc0
f6fffa28
ff00048e
effffe60
cf000175
980001e9
b8fffcb5
eafffdd9
9f0006c3
d7000468
7b0005e8
d9fffa27
f3fffdd3
82fff92e
00800000
8300029e
fdfffb97
b8000507
b90004e3
83fffd22
c80002e4
94fff99e
9fffff89
840000df
e8fff87e
87000429
c7000651
c500034b
a000012d
840007aa
a0fffe3e
9bfffea2
a8fffdac
baffff4f
d300026e
f2ffffe6
e0fffd8d
e90001b7
8600001f
e0fff8f3
f6fffdef
dbfffd96
defff8e2
8efff889
e5fffc01
c6fffbf5
92000574
ef00064d
8b000517
9effff8e
db0002ad
970002b7
f7ffff87
83fffeb5
a7000784
e0ffff46
85000571
a9fffe5d
a4fffbeb
d00005ba
e9000114
8c000151
e800074b
d1fff97c
97000491
b9fffb78
8dfffde8
9800055a
bbffff84
d0fffae0
a3000049
d8000428
eb00066e
89fff973
b700036d
79000499
96fffe5e
aafffba1
b2ffff64
a0ffface
96fff97a
87fffc0f
d7ffffdf
d8000251
fcfffbaa
a0fffc73
cafff97d
82ffffd8
98fff975
b0fffd03
e6fffb74
fcfff80c
a900032f
ebfff86e
83fffadd
9ffffe20
00800001
c40007b8
aa0001a4
96fffd24
e9000775
ec0003b9
96ffff54
9dfffe75
e2000464
cbfff8a1
83fff88e
bbfff85e
ea000250
f5fffeca
d90007af
90000203
84fff8c2
f10006ca
7d000685
96fffc00
9afffa7e
bafff9f0
900002cd
f3fff93c
d0fff867
a3fffd40
b8fff8fb
8dfffb63
c5fffa27
ed00062e
9e00066b
bcfffac1
fd000486
b6fff966
85000296
a60006ca
d2000264
7dfffbaa
c0fffcb3
b4000674
fe000073
e3fff900
f9ffffb5
83000044
b9000737
d3000613
b4ffff44
aefffc76
a80003f3
7a000669
8ffffdbd
fbfffa38
d40006ce
86fffb88
f00005a3
e2000724
b80007de
9c000466
f4fffba1
d9fffd25
990005ed
94fffd5f
9cffffa1
9500028e
f9000026
af000598
f50000ab
930001cb
bdfff978
eb000241
c2000618
8bffff0a
a80001ab
fcfffcad
7bfff9af
9bfffe7c
aa0003d3
95fffd25
fdfff9d0
d1fffc8e
bdfffe19
92ffff76
e50002b6
8afff9de
8dffff71
b2000433
dbfff90a
e60006bb
c80001f4
ba00002a
fefffdde
96ffff35
a2fffe19
ee000318
b7fffa9b
e3000383
9cfffaf1
b9000714
dc0007e3
dcfffafb
810001ab
ff7fffff
db000166
a10001ce
e900047e
9efff8d4
99fffe22
9cfff8a5
a8fffa77
7800009e
a60001b6
e000061b
effffe7a
df000511
8dfffe74
b3fff8ed
f4fff967
eb0005b3
84fffebc
8afffb7c
7dfff8d4
f9fffb70
e600066e
dbfffa5a
80fffdff
7dfffcc7
c5000371
8ffffe56
be000169
85fff905
f0ffff0a
d20000a8
d3fffd6a
e2000280
fdfff882
e4fff93a
d4000279
950001c3
a5fff997
ad00012f
f7fffbc1
d5ffffeb
82000757
d0fffae8
d4fffe03
f50004ad
86fffdcc
8200050c
90000309
d300008b
acfffc50
c60004a2
bbfffde4
e10006d2
7ffffceb
f0fff985
af000320

00000002
ffff0000
00000000
c4fffeff
aefffeff
3afffeff
5efffeff
1dffffff
97ffffff
19ffffff
5fffffff
14ffff00
b1ffff00
abffff00
e0ffff00
88000000
3d000000
10000000
83000000
bc0000ff
620000ff
420000ff
980000ff
897fffff
8f7fffff
fd7fffff
f27fffff
19000100
6e000100
08000100
f4000100
6a7fffff
927fffff
3a7fffff
917fffff
7d000001
b3000001
c7000001
b4000001
db000000
27000000
e4000000
a4000000
35800000
2b800000
39800000
39800000
f07fffff
677fffff
0e7fffff
217fffff
fc800000
1f800000
c0800000
e9800000
e8800000
61800000
6c800000
7c800000
937fffff
057fffff
0e7fffff
bc7fffff
1dc81f1e
cf4e740b
b83f8e94
c7a0a78a
69c192c2
adc20e5d
1b806562
29f15fa0
3643df98
72e02d55
339a2b51
77c5939f
7d1a3bf2
fcc62920
8303083f
c682790d
2b9bf832
87d9d5d5
4bac84f5
8053eb10
ad213c49
f8d8edbf
0ccff018
05b88cae
7d37a790
7f9376c7
414b2b70
383659d2
0d6c1d0a
1135fe81
5aa513c3
91ed35fc
fe2afba0
6f160971
84bac58c
8778123e
8c8a5ad7
9edb5a27
be4f1fbd
71849c7d
3a40b092
b533de20
691999c6
80ed6536
5c97e3df
a48a4247
da1bef45
66134664
6088bd8b
603e3d20
ae45e2e4
bcf8daea
6467d888
476051a0
e29aa2bb
5c299a68
5232dda8
a8619974
77c4cb99
a3b90cbc
d5d047b0
afad787c
f505a5f4
227bbc97
372c6cd0
970221c9
edd88614
92ad5850
7baf1087
1146bf99
fb2e1d5d
db9b60f3
44a83b0e
3ae2b9e8
cad983df
24bd9ddc
3478457c
7b080609
041134b9
6042247a
07176552
49532ec6
698ca9f0
9ec512a3
e55383d9
a29b5d2f
6bb749e3
32e14d56
785bf280
68d28ed7
c458080e
30e05f8a
7fbb3705
f3366a5e
391b0fff
7c4c12ca
7c3e0c0d
b1afc04a
6bc741cf
7a99ca42
42c99081
f5f58d57
50de51bd
c8e31ab5
5b115d14
6e96f3bb
7b4b3e34
cf30e322
a1e34fae
02543c70
948467ea
b1b030aa
94dbbe69
3329ad6c
12b145b1
07e0299c
b690c073
24dd52f3
bec5d7be
06b0a9d5
2504d34f
064a38d7
1d79c520
aaa7c84a
872495f9
164dfdca
e570403c
b4782cac
667e678a
b29709c0
3aee9a35
bbede07e
eacf58f3
4dec038e
ae7b9ac0
36e77ba9
949985ca
fb1a7126
ad7366a3
b496594a
a31fb9b4
41643a32
e4bd989a
2ebebc3e
a37f89b7
45af6cab
fcf7fa20
6ce3133c
2717ec2d
174a3278
5e6f95ca
82f0a562
daba1cc1
dbea1e19
d7f162de
c1e77592
2bca2bd5
1d09fca5
dcf88133
0c3f5640
025e907f
4259dac8
904bab4a
6de022e1
3314a3b3
3e9659fa
5e0c7b82
0dc4cd77
ce1c7d38
66252774
1bb9ca57
3e47c9d0
167d3f4e
a4ce2887
afcebdae
10b55e9d
10095d7b
fd317f6d
39f44bfa
a5c9d273
6b81f1c0
63c6ce68
607c2ffb
368cfec0
921cf8ca
81987775
dea2c15c
7c3a8357
dd01922a
5039ee94
5fb45591
2494cbe1
8a19f19f
c140fba9
45d0a03b
94882641

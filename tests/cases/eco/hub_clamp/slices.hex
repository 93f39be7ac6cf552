0be665f718000100
0cc05a0536000100
407ca8e71c000100
68be5d256f000100
5eeade53d3000000
ef3663c58f000000
4ff3610f43000000
c86fb7eb17000000
6f323703c1000100
78328ee369000100
d2febd3d72000100
3b2b7f5d4a000100
d8bc354b0f000000
dc31a27d80000000
9af7ea6dff000000
f197a1675c000000
927b532573ffff00
4471e527c1ffff00
3de5e74d35ffff00
f9342f3772ffff00
f0e1777d6a800000
1a79cd93c5800000
c5b141e52d800000
d21c493b66800000
137b3dddf6ffff00
5406fec3e8ffff00
8c720c8d47ffff00
d55d27a301ffff00
7640331b0d800001
00d464ddb9800001
93043bf765800001
b62652ffd7800001
5122ae5fa9ffffff
c4181a53faffffff
ebdec4bb5cffffff
42db32034fffffff
66df321de0ffffff
f1b087775affffff
f1e6445b0dffffff
bf2ddcefa1ffffff
106b667f92000000
d337430da7000000
49a406078b000000
b9222483ce000000
1107bfe517ffffff
5891a29fe5ffffff
2f169afdb9ffffff
edafb513d9ffffff
de2cd88b71ffffff
10580565ccffffff
1afc409d35ffffff
2c880ba50bffffff
f308a3f000000100
6cdf743800000100
ee9f70f000000100
e3a543e000000100
2c5b1bc000ffff00
ec14bfb800ffff00
ea9016a800ffff00
3ae8a42800ffff00
d9a5d8cdcdcb4b77
e0223b45482ded8f
c51af0e7bdf56649
487888b5fff637c4
fca2f9cf8df904ca
24a768b7607d55bb
ab4e2b37c9b93c00
6249078f91577b82
6283ffcbcbf23038
693909d5a6a53f35
815a7705f8a0585c
825833980011c9ce
0093b0376385588e
3c5604cfb7973f6a
f3c909c5df459212
188c123b06566654
5b6c819be364e9b3
1f96704b83318e01
3e5b6f155625396d
56f7742df643c9cd
d97e38e7e312abec
39ef4e2f86fec8a7
69b3e66b072ca318
80478f75d5b50d6a
78c263f571833e15
5640055fd7067cbb
b60319bfe21e8c82
225550a000bfb997
01ac8bdd224e5c1c
2d677a67b7442c3f
a8131cb3b476ef7d
8501cea319c9d555
26e18cef4e035b98
daa1b4a399225a2a
78c9e2f000ad5792
c3bcf3eb687c539f
b1786a2b6ce08d20
b38e4c8000002124
ba8744d3170ecf32
faf3b17000ffc061
4ec2cbcb296368fb
cbe24eb7ffcf16e0
33e546ad8eaca228
71d00eb53b65029e
848288d36a48ebba
5e586d5800701e34
2ba3177d16f48873
e71dd2036e24b9f9
60ecbadf6dd1eff4
a47b7f3daa044145
988f65dbe8d1b0df
83615dd000037008
5932075da999f9d3
ace99897e1daf6a9
1ff973674f3df97b
471065b756db4223
c366db77691030c5
eb98202d581a39ef
dd0e5755584637f5
dcb8934362c64e36
77dab4376ac903cd
ead496ddcafe9927
ab8b4dddbd13d57d
b46450ede26484e8
9005286dc187a738
e20c62d73e77aae7
1f27eb159d95ce15
8ceb00bd677afd85
301fdbc52c4cbd9e
1910342f04d56998
ef016ec5a5e0da70
559a4035dfb1f6b5
d6b1967727a4895c
834b73df89d54102
4076641d1a436517
28dc8725a4be074b
b91387b36af7ebc7
fd95fe48001b50c6
3e957b58003389a3
b3dec7ab0bfa11c4
7236a3e31ce65eb9
11e1ebc8002248a1
03f7cbcdc47d5902
f0e41368007bac3f
eb5d60052a91b634
d537c84305c5c872
381e41600081cf2b
f64061dd04794e69
59e8d1af8783776a
726be97bc72613ec
bf174fc5a8659c41
535257274f0ce7ca
c3a733fbe88db422
aa9e9f13442f7822
3fb0f9b000ae8066
d60609256e6ca5d5
eed1459da285e812
a04fa29d9f71e62d
7c83483519e41059
bee1986f540b8608
38691fc582ce719f
2dcbffa5c7c4b896
6d4cdf6317065e0e
9cd82ee51ba28178
cd0f4a3d2a3f0e46
bcc59f75a5291ad3
275b52d5314d620e
de0bc6f3b297a795
936babc53502f378
47bd1dedb959bc4e
b3cc2acb5d7acdb7
493a93ab8b9d6a67
cac3960fea7be1fd
f64bcddfc1316fa1
47ebec6348962a95
77cd914f5a4d3a3d
a99b95d7fae976d9
fd66d1b000053a1a
f84e4557977fd669
b3abf49fafaf0c14
639bd670006dd376
c77223f3485d07a2
f73a2f273bb8695f
eb2948b000c98b46
0fe9561739440f18
2eaf1d3f94b1636c
76a7ca1f9287f35d
09ae7e0b88aa772b
901056431e5c3baa
9fade2bbd9afc077
2406936dc18ed46f
6b1c3e231e9ac377
202729db802bd022
d3ea90e520deef7d
d1ecea1344ee5677
6a24a8359bb0eb9c
289e49e50d44259a
1cad25add2955131
3af0d1900089fe9e
18e4119d43861dab
4687d5a57b88afa6
d9aa69fb98399222
92013ffba2dd0b8f
a36642831365a77b
b13ead65e66d90d2
c68e7bf73be94a4b
1bf0425d89630be0
7e07f47f2fc2e7fd
6368ae8ba3f47912
16228b873a37817b
be7e775f35c3035e
12b47e2f37f842d3
1bdaf82f85c37c0c
7e5307ff97f3ff92
bbf0b8f5cf706d3e
876557dfa2e73a33
e531d78d5b562b47
040db5d000a6c6f3
4bcb1e58006aa001
ec511f45116101c8
9b1a29d70ecfc53f
fa904f8000594887
7ed909a71b82d16a
4c27192f913a2142
6038ea57324b9e19
4e782975bc801686
1b659acf1c83ae84
b318310d4a85d6bf
a5131a0b46e02e90
2a44d66000c35ca3
cea6352800686e1b
7dbc691f36bb911f
cb89ccbf6b1b2707
a6aec2833aa2f42e
ca280f6d6168f3dd
f138b27311d29452
581590038ade486f
5669ba3783ce00ae
1d1ce0ef7df44888
c57e0bdd584316ee
3eec9e9fa087c72d
00c342057e10a292
87af909f705cee0e
4a84c5b717602260
cd8714d720d8614c
7ff71bf363d482aa
9febd1878dea76f9
38739ecd44831b44
abc91267132fcf38
84529ab800f69a69
c4c673a0005741a8
55a4a2af14c94b6f
1007621000e634c5
f34265b53c9262ce
3c9107a5d61c9c02
c69d10a000a8a8b7

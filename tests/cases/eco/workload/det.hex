000f6ce200000021
002aa6e901000041
003d6cf902000021
00375af903000021
003290f704000021
0039f1f305000025
003428f606000021
00343bf907000021
00355ffc08000021
002d41f709000021
002c12c10a000025
000000000b000000
0034ccfc0c000021
003498f60d000061
002a31f50e000021
00307ed60f000045
0025fbf710000061
000000f111000069
0021b9f912000061
0025c5f513000025
002a7df814000021
00234ef015000061
002215d916000041
0029d6e617000041
0020faed18000021
002de1ce19000021
00213de81a000021
001cf4f11b000041
002366e31c000021
00233cf51d000061
001f42fc1e000021
001fa0ee1f000021
002353f220000061
0018ecf821000021
000692c822000041
00113ddf23000041
001247ce24000021
00189bf625000021
0014b3f526000021
0038fde727000021
003c46e728000025
00352bf429000041
002f80ea2a000021
0034ebe82b000025
0032e0e82c000021
002f69f22d000061
002c7be32e000021
002a34f82f000061
002efaf830000021
0034e9fb31000021
00378ff032000061
003288e033000021
002c3ff834000021
002a9cd735000025
002efdea36000021
002eeee637000045
002854f838000021
0000000039000000
002659ed3a000021
002cbcf93b000021
002607f73c000021
001fd3df3d000021
002866e53e000021
002618fb3f000061
001641f340000041
0026aef141000041
0020c1da42000021
0022deed43000021
001af1ea44000041
00193df745000021
001af6f446000041
001f88ec47000041
001406e648000041
001a51fb49000021
001d1ef84a000061
0020ffe24b000045
000d87f84c000021
000000004d000000
000dd3be4e000021
0032bff04f000021
0000000050000000
0022b3fa51000041
0032a6e252000041
002dbefa53000061
002f96ee54000021
00329ffc55000021
00339afc56000021
002ca9eb57000025
002d60f758000021
0026f0ea59000021
002f8ef65a000061
0025a7f55b000021
002a05ed5c000041
002596f55d000021
001fccf45e000025
002b98e05f000061
001f17f760000021
001b7ce661000021
0022efec62000021
000000f963000029
002663ea64000061
0022d1e965000021
001d4aec66000021
0000000067000000
0022b7f168000061
001ab9f669000041
001c51e66a000041
00242bf96b000021
0015d0fc6c000061
0014e6ed6d000021
001031de6e000021
001a44ef6f000021
00160cfa70000021
001f45e171000021
0015c8fd72000021
0032b6f373000021
003e64fc74000021
003ca7fb75000021
003350f376000061
0023e6f677000021
002ceae578000021
003583ee79000041
000000007a000000
00268bf37b000061
001e7efb7c000041
002f1bce7d000021
000000007e000000
0027bcf77f000061
0033f1f680000021
003529f281000021
00245ee882000021
002f1afb83000025
001d81f984000021
002decfa85000021
002e1bfa86000021
00273ee587000041
0021e5ee88000061
0000000089000000
002c02e58a000021
002094dc8b000045
0018ece88c000021
001f10e98d000025
001f9bf78e000021
0026b0f98f000061
002487f390000041
001ac9f891000021
00172cf592000021
00228de993000061
002080f994000021
0000000095000000
001165f396000025
001e8ef797000021
00132bf798000021
0000000099000000
0028c1f59a000041
0039c9f59b000061
003b78f59c000021
0032b7f29d000025
0032f2e69e000041
003920f89f000021
00000000a0000000
003060f3a1000061
003417f7a2000061
003164eea3000045
003352eba4000021
0031eef8a5000041
0032a3e8a6000061
002668fba7000061
0038e6f8a8000021
002e01faa9000061
002832ceaa000021
002baaefab000021
00000000ac000000
0010e1f3ad000041
002480f3ae000021
00295dfaaf000021
0021eaf7b0000021
001caff7b1000025
001d29f9b2000021
001d11f2b3000021
001d80e3b4000021
001fdafbb5000061
001662f6b6000041
001a6ad7b7000021
00206ff1b8000021
00000000b9000000
003042efba000061
001d8ceebb000061
001befe7bc000021
001304eebd000025
001576e4be000021
0035b1f0bf000021
003c02f5c0000021
00349eecc1000021
003baaebc2000021
00000000c3000000
0038edf6c4000041
003e86fac5000021
0030b2e2c6000021
00000000c7000000
803097f2c8000025
002d1df1c9000041
00000000ca000000
003066f2cb000061
002837f0cc000021
002ee0f1cd000041
0025aaf5ce000021
00218bfacf000061
002986f6d0000061
00275ef1d1000021
00261ed8d2000045
0025f8f2d3000021
002a3ff1d4000061
00224af5d5000021
001d34d9d6000021
001a24e2d7000065
00280ff5d8000021
002025f7d9000061
00000000da000000
0012bfdcdb000041
001785eddc000025
002131f2dd000021
00157eefde000021
001614f0df000041
00158df6e0000021
001e93eae1000061
001761f1e2000021
001758dbe3000061
001546e2e4000021
0035bdf2e5000041
0039d6eee6000021
00355ee2e7000021
003a62fee8000021
0030e3f4e9000025
002e1ef4ea000021
003660e3eb000021
00355cf8ec000021
002c8cf9ed000021
0032d0efee000061
002c1ee6ef000025
0030d8e5f0000021
00000000f1000000
00298ff8f2000021
002abdf2f3000021
002c69ebf4000025
002a16f5f5000061
00000000f6000000
002dbad9f7000021
002c22e0f8000041
00234ffaf9000021
002ab5f2fa000021
0022aff0fb000061
0029b6d3fc000025
00233bf6fd000061
001995ebfe000025
002e7de6ff000041
002644ef00000121
002bfdef01000121
002270ed02000121
002196fb03000161
0000000004000100
002870ee05000165
0020f3f006000121
002532f807000161
002233ee08000121
001815e809000121
001becdc0a000125
000000000b000100
001741e90c000141
00188ed60d000141
001c4cf30e000141
001ad7f00f000125
001350f910000121
000000f411000129
001973fb12000161
001315e913000125
003f0ef714000141
003e70f615000121
003302fc16000141
003c43ee17000121
003110ec18000121
0034d4fc19000161
000000001a000100
002d80e01b000125
003684f91c000161
00363df91d000121
002264c91e000141
00324ef81f000121
0037aefc20000121
002cf2ea21000121
0000000022000100
002a6df123000121
002a55eb24000121
00208eef25000161
00292eef26000125
00261af427000121
0026d9f628000161
0000000029000100
001c7ef72a000121
0021eefb2b000121
0024d3f42c000161
001bdbe72d000121
001896f42e000121
0019e4fc2f000121
0017d6f830000141
00246fee31000161
0022cff632000121
00203ef033000121
001853d534000141
001a3ffa35000121
001a4cec36000161
00163afc37000121
0017c2d238000121
0000000039000100
00345af33a000161
003e49ee3b000121
0031e4dd3c000141
003343f73d000121
003c6af83e000121
003389f83f000161
003635f840000121
003d3fe141000145
00241bf742000161
0037abf443000121
002971fa44000161
002e80ee45000121
0000000046000100
002ee0f947000121
00252bea48000161
0029ebfa49000121
002e71f34a000141
0030a5fe4b000161
0025dbf74c000121
002cb6fc4d000161
00287be94e000121
0023aed14f000121
0000000050000100
002267d951000121
001d34ea52000121
0009e8c853000121
001b4bf254000121
001b9be255000141
002100db56000121
001ab8f557000125
0018c6f658000121
0018afc959000125
000000005a000100
001a02be5b000121
001731fd5c000121
00133ef65d000161
000e8ef75e000125
001728f75f000161
0032ccfc60000161
003393f761000121
003703f362000121
000000ea63000129
0039bceb64000121
00345df565000141
0036d5dc66000121
0000000067000100
003480fa68000161
0030f3eb69000121
003010f46a000121
003374f86b000121
00265cf86c000161
00251deb6d000121
00279efc6e000121
002c76dd6f000145
002991f770000121
00320eeb71000121
002906ed72000121
0028a7f073000141
002e3adf74000125
0025b7c475000121
0020a9fb76000121
0021c8ef77000141
001d33f378000161
00272af979000121
000d04f27a000145
000000007b000100
001b9ef17c000121
0011b4d77d000141
000000007e000100
0015afe97f000121
001feefc80000121
00222def81000161
0000000082000100
001b9cdb83000125
000fe6fc84000121
001942ec85000161
003c2ffb86000141
003571f187000141
0000000088000100
003581f789000121
000000008a000100
003697f08b000125
002de0e08c000125
003073eb8d000125
003251d48e000121
003a9fef8f000141
0000000090000100
002f76f491000121
002b29fa92000121
0030f9f793000121
0034d9f094000161
0000000095000100
001dc0c496000125
002fbcf897000121
002387fa98000121
002c47da99000125
002da7fa9a000121
002799f19b000161
002b79fa9c000121
001ee4ef9d000125
001f94ef9e000121
0026daf39f000121
001c8fe8a0000161
0020c2f5a1000121
0017eef0a2000141
001c50e0a3000125
00242bf5a4000161
001fadf3a5000125
002249e8a6000141
00140ceba7000121
001c1aeba8000121
001da2f0a9000121
001513ecaa000161
00146ff9ab000121
00000000ac000100
003443d5ad000121
00355dfbae000161
0038cff3af000121
003044f7b0000141
002e79f6b1000125
002fe2fcb2000121
002db7f0b3000161
003098f5b4000141
00363de4b5000125
002ac1fbb6000161
002b27e6b7000141
003664fbb8000121
002434fcb9000161
0034dbf5ba000161
002bedfabb000121
002d12fbbc000121
0017b5f6bd000145
002adfcabe000141
002681e7bf000121
0029e6fac0000121
002026ddc1000121
0028b5f8c2000121
00000000c3000100
00200ae7c4000121
002c82fbc5000141
0013bee5c6000141
0022cbf2c7000121
801eb6eec8000125
001c15fbc9000141
002734c6ca000121
002146f2cb000141
0013b4fccc000121
0016e4f1cd000161
0011bbedce000121
001093f6cf000141
00180ef4d0000161
001720f5d1000121
003eecf6d2000121
003490e1d3000125
003cadfcd4000121
00334bf3d5000121
003029f4d6000121
0028c4fbd7000141
003933f8d8000161
0032d2dad9000121
00000000da000100
002b1ef7db000141
002beaf4dc000125
003b8ff8dd000141
00272cfade000121
002b2bf5df000161
002987f8e0000121
003106f6e1000121
002acae7e2000161
002bc0f4e3000121
001f5bf9e4000121
002656fae5000121
002815f3e6000121
002355f3e7000121
00279fece8000121
001ce0fce9000125
001a1fd0ea000125
002cd4daeb000141
002255f9ec000121
001950f9ed000161
0016ebddee000141
000eaeebef000145
001c77f8f0000161
00000000f1000100
0017e2edf2000161
001a29eef3000121
001c8af5f4000121
001936e9f5000121
001cf0f9f6000121
0016d5fdf7000121
003ae8f4f8000121
0034dcfbf9000121
003e08f8fa000121
0032b5f5fb000161
00381be1fc000121
00327bf4fd000121
002d16f7fe000121
003447f6ff000141

03f2c7f94b019907fa
03fb8bf7f4fd92f985
03f4930ad9ff2ef83d
03f0c8031b0179fbf6
03028bf0c706dbfebe
03f1d1f72404bd05ed
0305160cef0db60727
030558f1fcfed6fd4a
0303ea0baa09a9fbb0
03f7d50ae709ed005e
03051107c6f929fd49
03feccfc8905dd0073
03f169fd8507ddf446
03f5dd008cf6a805b0
03fe3a07e0f5fcff12
030171feb107e9f59b
03f796fdaf03d7f767
0305980489f404ff68
03fea0081701c70de2
03f42fffaaf852050a
03f603f4a6f7a0fee3
030f0b0425f4850caa
03ffc605ee0574f9de
03008001db094d012f
03f346f1db0dc30d96
03f6ef0c520df4f4df
03f6a8058805c0f8da
03f38ff36afa6cffde
03fde2fbf8fc26009b
03ffe60943047f05d1
03f30dfbf9fa19f731
03fa19f4340a9b0d6d
03f9d7fcb606d70443
03027af1460958fbf6
03068c061609050b79
03f357ff40fae8f5c4
03f86f0b4ff509fe59
03032afeca022106dc
03036bf61900a30e9e
030afffd5f0385f4df
030233fe44fe8df3d4
03fa9af2f40c35fda4
0304cb0569f9aef5cf
030a3800a40aca065f
030de701b106b00b3a
03f7130ef400db0b9d
030b03f6d605db03b5
0306f6f9610e9801c1
030a680aabf463f8d8
03021001350e8902b4
03f883f3970340f372
03ffdcffec04dd00ff
03ff83fa1c0ce805cf
03f228ffe00efd03bb
030a3af28b0e330a8c
030630f2bcf6e20aa9
03f427f775f5600e8a
030f59fe40f1f3f892
03f65af4cffcaaf9c9
030f2d0f1cf2ce0f44
03f65706420743f37e
03f7d8fc790b10fdf9
030f620928f9a7f4f6
03f06700a6fdbe01e5
03fda0fac70e1701c3
03fd6803dd08f7f62d
03f4bbf90ef688f550
030ceb066cfe75fd88
030180fc10f33000e6
03015f07d3fc10006e
03f3a103d4f0c606b1
030d6f079bfee6073e
03fe02f8970d3df9c8
030c51f636fc030045
03f57504c5f29df1c3
030cc2098bf91508eb
03f07c00f7f7c2083b
03fc61f2740d770b38
03fcbe03fa06e7f97f
030ad6f9e7f7b70442
0309fa044df6c5f62d
03032d0953f1560d84
03fd960c5d0488f8e3
03f95708ea0656f202
030885fa07fddb0ece
030b1f0354f4bf07e2
030c19f775fbaef5c8
03f35a09e8038df72f
030dc60c83f076010d
03f5f5fa81f53cfee5
03f139fa74f30801c4
0305cef4daf29ef321
03fc33f3a3f6860bb1
030be503540d830781
03f9c7fb7f09e2f5d6
0300a90d1d02a6fefb
030d310f77f715070b
030370ffe2ff0906ce
0306f00045fd95fd7e
03028ef203f5bff870
03f7fbf33df6a2f083
030446f18108210d16
0301f20e620143f408
03f84d0ad20ccbfe6c
0308000186f673fe46
03f5b0f33bf8a3f8f8
030b3f0bddf249fe16
03f51307c5fbf7f9d4
030e7808d9f0bf041e
03f9fa0d290df4ff3e
03f8a30a31fce100b9
03023d0ef80f290643
030360fda7f191014c
030c1901d10e3bf826
03027bf348fb70f11e
030e46fcc9f1c9fd65
030f1cf2b6f355fd29
030aae06b7f83307a6
03f6e5fdc008450d01
03068c06b7fec705b5
03059f0ef90394f7db
03f5320bc10a7302eb
03ff44f14bf974fc8c
030d5007530b280565
03f0c5f27dfe08f75f
03f7adfdf806a9f263
0302ce0134f66f0558
03f14f048d09faffaf
03090dfb8bf9be0505
03f22e0b42f4c3fc50
0301b203210e9d0a58
03f474f58b02fdf1f5
03f9e3fd11fddb02a9
030136fef1fcb1fcc0
03f1380f35f5fd0374
03f3d3f9a507f70d5b
03f9ca089c035ef7bc
030c9801e8f2580a5d
03f6fc09cef2130199
03f8030067fb54f8c2
03faa3fb3907b30630
03f0920367f0ab0232
03f6af022ff2cd0276
03fdee0037f4bef462
03f28e044e010a0cc9
03f6520847ff35f51b
0307f609a3fe1705aa
030e410394f7870292
030783f469098af7f4
03f82107c9f0fa01b4
03f769f61509c0fced
03038506edf4b3feb9
0306060be60082fc30
030a5002d30d81f60a
030c3600ebfb86f42b
0308190eda02f107a0
030ce0f628014f04ba
03f8ac06d90883f3fd
0300d6f736059bf7ea
030cb7f5c50ca0027c
03fa76fa4cf0c402c8
03f1fc0840fe48f687
0305810b61098dfed1
03077bfdbb058a0b66
03fd8cfb05f8340225
030ba2fd540c39095b
0308a3f7560aa9fcc9
0309e9f3ee0b7dfadf
03f5e6097af55af8f7
030f62f4a4f8b9f390
030c4df579f07a03c2
03f298f407056401e2
030aebf92af3690440
030255f0e0068209a1
03f448ff1ef0e6fe49
03fad505880140f5e3
03f954023a072200f6
030f8907ec03a30844
0304acff4f011606a3
03ff68f8ccfcd6fcf5
03fa70f76c08a5f81f
03021606eb007400f6
030cc0f9a20a56fa7e
03fcea02060b550d65
030384f1020c43f164
0303bbf3b108230a6f
030ea9fe15069c00ec
03f1e8f5fc0648044f
03032e0529f6ecf74b
03fe58008ff121f9e7
03fb1df611080cf98b
03049b06faf65bfcbd
030429f5a7f4f8f851
0302c3fcb20293f4b1
03f881f92bf76ff7a2
03f3db07a4f7a4fd01
0305880deafd050671
03fb43f2020e77f077
030cb4f430fc020a78
03f6fcfe74f09f0bf7
030dd90f4cf963fd62
030439f18f0bcafcbb
0309fe06e9f932f6f5
03f7fdf8a6fa3e02ca
03074fff92f3fd09ef
03fb9cf4dc06d9fee1
03014cf522f43f00e5
03f4860bd80c3bffb1
030ecb072cf13bfa43
03f8260131f33d0542
030baaf39bfa98f243
03f51fffb0f7d9fd4c
0303cc03befa6cfab0
03f429f612f17cfbb8
0304d00bbaf438f8b5
03f3ba02b00f9a02e5
03023401d3f63e01ed
03fcca0183032c0e8e
030704037307fd00d6
03fd2b01b5fce70d3a
0305fc0eaa0df3026b
03f6d80a86fd14f9e3
03f8c8074df308051d
03f4f00602075b0576
030e3af0b300f10ba2
030da806300a710335
0305f006790e2902f1
030e9d084a0683fe28
03056e0a440601f3fd
030598fd890874f611
03fbcf0bde02c6f83f
030897090f072af931
03f467006902ce068d
03090cf4950d4b0c39
03f87f039ffec9065d
03f344f6b7f833f203
03fe210112fa7af8c6
03fba9f8d5f5e30dbe
0308b5fb59012bfa39
030f8cfd3003250ddb
030e3f0604f9980f68
030f9308bd0d40069b
03f13b0c4304b5f070
03f12800f103000c28
0307630eb102a2fb4a
030a74051ef33f0c3e
030eab0641f89ef0e8
03f1e302eaf2cafb1e
03f07cfa930c28021a
030e1003da0f810d1c
03f4500c92fe620a7a
03f4b1fa86f424f950
030e79003d06ddff7b
03f794075f0a1d04cb
03ff7908f80f9e0237
0300f80dfbf59e0585

0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
fffffb3e000000a3
0000000000000000
0000000000000000
0000000000000000
00000ae6000004d2
fffffed2fffffe5c
000006ad0000055b
fffffcccfffff314
00000124fffff7ba
fffffd09fffffd88
0000000000000000
0000000000000000
00002e93000010d0
000001e30000076c
00000701000003c4
fffffd41fffff9ef
ffffffeefffff435
fffffb3600000304
000001e5000000de
0000000000000000
000024fc00000e8c
ffffed8f00000635
0000041effffff77
fffffd4efffffacf
fffffdc0fffff626
000001e6fffff897
ffffefcb00000770
000001a4000006bf
00003eef0000240e
ffffdfadffffe879
ffffdd50ffffc7d6
00000294ffffea64
fffff8b3ffffe3a1
0000010bfffffbba
ffffefb4fffff9a6
fffff4be000017de
0000754afffff19c
000004f2ffffecc7
ffffbe4fffffb486
ffffbc9affffce0e
ffffbb53ffff6b73
00000fe5ffffdccc
ffffeae1fffffce3
000004c200000523
00001dd2ffffe6d8
0000896bffffe83f
ffffeb9effffe5f7
ffffa951ffff8fad
ffffe492ffff7880
00006883ffffe8c0
fffff61c000010a7
000004d000000149
ffff4b5dffff34d4
0000b04dffffbcad
ffffbc1000002fd0
ffff7d48ffff95ae
fffff6a1fffed1e8
00001340000073d4
ffff79c900014a12
ffffb2440000186b
000082a0fff48f7c
0003fb14fffd5c63
000038230000e5b9
fffe9a44fffea484
0000763dfffb6d95
00018940ffff85b1
fffdcd8300017fe2
fffc5d4300011dcb
00165f1bffd9a28c
001bfcd4ffee470b
000a8b770003bfa3
fffdf2d20000de83
fffc8d53fffec2c6
00068c78fff9b861
0001ae90000182cb
fff8f49cffff7db7
002a0343ffc57593
0065cc14ffd5f919
004a0aa500044e30
000dff0f0012c4ae
000d1fbf001df3dc
ffffdc0ffffd081f
000ad762fffafc22
fffe7a600000dec8
0009c507ffc0dae2
00892159ffc04028
00bbc0b7fffbaf34
006844840029dc30
005599ea0040529f
0008b291001a24a5
0004b49cfffcac33
00074a74fffcd79f
fff4cb7fffd22bdf
006eab79ffb72759
00dd44b0ffef595b
00c9bc670035591a
0074003c00572dbf
001a3fa90033b94f
000203f100082c29
0004eeaefffc2420
fffc09d9ffda3256
006428bbffb8e54a
00d65084ffe72f97
00d79bc80037c032
006b7f540061988d
fff83bd700412478
ffe4445600098f03
fffce1bcfff43bce
fff8bc71fff06068
00597b38ffbb0bfa
00d9f044ffdda3ac
00e1fc9d00366126
0077396800670c55
ffe7d03d0045625c
ffb779f9ffffac5c
ffdcd08cffe0efae
fff4519b00126e34
00461301ffcfcbce
00ce0600ffd87d1a
00eca7fa002f3d44
007fc98c006c7bbe
ffe881f8004f07be
ffaf548cfff4cc42
ffd434a8ffbe5467
ffe4810b0028d567
0029c789ffda44fb
00b87a58ffd1a631
00eca969002611dd
008c8d30006f32f2
ffe06486005b01f5
ffa3ae9ffff49431
ffe48bcaffb27e47
ffc5105f003b1ed3
00031d3effd5be4d
00a4bb97ffadbfe1
00f652e50008af0b
00c143a8005e8700
ffe9556c0073a4fb
ff890b56fff594b7
ffdaf115ffa08342
ffab44d8004e9af8
ffbca611ffd78ddd
0073c115ff847234
010dad4bffc8a480
00fc750d0029be23
002e79250084e7a8
ff8171fa001a7d1c
ffbc0ff5ff8fe2a2
ffc06287004ed7b9
ff935947ffe843db
0015d0b8ff7730b6
00e062e0ff8fdf89
00e6adf1fff8b78b
006f54d9006e011d
ffb7aac9003f981a
ffaa888effaf1932
ffde7e55003b8694
ffa5823fffe9ed93
fff0ce30ff7d5450
0097861bff77c708
00dd3886ffddc7c1
00866b8900545422
ffef9fed00485dd8
ffc83f56ffd6a9ee
ffe66688003821a9
ffb71e20ffe8b601
fff34c54ff7e3477
00889649ff6ff6a3
00e56b76ffd04c32
00b5b88b00458ad5
0026e26e00491590
fff0911fffee2b0e
fff1dbd400240d4b
ffcaad67ffea2daa
fff402feff8848df
007bcd90ff6cb734
00d8a914ffc843f4
00c5c5cb003f8067
005a350200531522
001cdb860004401f
fff97f9900029041
ffe19545ffd721d8
00046d3dff8f895d
00737241ff747e50
00cfdabdffc46ed6
00c6734c0034cec1
006396c3005ca21a
00260c5c00299876
0008d4ccfff70c18
fffac412ffd00ea6
00190508ff974f54
007386d4ff80940c
00c03bedffc7116e
00cc3afc002ada8e
0072945d005cb6c9
001a10530034cc80
0013bd1effffa0bf
000a3290ffe47c0c
0021f08affb9c335
0068ce0dff9d8f4f
008ee2fbffd512c5
00bd8ec30018bd8d
00891461005c15cb
0027a1380048620c
0019cc2500002f31
00074afbfffae480
0013b21fffe2c31d
004148e0ffcc2884
0043d9b1ffea5a27
00806c3900042e83
0089209b003deb42
0041b9b20057940a
002518b100047b0c
000d2f7cfffff071
ffff6d55fff82316
001457d8ffed3e07
00112042fff84b6e
003783d4fffd8642
005aab4d0016f6b8
004c61b6003c6853
001c114500065cf8
0015b05700076075
0002e511fffe9b86
fffb0b3bfff95e16

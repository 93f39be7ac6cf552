0000000000000000
0000000001000000
0000000002000000
0000000003000000
000000e80400002d
000d62e805000021
00008be806000025
000e5fe807000021
00122fd308000025
001264d309000021
000bcad30a000021
0010b7d30b000021
0019f4d30c000021
00125dd30d000025
001371d30e000021
0014d1d30f000021
001541d310000021
000e24d311000025
000debd312000021
001726d313000021
0000000014000000
0000000015000000
0000000016000000
0000000017000000
0008156d18000025
000281ed19000021
001504bd1a000021
001616f41b000061
000594ec1c000061
000000001d000000
000000001e000000
000000001f000000
0000000020000000
0000000021000000
0000000022000000
0000000023000000
00053be824000021
00007fe825000025
00026ce826000021
000163e827000021
0008ddd328000025
001456d329000025
0004ded32a000021
001308d32b000021
001106d32c000021
000d91d32d000021
001bb0d32e000021
000c31d32f000025
000ff5d330000021
0011f8d331000025
000d2fd332000021
001350d333000025
0000000034000000
0000000035000000
0000000036000000
0000000037000000
000f33f138000021
0004ceb139000025
000000003a000000
00107cfa3b000061
000000003c000000
001582ee3d000025
000000003e000000
000000003f000000
0000000040000000
0000000041000000
0000000042000000
0000000043000000
000749e844000021
000a14e845000025
00073de846000021
000063e847000021
0009c6d348000021
00086fd349000021
000876d34a000021
0006efd34b000021
0019c6d34c000021
000fd2d34d000021
001b23d34e000021
001509d34f000025
0011aad350000021
001128d351000021
001b84d352000021
001c60d353000021
0000000054000000
0000000055000000
0000000056000000
0000000057000000
0000000058000000
0000000059000000
00154bf45a000061
001624aa5b000025
000fe6fb5c000041
000000005d000000
0017c6e75e000021
000dd4de5f000041
0000000060000000
0000000061000000
0000000062000000
0000000063000000
0005b4e864000021
000b3ae865000021
000478e866000021
000000e867000029
0005f8d368000021
001116d369000021
000ffad36a000021
0012d9d36b000025
000cc2d36c000021
001af5d36d000025
0016c4d36e000021
0019d4d36f000025
0010f6d370000021
001240d371000021
00183fd372000021
000e7ed373000025
0000000074000000
0000000075000000
0000000076000000
0000000077000000
001379da78000021
0009bdaa79000025
000000007a000000
00169cfb7b000041
00088d9f7c000045
000000007d000000
00088bf87e000061
000000007f000000
0000000080000000
0000000081000000
0000000082000000
0000000083000000
00090fe884000021
0000eee885000021
000057e886000021
000598e887000021
001213d388000025
00081ad389000021
0008cfd38a000021
001175d38b000021
00173dd38c000021
001063d38d000025
0012b9d38e000021
000d64d38f000021
0014bdd390000021
0014ccd391000021
001430d392000021
0015b4d393000021
0000000094000000
0000000095000000
0000000096000000
0000000097000000
0000000098000000
001882e999000021
0010fef69a000021
000be0e79b000025
000000009c000000
000f98a19d000045
0014b8e79e000025
0010f7f59f000021
00000000a0000000
00000000a1000000
00000000a2000000
00000000a3000000
0000cae8a4000021
0007f1e8a5000021
0003d4e8a6000025
00016be8a7000021
000560d3a8000021
000bbfd3a9000025
00123ed3aa000025
000a54d3ab000021
000ee3d3ac000025
00192ad3ad000021
001554d3ae000021
001aa7d3af000021
001824d3b0000021
001a42d3b1000025
000d32d3b2000021
000f92d3b3000021
00000000b4000000
00000000b5000000
00000000b6000000
00000000b7000000
00067ab6b8000021
00000000b9000000
000c1df6ba000021
001adcf9bb000021
0007af98bc000021
000af8f7bd000021
000b99debe000061
0018ddcabf000025
00000000c0000000
00000000c1000000
00000000c2000000
00000000c3000000
0008f4e8c4000025
000bbfe8c5000021
000ab4e8c6000021
000208e8c7000025
0008bdd3c8000021
000542d3c9000025
001192d3ca000021
000f6fd3cb000021
0016cad3cc000021
000fc5d3cd000021
001b17d3ce000025
001256d3cf000021
000f78d3d0000025
001004d3d1000021
0013d8d3d2000021
001caad3d3000025
00000000d4000000
00000000d5000000
00000000d6000000
00000000d7000000
001003ebd8000041
00000000d9000000
00084bf4da000061
00000000db000000
0018d9e3dc000025
000d56dfdd000021
00000000de000000
00111cefdf000061
00000000e0000000
00000000e1000000
00000000e2000000
00000000e3000000
000000e8e4000029
0006bce8e5000021
000555e8e6000021
0003ede8e7000021
001204d3e8000021
000e3bd3e9000021
0008b1d3ea000025
0010e9d3eb000025
000e7bd3ec000025
0016ebd3ed000021
001b38d3ee000021
0015ded3ef000021
000e9ad3f0000021
000d46d3f1000021
001483d3f2000021
000e2ad3f3000021
00000000f4000000
00000000f5000000
00000000f6000000
00000000f7000000
00000000f8000000
000c5aeff9000021
00000000fa000000
0013e5d6fb000045
0016cef3fc000061
00000000fd000000
0012acf3fe000021
00000000ff000000
000cdfd300000121
00034cd301000125
000c87d302000121
000a5ad303000121
001123d304000125
001f7fd305000121
0012acd306000125
002084d307000121
002e32d308000125
002e63d309000121
0027cad30a000121
002cbdd30b000121
002fedd30c000121
002857d30d000125
00296bd30e000121
002adad30f000121
0000000010000100
0000000011000100
0000000012000100
0000000013000100
001008a714000165
00156eed15000161
00238cde16000121
0000000017000100
0015aef318000161
001835fd19000121
000000001a000100
001934ed1b000121
000000001c000100
000000001d000100
000000001e000100
000000001f000100
0002f3d320000121
000d25d321000121
000aa8d322000121
0002ead323000125
001760d324000121
0012a4d325000125
001486d326000121
00137bd327000121
0024d8d328000125
003058d329000125
0020dcd32a000121
002f10d32b000121
002703d32c000121
00238ed32d000121
0031acd32e000121
00222ed32f000125
0000000030000100
0000000031000100
0000000032000100
0000000033000100
0019ddf134000161
001594de35000161
0015d6dd36000165
000c59e637000161
0012c9ef38000161
001877f939000141
00236fde3a000165
00174dfb3b000161
000000003c000100
000000003d000100
000000003e000100
000000003f000100
0007d0d340000121
00081fd341000121
00116dd342000121
0008c5d343000121
001966d344000121
001c3fd345000125
001969d346000121
001285d347000121
0025c9d348000121
00246bd349000121
002473d34a000121
0022ead34b000121
002fc5d34c000121
0025cbd34d000121
003122d34e000121
002b0bd34f000125
0000000050000100
0000000051000100
0000000052000100
0000000053000100
001db5eb54000161
001450df55000141
0021c4ef56000165
001f70f157000141
0019f1f558000161
00199ea559000165
002029df5a000161
001d12f75b000161
000000005c000100
000000005d000100
000000005e000100
000000005f000100
000408d360000121
000789d361000121
000c5ed362000121
0008e1d363000125
0017d0d364000121
001d65d365000121
001696d366000121
00118dd367000125
0021fed368000121
002d1bd369000121
002bf6d36a000121
002edad36b000125
0022c1d36c000121
0030f7d36d000125
002cbfd36e000121
002fcfd36f000125
0000000070000100
0000000071000100
0000000072000100
0000000073000100
0010b68b74000125
001cb7ec75000161
00164fe076000121
002db8f577000121
0012f3a278000165
001dc2ea79000141
000f6fe47a000145
00151ecd7b000161
000000007c000100
000000007d000100
000000007e000100
000000007f000100
000641d380000121
000e67d381000121
000d2bd382000121
001140d383000121
001b2fd384000121
001313d385000121
001277d386000121
0017bbd387000121
002e14d388000125
00241fd389000121
0024d6d38a000121
002d7dd38b000121
002d35d38c000121
002665d38d000125
0028b8d38e000121
002363d38f000121
0000000090000100
0000000091000100
0000000092000100
0000000093000100
001f7ae894000161
0023e7f895000161
0029b7f796000121
0011acca97000165
002111ec98000145
002224ee99000141
001613df9a000161
000df9f79b000121
000000009c000100
000000009d000100
000000009e000100
000000009f000100
000889d3a0000121
000b6bd3a1000121
000cb1d3a2000121
000454d3a3000125
0012ebd3a4000121
001a14d3a5000121
0015f2d3a6000125
001396d3a7000121
00215cd3a8000121
0027bcd3a9000125
002e3fd3aa000125
002651d3ab000121
0024e2d3ac000125
002f2cd3ad000121
002b5dd3ae000121
0030aad3af000121
00000000b0000100
00000000b1000100
00000000b2000100
00000000b3000100
0015ebfab4000121
001a07f6b5000141
001c97e0b6000141
001e94fdb7000121
000caff4b8000161
000fbe7ab9000165
001418f2ba000161
001e0bfabb000161
00000000bc000100
00000000bd000100
00000000be000100
00000000bf000100
0004b3d3c0000125
000efad3c1000125
000e52d3c2000121
000fded3c3000121
001b1ad3c4000125
001decd3c5000121
001cccd3c6000125
00141fd3c7000125
0024c0d3c8000121
00213ed3c9000125
002d90d3ca000121
002b6fd3cb000121
002cc4d3cc000121
0025c0d3cd000121
003111d3ce000125
00285ad3cf000121
00000000d0000100
00000000d1000100
00000000d2000100
00000000d3000100
0014e4ded4000141
0012be9bd5000165
000f0cf7d6000161
002933f6d7000161
001769e7d8000161
001778f6d9000161
00128ef9da000161
002144d1db000121
00000000dc000100
00000000dd000100
00000000de000100
00000000df000100
00023dd3e0000121
000e41d3e1000121
000d69d3e2000121
0009c5d3e3000121
001156d3e4000125
0018dfd3e5000121
00177bd3e6000121
00160cd3e7000121
002e01d3e8000121
002a3fd3e9000121
0024abd3ea000125
002ceed3eb000125
00247ed3ec000125
002ceed3ed000121
003139d3ee000121
002bdfd3ef000121
00000000f0000100
00000000f1000100
00000000f2000100
00000000f3000100
00137da0f4000165
001a34f7f5000141
001b27f3f6000121
001b09ccf7000145
00160da3f8000145
000e99f5f9000161
001a70f5fa000161
0010d8aefb000165
00000000fc000100
00000000fd000100
00000000fe000100
00000000ff000100

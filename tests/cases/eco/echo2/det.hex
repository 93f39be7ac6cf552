001742ff00000061
0019e0ff01000061
0017beff02000061
00117fff03000061
001a4fff04000061
001772ff05000061
0016c4ff06000061
001a00ff07000061
001c1aff08000041
0019e3ff09000061
0017e3ff0a000061
0016bcff0b000061
001c1fff0c000061
000fdeb60d000061
001b87ff0e000061
00101fff0f000061
0019a7ff10000061
0016e4ff11000061
0019c7ff12000061
000fa1ff13000061
000fd3ff14000061
0013ffff15000061
001066ff16000061
0014daff17000061
001a3dff18000061
001bd7ff19000061
0016f8ff1a000061
001111ff1b000061
00162eff1c000061
001852ff1d000061
0019d9ff1e000061
001466fe1f000061
0015b3ff20000061
0016d0ff21000061
000cb1d222000061
0014b2ff23000061
001ad8ff24000061
001eaaff25000021
00175bff26000061
0019acff27000061
00150bff28000061
0015f1ff29000061
001891ff2a000061
00188dff2b000061
001534ff2c000061
001b27ff2d000061
001393ff2e000061
00145dff2f000061
00165dff30000061
00144aff31000061
0015b8ff32000061
00168aff33000061
001800ff34000061
00139aff35000061
000c8bde36000061
0018c4ff37000061
0015f9ff38000061
00185dff39000061
00179eff3a000061
00179bff3b000061
001742ff3c000061
0011a5ff3d000061
001ab6ff3e000061
00168cff3f000061
0017c3ff40000061
001814ff41000061
00129bff42000061
0017bfff43000061
0017a7ff44000061
001791ff45000061
001600ff46000061
001403ff47000061
00196eff48000061
00183bff49000061
001cfbff4a000061
00103fff4b000061
001a41ff4c000061
001923ff4d000061
001b0bff4e000061
001795ff4f000061
001418ff50000061
001685ff51000061
001648ff52000061
001946ff53000061
000d699c54000041
001389ff55000061
000f4eff56000061
0011e6ff57000061
000f86ff58000061
001772ff59000061
001579ff5a000061
001689ff5b000061
0015d3ff5c000061
00176eff5d000061
00163dff5e000061
0013f8ff5f000061
001859ff60000061
001719ff61000061
0019b4ff62000061
001c66ff63000041
0010cdff64000061
001243ff65000061
001301ff66000061
001eaaff67000021
0017e5ff68000061
001a5fff69000041
0017d6ff6a000061
000e29ff6b000061
001489ff6c000061
001992ff6d000061
000ebeff6e000061
001ae0ff6f000061
0017c0ff70000061
001645ff71000061
001355ff72000061
00128bff73000061
0015e6ff74000061
000cc1a075000041
0016e6ff76000061
0012cbff77000061
001be3ff78000061
0013d8ff79000061
001011ff7a000061
001429ff7b000061
001329ff7c000061
001944ff7d000061
001677ff7e000061
001684ff7f000061
00142cff80000061
00108eff81000061
0017a9ff82000061
0019e3ff83000061
0019d4ff84000061
001035ff85000061
0017feff86000061
0014ddff87000061
0015fdff88000061
000e1ba089000041
0018a7ff8a000061
001337ff8b000061
001918ff8c000061
0013edff8d000061
0013fcff8e000061
0018a9ff8f000061
00142aff90000061
0016a6ff91000061
00128aff92000061
0014a4ff93000061
00171fff94000061
0018a5ff95000061
00180fff96000041
001489ff97000061
001bd1ff98000061
00157eff99000061
001644ff9a000061
001686ff9b000061
00191dff9c000061
00106fff9d000061
001bb3ff9e000061
001927ff9f000061
0016b3ffa0000061
0017e6ffa1000061
001715ffa2000061
001373ffa3000061
000dfaffa4000061
001732ffa5000061
0016b1ffa6000061
00139dfea7000061
001498ffa8000061
001d84ffa9000041
001a9dffaa000061
00127effab000061
0010bdffac000061
001871ffad000061
001823ffae000061
001720ffaf000061
001b99ffb0000061
0013fcffb1000061
001309ffb2000061
001871ffb3000061
0016c1ffb4000061
000e3dfeb5000061
001a1bffb6000061
00143affb7000061
0018a6ffb8000061
00100bffb9000061
000c608aba000021
0015cfffbb000061
001a43ffbc000061
0013a9ffbd000061
0015c9ffbe000061
001851ffbf000061
0018ecffc0000061
001753ffc1000061
0010d4ffc2000061
00121bffc3000061
001b9dffc4000061
001b08ffc5000061
0010ceffc6000061
00114effc7000061
001781ffc8000061
00175dffc9000061
0016eaffca000061
001939ffcb000061
00184cffcc000061
0015e9ffcd000061
001888ffce000061
00185effcf000061
0015caffd0000061
00176affd1000061
0015a2ffd2000061
001538ffd3000061
0017a4ffd4000061
001a2cffd5000061
001650ffd6000061
0016d3ffd7000061
001892ffd8000061
001803ffd9000061
00158fffda000061
00186dffdb000061
001c9effdc000061
001aedffdd000061
0016bcffde000061
00161bffdf000061
00174bffe0000061
001497ffe1000061
001c9affe2000061
001911ffe3000061
001543ffe4000061
00169bffe5000061
001cd1ffe6000061
00130dffe7000061
0014caffe8000061
001003ffe9000061
001887ffea000061
001877ffeb000061
001671ffec000061
0010eaffed000061
00194affee000061
000bbd9fef000041
001622fff0000061
001809fff1000061
001394fff2000061
0011fbfff3000061
0011d5fff4000061
001977fff5000061
0019b9fff6000061
0011e7fff7000061
001abbfff8000061
0013a1fff9000061
001bddfffa000061
00104bfffb000061
00146bfffc000061
0018e8fffd000061
0016a3fffe000061
001574ffff000061
000f14f400000121
00131cfd01000141
000afaf202000121
001202f703000121
000b9dfa04000121
001385fa05000121
0009ebfc06000121
0013baf307000121
000b9ded08000121
001023f109000141
000ac4f30a000121
0010d3fd0b000121
000bf0eb0c000121
0010f8df0d000161
000d8efa0e000161
001101f10f000141
000aeaeb10000161
000fbde711000141
000c45f412000121
00123af813000121
000b0dfd14000121
0013e1fe15000121
000cd5fc16000161
000eb1e117000141
000b14d418000121
0010d5fc19000121
000df1ec1a000161
001135e81b000121
000c6efa1c000121
000ff5e41d000141
000b0bfa1e000161
000e48fa1f000141
000b27ee20000121
00114cfa21000121
000b0fe522000121
000909eb23000161
000c8ef624000121
00129ef725000121
000b2fee26000121
0012d5f627000121
000a81e328000161
001001e929000161
000b3bf92a000121
000d5af02b000161
000b0cfc2c000161
001306fb2d000121
000bbcea2e000121
001489e42f000141
0008e8f230000121
000d84f931000141
000be1fd32000121
00113bf333000121
0000000034000100
000e9cfd35000141
000a62f036000121
0013adf137000121
000aa5fb38000161
00122efb39000121
000c6fe93a000121
000fd2fb3b000161
000c2af93c000121
001268f53d000121
0007c0f23e000141
000c2cf83f000161
000824fe40000121
000f30e241000141
0010b6f142000121
001230f543000121
000a8aed44000121
0010cfe345000141
000c69ee46000121
001334f847000121
0009f5f748000121
001248fa49000121
001333964a000121
000f76ea4b000161
000de9fa4c000121
000a4cf14d000141
000c6cf94e000121
001237fd4f000121
000d0ad750000121
00109df651000141
000bc1f452000121
000e36fe53000161
000d9ff754000161
0012c7fd55000121
000c3bf256000161
001194f457000121
000a3cdb58000121
0011fafd59000121
0009b9f55a000121
0011e9fe5b000121
000c2bf45c000121
000f74fc5d000121
000aa7ef5e000121
000d6afc5f000161
000bafec60000161
00125bf061000121
001667e562000121
000bc4b863000141
0009bffb64000161
0013e0f165000121
000ce6f766000121
000f6cf267000141
000cc1e268000121
0012ebea69000121
000b11e16a000161
00140ade6b000121
000b5fed6c000121
00139ff96d000121
000bafff6e000121
001076e46f000161
000cd1fa70000161
00124ef971000161
000d04fa72000121
000f0ef373000161
000ba5f774000161
000e67f475000161
000b61f776000121
001161f577000121
000bd3f478000121
000d4bf479000141
000d7ef77a000161
000ef3fc7b000161
000d81ff7c000161
001370fc7d000121
000d3bf67e000121
000ca9de7f000141
000badfc80000161
0012a9fa81000121
000bf0f682000121
0012ebfb83000121
000c86fd84000121
001230d985000141
0007d8f186000141
0012c8f887000121
000d27f888000121
001264f389000141
0009acf38a000121
000e7bf38b000141
000ab0ff8c000161
0013e2f48d000121
00123eb98e000121
000f87fb8f000141
000bf2f890000121
000e09de91000141
000b47ec92000161
0010dcf193000121
000b3cfb94000121
001217e495000121
000c63f496000121
0000000097000100
000e00fd98000161
000ed0fd99000141
000f19dc9a000121
0010dbf09b000141
000cb6f79c000121
0012a0f59d000121
000c09e49e000121
000cfff79f000161
000cc1efa0000161
0012b2f5a1000121
000b30eba2000121
001228fca3000121
000bd0f6a4000121
0011ebe6a5000121
000e03f9a6000121
0012f9f1a7000121
0010b4e5a8000161
00107cfaa9000161
000ae9f5aa000161
000a72f5ab000161
000b50e1ac000161
0013b8f6ad000121
000a21f9ae000161
000962c3af000141
000cb0feb0000121
0013def9b1000121
000c3af1b2000121
00109fedb3000141
000cccf3b4000161
001192e9b5000121
000f35c7b6000121
000d4deab7000141
000f7dfbb8000161
000ab7c8b9000141
000c36fbba000161
00143df9bb000121
00086df9bc000161
0012c6f0bd000161
000cb5dfbe000161
000e1bf6bf000141
00122cb4c0000141
001001f0c1000121
001003fcc2000161
001197f9c3000121
000ca0b6c4000161
00116cfbc5000161
000ff5f1c6000161
00129ff7c7000121
0011b2ffc8000161
001015f7c9000161
000c11fcca000161
000e8eeacb000141
000d6ffacc000161
000e4df0cd000161
000c1af7ce000121
000f07fbcf000161
001202c1d0000121
0011ccfdd1000121
000c85f6d2000121
0013fbe6d3000121
00132af1d4000161
001333f1d5000121
001316dbd6000161
000fadf6d7000141
000a46fad8000121
00105aead9000141
000b25e2da000161
000e41c9db000121
000e7af6dc000121
00000000dd000100
0010cfe0de000121
001381f7df000121
000c3bfde0000121
000ed8cee1000161
000b31fae2000121
000a72f5e3000161
000bfffbe4000121
000f5af4e5000141
000b48ffe6000121
0016cfd5e7000121
000ab4f8e8000161
001161fbe9000161
000c1cf8ea000121
000fd9f4eb000141
00081aebec000121
0012b1faed000121
001042bcee000121
001293fdef000121
001108d7f0000121
00101cf0f1000141
001351ebf2000161
001378f9f3000121
000bb4e7f4000121
00000000f5000100
000d7ef7f6000121
0010e4f5f7000121
001362c3f8000121
0014fceff9000121
000a90f8fa000161
001266f4fb000121
0010b6f1fc000161
001186f9fd000121
000ba7fefe000121
000d7cdbff000141

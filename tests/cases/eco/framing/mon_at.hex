0000006a
0000006a
0000006a
0000006a
0000006a
0000006a
0000006a
0000006a
0000016a
0000016a
0000016a
0000016a
0000016a
0000016a
0000016a
0000016a
0000026a
0000026a
0000026a
0000026a
0000026a
0000026a
0000026a
0000026a
0000036a
0000036a
0000036a
0000036a
0000036a
0000036a
0000036a
0000036a
0000046a
0000046a
0000046a
0000046a
0000046a
0000046a
0000046a
0000046a
0000056a
0000056a
0000056a
0000056a
0000056a
0000056a
0000056a
0000056a
0000066a
0000066a
0000066a
0000066a
0000066a
0000066a
0000066a
0000066a
0000076a
0000076a
0000076a
0000076a
0000076a
0000076a
0000076a
0000076a
0000086a
0000086a
0000086a
0000086a
0000086a
0000086a
0000086a
0000086a
0000096a
0000096a
0000096a
0000096a
0000096a
0000096a
0000096a
0000096a
00000a6a
00000a6a
00000a6a
00000a6a
00000a6a
00000a6a
00000a6a
00000a6a
00000b6a
00000b6a
00000b6a
00000b6a
00000b6a
00000b6a
00000b6a
00000b6a
00000c6a
00000c6a
00000c6a
00000c6a
00000c6a
00000c6a
00000c6a
00000c6a
00000d6a
00000d6a
00000d6a
00000d6a
00000d6a
00000d6a
00000d6a
00000d6a
00000e6a
00000e6a
00000e6a
00000e6a
00000e6a
00000e6a
00000e6a
00000e6a
00000f6a
00000f6a
00000f6a
00000f6a
00000f6a
00000f6a
00000f6a
00000f6a
0000106a
0000106a
0000106a
0000106a
0000106a
0000106a
0000106a
0000106a
0000116a
0000116a
0000116a
0000116a
0000116a
0000116a
0000116a
0000116a
0000126a
0000126a
0000126a
0000126a
0000126a
0000126a
0000126a
0000126a
0000136a
0000136a
0000136a
0000136a
0000136a
0000136a
0000136a
0000136a
000014ce
000014ce
000014ce
000014ce
000014ce
000014ce
000014ce
000014ce
000015ce
000015ce
000015ce
000015ce
000015ce
000015ce
000015ce
000015ce
000016ce
000016ce
000016ce
000016ce
000016ce
000016ce
000016ce
000016ce
000017ce
000017ce
000017ce
000017ce
000017ce
000017ce
000017ce
000017ce
000018ce
000018ce
000018ce
000018ce
000018ce
000018ce
000018ce
000018ce
000019ce
000019ce
000019ce
000019ce
000019ce
000019ce
000019ce
000019ce
00001ace
00001ace
00001ace
00001ace
00001ace
00001ace
00001ace
00001ace
00001bce
00001bce
00001bce
00001bce
00001bce
00001bce
00001bce
00001bce
00001cce
00001cce
00001cce
00001cce
00001cce
00001cce
00001cce
00001cce
00001dce
00001dce
00001dce
00001dce
00001dce
00001dce
00001dce
00001dce
00001ece
00001ece
00001ece
00001ece
00001ece
00001ece
00001ece
00001ece
00001fce
00001fce
00001fce
00001fce
00001fce
00001fce
00001fce
00001fce
000020ce
000020ce
000020ce
000020ce
000020ce
000020ce
000020ce
000020ce
000021ce
000021ce
000021ce
000021ce
000021ce
000021ce
000021ce
000021ce
000022ce
000022ce
000022ce
000022ce
000022ce
000022ce
000022ce
000022ce
000023ce
000023ce
000023ce
000023ce
000023ce
000023ce
000023ce
000023ce
000024ce
000024ce
000024ce
000024ce
000024ce
000024ce
000024ce
000024ce
000025ce
000025ce
000025ce
000025ce
000025ce
000025ce
000025ce
000025ce
000026ce
000026ce
000026ce
000026ce
000026ce
000026ce
000026ce
000026ce
000027ce
000027ce
000027ce
000027ce
000027ce
000027ce
000027ce
000027ce
000028ce
000028ce
000028ce
000028ce
000028ce
000028ce
000028ce
000028ce
000029ce
000029ce
000029ce
000029ce
000029ce
000029ce
000029ce
000029ce
00002ace
00002ace
00002ace
00002ace
00002ace
00002ace
00002ace
00002ace
00002bce
00002bce
00002bce
00002bce
00002bce
00002bce
00002bce
00002bce
00002cce
00002cce
00002cce
00002cce
00002cce
00002cce
00002cce
00002cce
00002dce
00002dce
00002dce
00002dce
00002dce
00002dce
00002dce
00002dce
00002ece
00002ece
00002ece
00002ece
00002ece
00002ece
00002ece
00002ece
00002fce
00002fce
00002fce
00002fce
00002fce
00002fce
00002fce
00002fce
000030ce
000030ce
000030ce
000030ce
000030ce
000030ce
000030ce
000030ce
000031ce
000031ce
000031ce
000031ce
000031ce
000031ce
000031ce
000031ce
000032ce
000032ce
000032ce
000032ce
000032ce
000032ce
000032ce
000032ce
000033ce
000033ce
000033ce
000033ce
000033ce
000033ce
000033ce
000033ce
000034ce
000034ce
000034ce
000034ce
000034ce
000034ce
000034ce
000034ce
000035ce
000035ce
000035ce
000035ce
000035ce
000035ce
000035ce
000035ce
000036ce
000036ce
000036ce
000036ce
000036ce
000036ce
000036ce
000036ce
000037ce
000037ce
000037ce
000037ce
000037ce
000037ce
000037ce
000037ce
00003a84
00003a84
00003a84
00003a84
00003a84
00003a84
00003a84
00003a84
00003b84
00003b84
00003b84
00003b84
00003b84
00003b84
00003b84
00003b84
00003c84
00003c84
00003c84
00003c84
00003c84
00003c84
00003c84
00003c84
00003d84
00003d84
00003d84
00003d84
00003d84
00003d84
00003d84
00003d84
00003e84
00003e84
00003e84
00003e84
00003e84
00003e84
00003e84
00003e84
00003f84
00003f84
00003f84
00003f84
00003f84
00003f84
00003f84
00003f84
00004084
00004084
00004084
00004084
00004084
00004084
00004084
00004084
00004184
00004184
00004184
00004184
00004184
00004184
00004184
00004184
00004284
00004284
00004284
00004284
00004284
00004284
00004284
00004284
00004384
00004384
00004384
00004384
00004384
00004384
00004384
00004384
00004484
00004484
00004484
00004484
00004484
00004484
00004484
00004484
00004584
00004584
00004584
00004584
00004584
00004584
00004584
00004584
00004684
00004684
00004684
00004684
00004684
00004684
00004684
00004684
00004784
00004784
00004784
00004784
00004784
00004784
00004784
00004784
00004884
00004884
00004884
00004884
00004884
00004884
00004884
00004884
00004984
00004984
00004984
00004984
00004984
00004984
00004984
00004984

000000ff
000000ff
000000ff
000000ff
000000ff
000000ff
000000ff
000000ff
000001ff
000001ff
000001ff
000001ff
000001ff
000001ff
000001ff
000001ff
000002ff
000002ff
000002ff
000002ff
000002ff
000002ff
000002ff
000002ff
000003ff
000003ff
000003ff
000003ff
000003ff
000003ff
000003ff
000003ff
000004ff
000004ff
000004ff
000004ff
000004ff
000004ff
000004ff
000004ff
000005ff
000005ff
000005ff
000005ff
000005ff
000005ff
000005ff
000005ff
000006ff
000006ff
000006ff
000006ff
000006ff
000006ff
000006ff
000006ff
000007ff
000007ff
000007ff
000007ff
000007ff
000007ff
000007ff
000007ff
000008ff
000008ff
000008ff
000008ff
000008ff
000008ff
000008ff
000008ff
000009ff
000009ff
000009ff
000009ff
000009ff
000009ff
000009ff
000009ff
00000aff
00000aff
00000aff
00000aff
00000aff
00000aff
00000aff
00000aff
00000bff
00000bff
00000bff
00000bff
00000bff
00000bff
00000bff
00000bff
00000cff
00000cff
00000cff
00000cff
00000cff
00000cff
00000cff
00000cff
00000dff
00000dff
00000dff
00000dff
00000dff
00000dff
00000dff
00000dff
00000eff
00000eff
00000eff
00000eff
00000eff
00000eff
00000eff
00000eff
00000fff
00000fff
00000fff
00000fff
00000fff
00000fff
00000fff
00000fff
000010ff
000010ff
000010ff
000010ff
000010ff
000010ff
000010ff
000010ff
000011ff
000011ff
000011ff
000011ff
000011ff
000011ff
000011ff
000011ff
000012ff
000012ff
000012ff
000012ff
000012ff
000012ff
000012ff
000012ff
000013ff
000013ff
000013ff
000013ff
000013ff
000013ff
000013ff
000013ff
000014ff
000014ff
000014ff
000014ff
000014ff
000014ff
000014ff
000014ff
000015ff
000015ff
000015ff
000015ff
000015ff
000015ff
000015ff
000015ff
000016ff
000016ff
000016ff
000016ff
000016ff
000016ff
000016ff
000016ff
000017ff
000017ff
000017ff
000017ff
000017ff
000017ff
000017ff
000017ff
000018ff
000018ff
000018ff
000018ff
000018ff
000018ff
000018ff
000018ff
000019ff
000019ff
000019ff
000019ff
000019ff
000019ff
000019ff
000019ff
00001aff
00001aff
00001aff
00001aff
00001aff
00001aff
00001aff
00001aff
00001bff
00001bff
00001bff
00001bff
00001bff
00001bff
00001bff
00001bff
00001cff
00001cff
00001cff
00001cff
00001cff
00001cff
00001cff
00001cff
00001dff
00001dff
00001dff
00001dff
00001dff
00001dff
00001dff
00001dff
00001eff
00001eff
00001eff
00001eff
00001eff
00001eff
00001eff
00001eff
00001fff
00001fff
00001fff
00001fff
00001fff
00001fff
00001fff
00001fff
000020ff
000020ff
000020ff
000020ff
000020ff
000020ff
000020ff
000020ff
000021ff
000021ff
000021ff
000021ff
000021ff
000021ff
000021ff
000021ff
000022ff
000022ff
000022ff
000022ff
000022ff
000022ff
000022ff
000022ff
000023ff
000023ff
000023ff
000023ff
000023ff
000023ff
000023ff
000023ff
000024ff
000024ff
000024ff
000024ff
000024ff
000024ff
000024ff
000024ff
000025ff
000025ff
000025ff
000025ff
000025ff
000025ff
000025ff
000025ff
000026ff
000026ff
000026ff
000026ff
000026ff
000026ff
000026ff
000026ff
000027ff
000027ff
000027ff
000027ff
000027ff
000027ff
000027ff
000027ff
000028ff
000028ff
000028ff
000028ff
000028ff
000028ff
000028ff
000028ff
000029ff
000029ff
000029ff
000029ff
000029ff
000029ff
000029ff
000029ff
00002aff
00002aff
00002aff
00002aff
00002aff
00002aff
00002aff
00002aff
00002bff
00002bff
00002bff
00002bff
00002bff
00002bff
00002bff
00002bff
00002cff
00002cff
00002cff
00002cff
00002cff
00002cff
00002cff
00002cff
00002dff
00002dff
00002dff
00002dff
00002dff
00002dff
00002dff
00002dff
00002eff
00002eff
00002eff
00002eff
00002eff
00002eff
00002eff
00002eff
00002fff
00002fff
00002fff
00002fff
00002fff
00002fff
00002fff
00002fff
000030ff
000030ff
000030ff
000030ff
000030ff
000030ff
000030ff
000030ff
000031ff
000031ff
000031ff
000031ff
000031ff
000031ff
000031ff
000031ff
000032ff
000032ff
000032ff
000032ff
000032ff
000032ff
000032ff
000032ff
000033ff
000033ff
000033ff
000033ff
000033ff
000033ff
000033ff
000033ff
000034ff
000034ff
000034ff
000034ff
000034ff
000034ff
000034ff
000034ff
000035ff
000035ff
000035ff
000035ff
000035ff
000035ff
000035ff
000035ff
000036ff
000036ff
000036ff
000036ff
000036ff
000036ff
000036ff
000036ff
000037ff
000037ff
000037ff
000037ff
000037ff
000037ff
000037ff
000037ff
000038ff
000038ff
000038ff
000038ff
000038ff
000038ff
000038ff
000038ff
000039ff
000039ff
000039ff
000039ff
000039ff
000039ff
000039ff
000039ff
00003aff
00003aff
00003aff
00003aff
00003aff
00003aff
00003aff
00003aff
00003bff
00003bff
00003bff
00003bff
00003bff
00003bff
00003bff
00003bff
00003cff
00003cff
00003cff
00003cff
00003cff
00003cff
00003cff
00003cff
00003dff
00003dff
00003dff
00003dff
00003dff
00003dff
00003dff
00003dff
00003eff
00003eff
00003eff
00003eff
00003eff
00003eff
00003eff
00003eff
00003fff
00003fff
00003fff
00003fff
00003fff
00003fff
00003fff
00003fff

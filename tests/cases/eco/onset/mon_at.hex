0000002a
0000002a
0000002a
0000002a
0000002a
0000002a
0000002a
0000002a
0000012a
0000012a
0000012a
0000012a
0000012a
0000012a
0000012a
0000012a
0000022a
0000022a
0000022a
0000022a
0000022a
0000022a
0000022a
0000022a
0000032a
0000032a
0000032a
0000032a
0000032a
0000032a
0000032a
0000032a
0000042a
0000042a
0000042a
0000042a
0000042a
0000042a
0000042a
0000042a
0000052a
0000052a
0000052a
0000052a
0000052a
0000052a
0000052a
0000052a
0000062a
0000062a
0000062a
0000062a
0000062a
0000062a
0000062a
0000062a
0000072a
0000072a
0000072a
0000072a
0000072a
0000072a
0000072a
0000072a
0000082a
0000082a
0000082a
0000082a
0000082a
0000082a
0000082a
0000082a
0000092a
0000092a
0000092a
0000092a
0000092a
0000092a
0000092a
0000092a
00000a2a
00000a2a
00000a2a
00000a2a
00000a2a
00000a2a
00000a2a
00000a2a
00000b2a
00000b2a
00000b2a
00000b2a
00000b2a
00000b2a
00000b2a
00000b2a
00000c2a
00000c2a
00000c2a
00000c2a
00000c2a
00000c2a
00000c2a
00000c2a
00000d2a
00000d2a
00000d2a
00000d2a
00000d2a
00000d2a
00000d2a
00000d2a
00000e2a
00000e2a
00000e2a
00000e2a
00000e2a
00000e2a
00000e2a
00000e2a
00000f2a
00000f2a
00000f2a
00000f2a
00000f2a
00000f2a
00000f2a
00000f2a
0000102a
0000102a
0000102a
0000102a
0000102a
0000102a
0000102a
0000102a
0000112a
0000112a
0000112a
0000112a
0000112a
0000112a
0000112a
0000112a
0000122a
0000122a
0000122a
0000122a
0000122a
0000122a
0000122a
0000122a
0000132a
0000132a
0000132a
0000132a
0000132a
0000132a
0000132a
0000132a
0000142a
0000142a
0000142a
0000142a
0000142a
0000142a
0000142a
0000142a
0000152a
0000152a
0000152a
0000152a
0000152a
0000152a
0000152a
0000152a
0000162a
0000162a
0000162a
0000162a
0000162a
0000162a
0000162a
0000162a
0000172a
0000172a
0000172a
0000172a
0000172a
0000172a
0000172a
0000172a
0000182a
0000182a
0000182a
0000182a
0000182a
0000182a
0000182a
0000182a
0000192a
0000192a
0000192a
0000192a
0000192a
0000192a
0000192a
0000192a
00001a2a
00001a2a
00001a2a
00001a2a
00001a2a
00001a2a
00001a2a
00001a2a
00001b2a
00001b2a
00001b2a
00001b2a
00001b2a
00001b2a
00001b2a
00001b2a
00001c2a
00001c2a
00001c2a
00001c2a
00001c2a
00001c2a
00001c2a
00001c2a
00001d2a
00001d2a
00001d2a
00001d2a
00001d2a
00001d2a
00001d2a
00001d2a
00001e2a
00001e2a
00001e2a
00001e2a
00001e2a
00001e2a
00001e2a
00001e2a
00001f2a
00001f2a
00001f2a
00001f2a
00001f2a
00001f2a
00001f2a
00001f2a
0000202a
0000202a
0000202a
0000202a
0000202a
0000202a
0000202a
0000202a
0000212a
0000212a
0000212a
0000212a
0000212a
0000212a
0000212a
0000212a
0000222a
0000222a
0000222a
0000222a
0000222a
0000222a
0000222a
0000222a
0000232a
0000232a
0000232a
0000232a
0000232a
0000232a
0000232a
0000232a
0000242a
0000242a
0000242a
0000242a
0000242a
0000242a
0000242a
0000242a
0000252a
0000252a
0000252a
0000252a
0000252a
0000252a
0000252a
0000252a
0000262a
0000262a
0000262a
0000262a
0000262a
0000262a
0000262a
0000262a
0000272a
0000272a
0000272a
0000272a
0000272a
0000272a
0000272a
0000272a
0000282a
0000282a
0000282a
0000282a
0000282a
0000282a
0000282a
0000282a
0000292a
0000292a
0000292a
0000292a
0000292a
0000292a
0000292a
0000292a
00002a2a
00002a2a
00002a2a
00002a2a
00002a2a
00002a2a
00002a2a
00002a2a
00002b2a
00002b2a
00002b2a
00002b2a
00002b2a
00002b2a
00002b2a
00002b2a
00002c2a
00002c2a
00002c2a
00002c2a
00002c2a
00002c2a
00002c2a
00002c2a
00002d2a
00002d2a
00002d2a
00002d2a
00002d2a
00002d2a
00002d2a
00002d2a
00002e2a
00002e2a
00002e2a
00002e2a
00002e2a
00002e2a
00002e2a
00002e2a
00002f2a
00002f2a
00002f2a
00002f2a
00002f2a
00002f2a
00002f2a
00002f2a
0000302a
0000302a
0000302a
0000302a
0000302a
0000302a
0000302a
0000302a
0000312a
0000312a
0000312a
0000312a
0000312a
0000312a
0000312a
0000312a
0000322a
0000322a
0000322a
0000322a
0000322a
0000322a
0000322a
0000322a
0000332a
0000332a
0000332a
0000332a
0000332a
0000332a
0000332a
0000332a
0000342a
0000342a
0000342a
0000342a
0000342a
0000342a
0000342a
0000342a
0000352a
0000352a
0000352a
0000352a
0000352a
0000352a
0000352a
0000352a
0000362a
0000362a
0000362a
0000362a
0000362a
0000362a
0000362a
0000362a
0000372a
0000372a
0000372a
0000372a
0000372a
0000372a
0000372a
0000372a
0000382a
0000382a
0000382a
0000382a
0000382a
0000382a
0000382a
0000382a
0000392a
0000392a
0000392a
0000392a
0000392a
0000392a
0000392a
0000392a
00003a2a
00003a2a
00003a2a
00003a2a
00003a2a
00003a2a
00003a2a
00003a2a
00003b2a
00003b2a
00003b2a
00003b2a
00003b2a
00003b2a
00003b2a
00003b2a
00003c2a
00003c2a
00003c2a
00003c2a
00003c2a
00003c2a
00003c2a
00003c2a
00003d2a
00003d2a
00003d2a
00003d2a
00003d2a
00003d2a
00003d2a
00003d2a
00003e2a
00003e2a
00003e2a
00003e2a
00003e2a
00003e2a
00003e2a
00003e2a
00003f2a
00003f2a
00003f2a
00003f2a
00003f2a
00003f2a
00003f2a
00003f2a

00000003
00000003
00000003
00000003
00000003
00000003
00000003
00000003
00000103
00000103
00000103
00000103
00000103
00000103
00000103
00000103
00000203
00000203
00000203
00000203
00000203
00000203
00000203
00000203
00000303
00000303
00000303
00000303
00000303
00000303
00000303
00000303
00000403
00000403
00000403
00000403
00000403
00000403
00000403
00000403
00000503
00000503
00000503
00000503
00000503
00000503
00000503
00000503
00000603
00000603
00000603
00000603
00000603
00000603
00000603
00000603
00000703
00000703
00000703
00000703
00000703
00000703
00000703
00000703
00000803
00000803
00000803
00000803
00000803
00000803
00000803
00000803
00000903
00000903
00000903
00000903
00000903
00000903
00000903
00000903
00000a03
00000a03
00000a03
00000a03
00000a03
00000a03
00000a03
00000a03
00000b03
00000b03
00000b03
00000b03
00000b03
00000b03
00000b03
00000b03
00000c03
00000c03
00000c03
00000c03
00000c03
00000c03
00000c03
00000c03
00000d03
00000d03
00000d03
00000d03
00000d03
00000d03
00000d03
00000d03
00000e03
00000e03
00000e03
00000e03
00000e03
00000e03
00000e03
00000e03
00000f03
00000f03
00000f03
00000f03
00000f03
00000f03
00000f03
00000f03
00001003
00001003
00001003
00001003
00001003
00001003
00001003
00001003
00001103
00001103
00001103
00001103
00001103
00001103
00001103
00001103
00001203
00001203
00001203
00001203
00001203
00001203
00001203
00001203
00001303
00001303
00001303
00001303
00001303
00001303
00001303
00001303
00001403
00001403
00001403
00001403
00001403
00001403
00001403
00001403
00001503
00001503
00001503
00001503
00001503
00001503
00001503
00001503
00001603
00001603
00001603
00001603
00001603
00001603
00001603
00001603
00001703
00001703
00001703
00001703
00001703
00001703
00001703
00001703
00001803
00001803
00001803
00001803
00001803
00001803
00001803
00001803
00001903
00001903
00001903
00001903
00001903
00001903
00001903
00001903
00001a03
00001a03
00001a03
00001a03
00001a03
00001a03
00001a03
00001a03
00001b03
00001b03
00001b03
00001b03
00001b03
00001b03
00001b03
00001b03
00001c03
00001c03
00001c03
00001c03
00001c03
00001c03
00001c03
00001c03
00001d03
00001d03
00001d03
00001d03
00001d03
00001d03
00001d03
00001d03
00001e03
00001e03
00001e03
00001e03
00001e03
00001e03
00001e03
00001e03
00001f03
00001f03
00001f03
00001f03
00001f03
00001f03
00001f03
00001f03
00002003
00002003
00002003
00002003
00002003
00002003
00002003
00002003
00002103
00002103
00002103
00002103
00002103
00002103
00002103
00002103
00002203
00002203
00002203
00002203
00002203
00002203
00002203
00002203
00002303
00002303
00002303
00002303
00002303
00002303
00002303
00002303
00002403
00002403
00002403
00002403
00002403
00002403
00002403
00002403
00002503
00002503
00002503
00002503
00002503
00002503
00002503
00002503
00002603
00002603
00002603
00002603
00002603
00002603
00002603
00002603
00002703
00002703
00002703
00002703
00002703
00002703
00002703
00002703
00002803
00002803
00002803
00002803
00002803
00002803
00002803
00002803
00002903
00002903
00002903
00002903
00002903
00002903
00002903
00002903
00002a03
00002a03
00002a03
00002a03
00002a03
00002a03
00002a03
00002a03
00002b03
00002b03
00002b03
00002b03
00002b03
00002b03
00002b03
00002b03
00002c03
00002c03
00002c03
00002c03
00002c03
00002c03
00002c03
00002c03
00002d03
00002d03
00002d03
00002d03
00002d03
00002d03
00002d03
00002d03
00002e03
00002e03
00002e03
00002e03
00002e03
00002e03
00002e03
00002e03
00002f03
00002f03
00002f03
00002f03
00002f03
00002f03
00002f03
00002f03
00003003
00003003
00003003
00003003
00003003
00003003
00003003
00003003
00003103
00003103
00003103
00003103
00003103
00003103
00003103
00003103
00003203
00003203
00003203
00003203
00003203
00003203
00003203
00003203
00003303
00003303
00003303
00003303
00003303
00003303
00003303
00003303
00003403
00003403
00003403
00003403
00003403
00003403
00003403
00003403
00003503
00003503
00003503
00003503
00003503
00003503
00003503
00003503
00003603
00003603
00003603
00003603
00003603
00003603
00003603
00003603
00003703
00003703
00003703
00003703
00003703
00003703
00003703
00003703
00003803
00003803
00003803
00003803
00003803
00003803
00003803
00003803
00003903
00003903
00003903
00003903
00003903
00003903
00003903
00003903
00003a03
00003a03
00003a03
00003a03
00003a03
00003a03
00003a03
00003a03
00003b03
00003b03
00003b03
00003b03
00003b03
00003b03
00003b03
00003b03
00003c03
00003c03
00003c03
00003c03
00003c03
00003c03
00003c03
00003c03
00003d03
00003d03
00003d03
00003d03
00003d03
00003d03
00003d03
00003d03
00003e03
00003e03
00003e03
00003e03
00003e03
00003e03
00003e03
00003e03
00003f03
00003f03
00003f03
00003f03
00003f03
00003f03
00003f03
00003f03
00004003
00004003
00004003
00004003
00004003
00004003
00004003
00004003
00004103
00004103
00004103
00004103
00004103
00004103
00004103
00004103
00004203
00004203
00004203
00004203
00004203
00004203
00004203
00004203
00004303
00004303
00004303
00004303
00004303
00004303
00004303
00004303
00004403
00004403
00004403
00004403
00004403
00004403
00004403
00004403
00004503
00004503
00004503
00004503
00004503
00004503
00004503
00004503
00004603
00004603
00004603
00004603
00004603
00004603
00004603
00004603
00004703
00004703
00004703
00004703
00004703
00004703
00004703
00004703
00004803
00004803
00004803
00004803
00004803
00004803
00004803
00004803
00004903
00004903
00004903
00004903
00004903
00004903
00004903
00004903
00004a03
00004a03
00004a03
00004a03
00004a03
00004a03
00004a03
00004a03
00004b03
00004b03
00004b03
00004b03
00004b03
00004b03
00004b03
00004b03
00004c03
00004c03
00004c03
00004c03
00004c03
00004c03
00004c03
00004c03
00004d03
00004d03
00004d03
00004d03
00004d03
00004d03
00004d03
00004d03
00004e03
00004e03
00004e03
00004e03
00004e03
00004e03
00004e03
00004e03
00004f03
00004f03
00004f03
00004f03
00004f03
00004f03
00004f03
00004f03
00005003
00005003
00005003
00005003
00005003
00005003
00005003
00005003
00005103
00005103
00005103
00005103
00005103
00005103
00005103
00005103
00005203
00005203
00005203
00005203
00005203
00005203
00005203
00005203
00005303
00005303
00005303
00005303
00005303
00005303
00005303
00005303
00005403
00005403
00005403
00005403
00005403
00005403
00005403
00005403
00005503
00005503
00005503
00005503
00005503
00005503
00005503
00005503
00005603
00005603
00005603
00005603
00005603
00005603
00005603
00005603
00005703
00005703
00005703
00005703
00005703
00005703
00005703
00005703
00005803
00005803
00005803
00005803
00005803
00005803
00005803
00005803
00005903
00005903
00005903
00005903
00005903
00005903
00005903
00005903
00005a03
00005a03
00005a03
00005a03
00005a03
00005a03
00005a03
00005a03
00005b03
00005b03
00005b03
00005b03
00005b03
00005b03
00005b03
00005b03
00005c03
00005c03
00005c03
00005c03
00005c03
00005c03
00005c03
00005c03
00005d03
00005d03
00005d03
00005d03
00005d03
00005d03
00005d03
00005d03
00005e03
00005e03
00005e03
00005e03
00005e03
00005e03
00005e03
00005e03
00005f03
00005f03
00005f03
00005f03
00005f03
00005f03
00005f03
00005f03
00006003
00006003
00006003
00006003
00006003
00006003
00006003
00006003
00006103
00006103
00006103
00006103
00006103
00006103
00006103
00006103
00006203
00006203
00006203
00006203
00006203
00006203
00006203
00006203
00006303
00006303
00006303
00006303
00006303
00006303
00006303
00006303
00006403
00006403
00006403
00006403
00006403
00006403
00006403
00006403
00006503
00006503
00006503
00006503
00006503
00006503
00006503
00006503
00006603
00006603
00006603
00006603
00006603
00006603
00006603
00006603
00006703
00006703
00006703
00006703
00006703
00006703
00006703
00006703
00006803
00006803
00006803
00006803
00006803
00006803
00006803
00006803
00006903
00006903
00006903
00006903
00006903
00006903
00006903
00006903
00006a03
00006a03
00006a03
00006a03
00006a03
00006a03
00006a03
00006a03
00006b03
00006b03
00006b03
00006b03
00006b03
00006b03
00006b03
00006b03
00006c03
00006c03
00006c03
00006c03
00006c03
00006c03
00006c03
00006c03
00006d03
00006d03
00006d03
00006d03
00006d03
00006d03
00006d03
00006d03
00006e03
00006e03
00006e03
00006e03
00006e03
00006e03
00006e03
00006e03
00006f03
00006f03
00006f03
00006f03
00006f03
00006f03
00006f03
00006f03
00007003
00007003
00007003
00007003
00007003
00007003
00007003
00007003
00007103
00007103
00007103
00007103
00007103
00007103
00007103
00007103
00007203
00007203
00007203
00007203
00007203
00007203
00007203
00007203
00007303
00007303
00007303
00007303
00007303
00007303
00007303
00007303
00007403
00007403
00007403
00007403
00007403
00007403
00007403
00007403
00007503
00007503
00007503
00007503
00007503
00007503
00007503
00007503
00007603
00007603
00007603
00007603
00007603
00007603
00007603
00007603
00007703
00007703
00007703
00007703
00007703
00007703
00007703
00007703
00007803
00007803
00007803
00007803
00007803
00007803
00007803
00007803
00007903
00007903
00007903
00007903
00007903
00007903
00007903
00007903
00007a03
00007a03
00007a03
00007a03
00007a03
00007a03
00007a03
00007a03
00007b03
00007b03
00007b03
00007b03
00007b03
00007b03
00007b03
00007b03
00007c03
00007c03
00007c03
00007c03
00007c03
00007c03
00007c03
00007c03
00007d03
00007d03
00007d03
00007d03
00007d03
00007d03
00007d03
00007d03
00007e03
00007e03
00007e03
00007e03
00007e03
00007e03
00007e03
00007e03
00007f03
00007f03
00007f03
00007f03
00007f03
00007f03
00007f03
00007f03

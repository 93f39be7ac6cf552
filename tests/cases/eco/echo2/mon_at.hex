00000042
00000042
00000042
00000042
00000042
00000042
00000042
00000042
00000142
00000142
00000142
00000142
00000142
00000142
00000142
00000142
00000242
00000242
00000242
00000242
00000242
00000242
00000242
00000242
00000342
00000342
00000342
00000342
00000342
00000342
00000342
00000342
00000442
00000442
00000442
00000442
00000442
00000442
00000442
00000442
00000542
00000542
00000542
00000542
00000542
00000542
00000542
00000542
00000642
00000642
00000642
00000642
00000642
00000642
00000642
00000642
00000742
00000742
00000742
00000742
00000742
00000742
00000742
00000742
00000842
00000842
00000842
00000842
00000842
00000842
00000842
00000842
00000942
00000942
00000942
00000942
00000942
00000942
00000942
00000942
00000a42
00000a42
00000a42
00000a42
00000a42
00000a42
00000a42
00000a42
00000b42
00000b42
00000b42
00000b42
00000b42
00000b42
00000b42
00000b42
00000c42
00000c42
00000c42
00000c42
00000c42
00000c42
00000c42
00000c42
00000d42
00000d42
00000d42
00000d42
00000d42
00000d42
00000d42
00000d42
00000e42
00000e42
00000e42
00000e42
00000e42
00000e42
00000e42
00000e42
00000f42
00000f42
00000f42
00000f42
00000f42
00000f42
00000f42
00000f42
00001042
00001042
00001042
00001042
00001042
00001042
00001042
00001042
00001142
00001142
00001142
00001142
00001142
00001142
00001142
00001142
00001242
00001242
00001242
00001242
00001242
00001242
00001242
00001242
00001342
00001342
00001342
00001342
00001342
00001342
00001342
00001342
00001442
00001442
00001442
00001442
00001442
00001442
00001442
00001442
00001542
00001542
00001542
00001542
00001542
00001542
00001542
00001542
00001642
00001642
00001642
00001642
00001642
00001642
00001642
00001642
00001742
00001742
00001742
00001742
00001742
00001742
00001742
00001742
00001842
00001842
00001842
00001842
00001842
00001842
00001842
00001842
00001942
00001942
00001942
00001942
00001942
00001942
00001942
00001942
00001a42
00001a42
00001a42
00001a42
00001a42
00001a42
00001a42
00001a42
00001b42
00001b42
00001b42
00001b42
00001b42
00001b42
00001b42
00001b42
00001c42
00001c42
00001c42
00001c42
00001c42
00001c42
00001c42
00001c42
00001d42
00001d42
00001d42
00001d42
00001d42
00001d42
00001d42
00001d42
00001e42
00001e42
00001e42
00001e42
00001e42
00001e42
00001e42
00001e42
00001f42
00001f42
00001f42
00001f42
00001f42
00001f42
00001f42
00001f42
00002042
00002042
00002042
00002042
00002042
00002042
00002042
00002042
00002142
00002142
00002142
00002142
00002142
00002142
00002142
00002142
00002242
00002242
00002242
00002242
00002242
00002242
00002242
00002242
00002342
00002342
00002342
00002342
00002342
00002342
00002342
00002342
00002442
00002442
00002442
00002442
00002442
00002442
00002442
00002442
00002542
00002542
00002542
00002542
00002542
00002542
00002542
00002542
00002642
00002642
00002642
00002642
00002642
00002642
00002642
00002642
00002742
00002742
00002742
00002742
00002742
00002742
00002742
00002742
00002842
00002842
00002842
00002842
00002842
00002842
00002842
00002842
00002942
00002942
00002942
00002942
00002942
00002942
00002942
00002942
00002a42
00002a42
00002a42
00002a42
00002a42
00002a42
00002a42
00002a42
00002b42
00002b42
00002b42
00002b42
00002b42
00002b42
00002b42
00002b42
00002c42
00002c42
00002c42
00002c42
00002c42
00002c42
00002c42
00002c42
00002d42
00002d42
00002d42
00002d42
00002d42
00002d42
00002d42
00002d42
00002e42
00002e42
00002e42
00002e42
00002e42
00002e42
00002e42
00002e42
00002f42
00002f42
00002f42
00002f42
00002f42
00002f42
00002f42
00002f42
00003042
00003042
00003042
00003042
00003042
00003042
00003042
00003042
00003142
00003142
00003142
00003142
00003142
00003142
00003142
00003142
00003242
00003242
00003242
00003242
00003242
00003242
00003242
00003242
00003342
00003342
00003342
00003342
00003342
00003342
00003342
00003342
00003442
00003442
00003442
00003442
00003442
00003442
00003442
00003442
00003542
00003542
00003542
00003542
00003542
00003542
00003542
00003542
00003642
00003642
00003642
00003642
00003642
00003642
00003642
00003642
00003742
00003742
00003742
00003742
00003742
00003742
00003742
00003742

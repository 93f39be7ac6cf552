00000096
00000096
00000096
00000096
00000096
00000096
00000096
00000096
00000196
00000196
00000196
00000196
00000196
00000196
00000196
00000196
00000296
00000296
00000296
00000296
00000296
00000296
00000296
00000296
00000396
00000396
00000396
00000396
00000396
00000396
00000396
00000396
00000496
00000496
00000496
00000496
00000496
00000496
00000496
00000496
00000596
00000596
00000596
00000596
00000596
00000596
00000596
00000596
00000696
00000696
00000696
00000696
00000696
00000696
00000696
00000696
00000796
00000796
00000796
00000796
00000796
00000796
00000796
00000796
00000896
00000896
00000896
00000896
00000896
00000896
00000896
00000896
00000996
00000996
00000996
00000996
00000996
00000996
00000996
00000996
00000a96
00000a96
00000a96
00000a96
00000a96
00000a96
00000a96
00000a96
00000b96
00000b96
00000b96
00000b96
00000b96
00000b96
00000b96
00000b96
00000c96
00000c96
00000c96
00000c96
00000c96
00000c96
00000c96
00000c96
00000d96
00000d96
00000d96
00000d96
00000d96
00000d96
00000d96
00000d96
00000e96
00000e96
00000e96
00000e96
00000e96
00000e96
00000e96
00000e96
00000f96
00000f96
00000f96
00000f96
00000f96
00000f96
00000f96
00000f96
00001096
00001096
00001096
00001096
00001096
00001096
00001096
00001096
00001196
00001196
00001196
00001196
00001196
00001196
00001196
00001196
00001296
00001296
00001296
00001296
00001296
00001296
00001296
00001296
00001396
00001396
00001396
00001396
00001396
00001396
00001396
00001396
00001496
00001496
00001496
00001496
00001496
00001496
00001496
00001496
00001596
00001596
00001596
00001596
00001596
00001596
00001596
00001596
00001696
00001696
00001696
00001696
00001696
00001696
00001696
00001696
00001796
00001796
00001796
00001796
00001796
00001796
00001796
00001796
00001896
00001896
00001896
00001896
00001896
00001896
00001896
00001896
00001996
00001996
00001996
00001996
00001996
00001996
00001996
00001996
00001a96
00001a96
00001a96
00001a96
00001a96
00001a96
00001a96
00001a96
00001b96
00001b96
00001b96
00001b96
00001b96
00001b96
00001b96
00001b96
00001c96
00001c96
00001c96
00001c96
00001c96
00001c96
00001c96
00001c96
00001d96
00001d96
00001d96
00001d96
00001d96
00001d96
00001d96
00001d96
00001e96
00001e96
00001e96
00001e96
00001e96
00001e96
00001e96
00001e96
00001f96
00001f96
00001f96
00001f96
00001f96
00001f96
00001f96
00001f96
00002096
00002096
00002096
00002096
00002096
00002096
00002096
00002096
00002196
00002196
00002196
00002196
00002196
00002196
00002196
00002196
00002296
00002296
00002296
00002296
00002296
00002296
00002296
00002296
00002396
00002396
00002396
00002396
00002396
00002396
00002396
00002396
00002496
00002496
00002496
00002496
00002496
00002496
00002496
00002496
00002596
00002596
00002596
00002596
00002596
00002596
00002596
00002596
00002696
00002696
00002696
00002696
00002696
00002696
00002696
00002696
00002796
00002796
00002796
00002796
00002796
00002796
00002796
00002796
00002896
00002896
00002896
00002896
00002896
00002896
00002896
00002896
00002996
00002996
00002996
00002996
00002996
00002996
00002996
00002996
00002a96
00002a96
00002a96
00002a96
00002a96
00002a96
00002a96
00002a96
00002b96
00002b96
00002b96
00002b96
00002b96
00002b96
00002b96
00002b96
00002c96
00002c96
00002c96
00002c96
00002c96
00002c96
00002c96
00002c96
00002d96
00002d96
00002d96
00002d96
00002d96
00002d96
00002d96
00002d96
00002e96
00002e96
00002e96
00002e96
00002e96
00002e96
00002e96
00002e96
00002f96
00002f96
00002f96
00002f96
00002f96
00002f96
00002f96
00002f96
00003096
00003096
00003096
00003096
00003096
00003096
00003096
00003096
00003196
00003196
00003196
00003196
00003196
00003196
00003196
00003196
00003296
00003296
00003296
00003296
00003296
00003296
00003296
00003296
00003396
00003396
00003396
00003396
00003396
00003396
00003396
00003396
00003496
00003496
00003496
00003496
00003496
00003496
00003496
00003496
00003596
00003596
00003596
00003596
00003596
00003596
00003596
00003596
00003696
00003696
00003696
00003696
00003696
00003696
00003696
00003696
00003796
00003796
00003796
00003796
00003796
00003796
00003796
00003796
00003896
00003896
00003896
00003896
00003896
00003896
00003896
00003896
00003996
00003996
00003996
00003996
00003996
00003996
00003996
00003996
00003a96
00003a96
00003a96
00003a96
00003a96
00003a96
00003a96
00003a96
00003b96
00003b96
00003b96
00003b96
00003b96
00003b96
00003b96
00003b96
00003c96
00003c96
00003c96
00003c96
00003c96
00003c96
00003c96
00003c96
00003d96
00003d96
00003d96
00003d96
00003d96
00003d96
00003d96
00003d96
00003e96
00003e96
00003e96
00003e96
00003e96
00003e96
00003e96
00003e96
00003f96
00003f96
00003f96
00003f96
00003f96
00003f96
00003f96
00003f96
00004096
00004096
00004096
00004096
00004096
00004096
00004096
00004096
00004196
00004196
00004196
00004196
00004196
00004196
00004196
00004196
00004296
00004296
00004296
00004296
00004296
00004296
00004296
00004296
00004396
00004396
00004396
00004396
00004396
00004396
00004396
00004396
00004496
00004496
00004496
00004496
00004496
00004496
00004496
00004496
00004596
00004596
00004596
00004596
00004596
00004596
00004596
00004596
00004696
00004696
00004696
00004696
00004696
00004696
00004696
00004696
00004796
00004796
00004796
00004796
00004796
00004796
00004796
00004796
00004896
00004896
00004896
00004896
00004896
00004896
00004896
00004896
00004996
00004996
00004996
00004996
00004996
00004996
00004996
00004996
00004a96
00004a96
00004a96
00004a96
00004a96
00004a96
00004a96
00004a96
00004b96
00004b96
00004b96
00004b96
00004b96
00004b96
00004b96
00004b96
00004c96
00004c96
00004c96
00004c96
00004c96
00004c96
00004c96
00004c96
00004d96
00004d96
00004d96
00004d96
00004d96
00004d96
00004d96
00004d96
00004e96
00004e96
00004e96
00004e96
00004e96
00004e96
00004e96
00004e96
00004f96
00004f96
00004f96
00004f96
00004f96
00004f96
00004f96
00004f96
00005096
00005096
00005096
00005096
00005096
00005096
00005096
00005096
00005196
00005196
00005196
00005196
00005196
00005196
00005196
00005196
00005296
00005296
00005296
00005296
00005296
00005296
00005296
00005296
00005396
00005396
00005396
00005396
00005396
00005396
00005396
00005396

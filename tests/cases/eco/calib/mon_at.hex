00000082
00000082
00000082
00000082
00000082
00000082
00000082
00000082
00000182
00000182
00000182
00000182
00000182
00000182
00000182
00000182
00000282
00000282
00000282
00000282
00000282
00000282
00000282
00000282
00000382
00000382
00000382
00000382
00000382
00000382
00000382
00000382
00000482
00000482
00000482
00000482
00000482
00000482
00000482
00000482
00000582
00000582
00000582
00000582
00000582
00000582
00000582
00000582
00000682
00000682
00000682
00000682
00000682
00000682
00000682
00000682
00000782
00000782
00000782
00000782
00000782
00000782
00000782
00000782
00000882
00000882
00000882
00000882
00000882
00000882
00000882
00000882
00000982
00000982
00000982
00000982
00000982
00000982
00000982
00000982
00000a82
00000a82
00000a82
00000a82
00000a82
00000a82
00000a82
00000a82
00000b82
00000b82
00000b82
00000b82
00000b82
00000b82
00000b82
00000b82
00000c82
00000c82
00000c82
00000c82
00000c82
00000c82
00000c82
00000c82
00000d82
00000d82
00000d82
00000d82
00000d82
00000d82
00000d82
00000d82
00000e82
00000e82
00000e82
00000e82
00000e82
00000e82
00000e82
00000e82
00000f82
00000f82
00000f82
00000f82
00000f82
00000f82
00000f82
00000f82
00001082
00001082
00001082
00001082
00001082
00001082
00001082
00001082
00001182
00001182
00001182
00001182
00001182
00001182
00001182
00001182
00001282
00001282
00001282
00001282
00001282
00001282
00001282
00001282
00001382
00001382
00001382
00001382
00001382
00001382
00001382
00001382
00001482
00001482
00001482
00001482
00001482
00001482
00001482
00001482
00001582
00001582
00001582
00001582
00001582
00001582
00001582
00001582
00001682
00001682
00001682
00001682
00001682
00001682
00001682
00001682
00001782
00001782
00001782
00001782
00001782
00001782
00001782
00001782
00001882
00001882
00001882
00001882
00001882
00001882
00001882
00001882
00001982
00001982
00001982
00001982
00001982
00001982
00001982
00001982
00001a82
00001a82
00001a82
00001a82
00001a82
00001a82
00001a82
00001a82
00001b82
00001b82
00001b82
00001b82
00001b82
00001b82
00001b82
00001b82
00001c82
00001c82
00001c82
00001c82
00001c82
00001c82
00001c82
00001c82
00001d82
00001d82
00001d82
00001d82
00001d82
00001d82
00001d82
00001d82
00001e82
00001e82
00001e82
00001e82
00001e82
00001e82
00001e82
00001e82
00001f82
00001f82
00001f82
00001f82
00001f82
00001f82
00001f82
00001f82
00002082
00002082
00002082
00002082
00002082
00002082
00002082
00002082
00002182
00002182
00002182
00002182
00002182
00002182
00002182
00002182
00002282
00002282
00002282
00002282
00002282
00002282
00002282
00002282
00002382
00002382
00002382
00002382
00002382
00002382
00002382
00002382
00002482
00002482
00002482
00002482
00002482
00002482
00002482
00002482
00002582
00002582
00002582
00002582
00002582
00002582
00002582
00002582
00002682
00002682
00002682
00002682
00002682
00002682
00002682
00002682
00002782
00002782
00002782
00002782
00002782
00002782
00002782
00002782
00002882
00002882
00002882
00002882
00002882
00002882
00002882
00002882
00002982
00002982
00002982
00002982
00002982
00002982
00002982
00002982
00002a82
00002a82
00002a82
00002a82
00002a82
00002a82
00002a82
00002a82
00002b82
00002b82
00002b82
00002b82
00002b82
00002b82
00002b82
00002b82
00002c82
00002c82
00002c82
00002c82
00002c82
00002c82
00002c82
00002c82
00002d82
00002d82
00002d82
00002d82
00002d82
00002d82
00002d82
00002d82
00002e82
00002e82
00002e82
00002e82
00002e82
00002e82
00002e82
00002e82
00002f82
00002f82
00002f82
00002f82
00002f82
00002f82
00002f82
00002f82
00003082
00003082
00003082
00003082
00003082
00003082
00003082
00003082
00003182
00003182
00003182
00003182
00003182
00003182
00003182
00003182
00003282
00003282
00003282
00003282
00003282
00003282
00003282
00003282
00003382
00003382
00003382
00003382
00003382
00003382
00003382
00003382
00003482
00003482
00003482
00003482
00003482
00003482
00003482
00003482
00003582
00003582
00003582
00003582
00003582
00003582
00003582
00003582
00003682
00003682
00003682
00003682
00003682
00003682
00003682
00003682
00003782
00003782
00003782
00003782
00003782
00003782
00003782
00003782

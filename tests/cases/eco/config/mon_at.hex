0000004d
0000004d
0000004d
0000004d
0000004d
0000004d
0000004d
0000004d
0000014d
0000014d
0000014d
0000014d
0000014d
0000014d
0000014d
0000014d
0000024d
0000024d
0000024d
0000024d
0000024d
0000024d
0000024d
0000024d
0000034d
0000034d
0000034d
0000034d
0000034d
0000034d
0000034d
0000034d
0000044d
0000044d
0000044d
0000044d
0000044d
0000044d
0000044d
0000044d
0000054d
0000054d
0000054d
0000054d
0000054d
0000054d
0000054d
0000054d
0000064d
0000064d
0000064d
0000064d
0000064d
0000064d
0000064d
0000064d
0000074d
0000074d
0000074d
0000074d
0000074d
0000074d
0000074d
0000074d
0000084d
0000084d
0000084d
0000084d
0000084d
0000084d
0000084d
0000084d
0000094d
0000094d
0000094d
0000094d
0000094d
0000094d
0000094d
0000094d
00000a4d
00000a4d
00000a4d
00000a4d
00000a4d
00000a4d
00000a4d
00000a4d
00000b4d
00000b4d
00000b4d
00000b4d
00000b4d
00000b4d
00000b4d
00000b4d
00000c4d
00000c4d
00000c4d
00000c4d
00000c4d
00000c4d
00000c4d
00000c4d
00000d4d
00000d4d
00000d4d
00000d4d
00000d4d
00000d4d
00000d4d
00000d4d
00000e4d
00000e4d
00000e4d
00000e4d
00000e4d
00000e4d
00000e4d
00000e4d
00000f4d
00000f4d
00000f4d
00000f4d
00000f4d
00000f4d
00000f4d
00000f4d
0000104d
0000104d
0000104d
0000104d
0000104d
0000104d
0000104d
0000104d
0000114d
0000114d
0000114d
0000114d
0000114d
0000114d
0000114d
0000114d
0000124d
0000124d
0000124d
0000124d
0000124d
0000124d
0000124d
0000124d
0000134d
0000134d
0000134d
0000134d
0000134d
0000134d
0000134d
0000134d
0000144d
0000144d
0000144d
0000144d
0000144d
0000144d
0000144d
0000144d
0000154d
0000154d
0000154d
0000154d
0000154d
0000154d
0000154d
0000154d
0000164d
0000164d
0000164d
0000164d
0000164d
0000164d
0000164d
0000164d
0000174d
0000174d
0000174d
0000174d
0000174d
0000174d
0000174d
0000174d
0000184d
0000184d
0000184d
0000184d
0000184d
0000184d
0000184d
0000184d
0000194d
0000194d
0000194d
0000194d
0000194d
0000194d
0000194d
0000194d
00001a4d
00001a4d
00001a4d
00001a4d
00001a4d
00001a4d
00001a4d
00001a4d
00001b4d
00001b4d
00001b4d
00001b4d
00001b4d
00001b4d
00001b4d
00001b4d
00001c4d
00001c4d
00001c4d
00001c4d
00001c4d
00001c4d
00001c4d
00001c4d
00001d4d
00001d4d
00001d4d
00001d4d
00001d4d
00001d4d
00001d4d
00001d4d
00001e4d
00001e4d
00001e4d
00001e4d
00001e4d
00001e4d
00001e4d
00001e4d
00001f4d
00001f4d
00001f4d
00001f4d
00001f4d
00001f4d
00001f4d
00001f4d
0000204d
0000204d
0000204d
0000204d
0000204d
0000204d
0000204d
0000204d
0000214d
0000214d
0000214d
0000214d
0000214d
0000214d
0000214d
0000214d
0000224d
0000224d
0000224d
0000224d
0000224d
0000224d
0000224d
0000224d
0000234d
0000234d
0000234d
0000234d
0000234d
0000234d
0000234d
0000234d
0000244d
0000244d
0000244d
0000244d
0000244d
0000244d
0000244d
0000244d
0000254d
0000254d
0000254d
0000254d
0000254d
0000254d
0000254d
0000254d
0000264d
0000264d
0000264d
0000264d
0000264d
0000264d
0000264d
0000264d
0000274d
0000274d
0000274d
0000274d
0000274d
0000274d
0000274d
0000274d
0000284e
0000284e
0000284e
0000284e
0000284e
0000284e
0000284e
0000284e
0000294e
0000294e
0000294e
0000294e
0000294e
0000294e
0000294e
0000294e
00002a4e
00002a4e
00002a4e
00002a4e
00002a4e
00002a4e
00002a4e
00002a4e
00002b4e
00002b4e
00002b4e
00002b4e
00002b4e
00002b4e
00002b4e
00002b4e
00002c4e
00002c4e
00002c4e
00002c4e
00002c4e
00002c4e
00002c4e
00002c4e
00002d4e
00002d4e
00002d4e
00002d4e
00002d4e
00002d4e
00002d4e
00002d4e
00002e4e
00002e4e
00002e4e
00002e4e
00002e4e
00002e4e
00002e4e
00002e4e
00002f4e
00002f4e
00002f4e
00002f4e
00002f4e
00002f4e
00002f4e
00002f4e
0000304e
0000304e
0000304e
0000304e
0000304e
0000304e
0000304e
0000304e
0000314e
0000314e
0000314e
0000314e
0000314e
0000314e
0000314e
0000314e
0000324e
0000324e
0000324e
0000324e
0000324e
0000324e
0000324e
0000324e
0000334e
0000334e
0000334e
0000334e
0000334e
0000334e
0000334e
0000334e
0000344e
0000344e
0000344e
0000344e
0000344e
0000344e
0000344e
0000344e
0000354e
0000354e
0000354e
0000354e
0000354e
0000354e
0000354e
0000354e
0000364e
0000364e
0000364e
0000364e
0000364e
0000364e
0000364e
0000364e
0000374e
0000374e
0000374e
0000374e
0000374e
0000374e
0000374e
0000374e
0000384e
0000384e
0000384e
0000384e
0000384e
0000384e
0000384e
0000384e
0000394e
0000394e
0000394e
0000394e
0000394e
0000394e
0000394e
0000394e
00003a4e
00003a4e
00003a4e
00003a4e
00003a4e
00003a4e
00003a4e
00003a4e
00003b4e
00003b4e
00003b4e
00003b4e
00003b4e
00003b4e
00003b4e
00003b4e
00003c4e
00003c4e
00003c4e
00003c4e
00003c4e
00003c4e
00003c4e
00003c4e
00003d4e
00003d4e
00003d4e
00003d4e
00003d4e
00003d4e
00003d4e
00003d4e
00003e4e
00003e4e
00003e4e
00003e4e
00003e4e
00003e4e
00003e4e
00003e4e
00003f4e
00003f4e
00003f4e
00003f4e
00003f4e
00003f4e
00003f4e
00003f4e
0000404e
0000404e
0000404e
0000404e
0000404e
0000404e
0000404e
0000404e
0000414e
0000414e
0000414e
0000414e
0000414e
0000414e
0000414e
0000414e
0000424e
0000424e
0000424e
0000424e
0000424e
0000424e
0000424e
0000424e
0000434e
0000434e
0000434e
0000434e
0000434e
0000434e
0000434e
0000434e
0000444e
0000444e
0000444e
0000444e
0000444e
0000444e
0000444e
0000444e
0000454e
0000454e
0000454e
0000454e
0000454e
0000454e
0000454e
0000454e
0000464e
0000464e
0000464e
0000464e
0000464e
0000464e
0000464e
0000464e
0000474e
0000474e
0000474e
0000474e
0000474e
0000474e
0000474e
0000474e
0000484e
0000484e
0000484e
0000484e
0000484e
0000484e
0000484e
0000484e
0000494e
0000494e
0000494e
0000494e
0000494e
0000494e
0000494e
0000494e
00004a4e
00004a4e
00004a4e
00004a4e
00004a4e
00004a4e
00004a4e
00004a4e
00004b4e
00004b4e
00004b4e
00004b4e
00004b4e
00004b4e
00004b4e
00004b4e
00004c4e
00004c4e
00004c4e
00004c4e
00004c4e
00004c4e
00004c4e
00004c4e
00004d4e
00004d4e
00004d4e
00004d4e
00004d4e
00004d4e
00004d4e
00004d4e
00004e4e
00004e4e
00004e4e
00004e4e
00004e4e
00004e4e
00004e4e
00004e4e
00004f4e
00004f4e
00004f4e
00004f4e
00004f4e
00004f4e
00004f4e
00004f4e
0000504e
0000504e
0000504e
0000504e
0000504e
0000504e
0000504e
0000504e
0000514e
0000514e
0000514e
0000514e
0000514e
0000514e
0000514e
0000514e
0000524e
0000524e
0000524e
0000524e
0000524e
0000524e
0000524e
0000524e
0000534e
0000534e
0000534e
0000534e
0000534e
0000534e
0000534e
0000534e
0000544e
0000544e
0000544e
0000544e
0000544e
0000544e
0000544e
0000544e
0000554e
0000554e
0000554e
0000554e
0000554e
0000554e
0000554e
0000554e
0000564e
0000564e
0000564e
0000564e
0000564e
0000564e
0000564e
0000564e
0000574e
0000574e
0000574e
0000574e
0000574e
0000574e
0000574e
0000574e
0000584e
0000584e
0000584e
0000584e
0000584e
0000584e
0000584e
0000584e
0000594e
0000594e
0000594e
0000594e
0000594e
0000594e
0000594e
0000594e
00005a4e
00005a4e
00005a4e
00005a4e
00005a4e
00005a4e
00005a4e
00005a4e
00005b4e
00005b4e
00005b4e
00005b4e
00005b4e
00005b4e
00005b4e
00005b4e
00005c4e
00005c4e
00005c4e
00005c4e
00005c4e
00005c4e
00005c4e
00005c4e
00005d4e
00005d4e
00005d4e
00005d4e
00005d4e
00005d4e
00005d4e
00005d4e
00005e4e
00005e4e
00005e4e
00005e4e
00005e4e
00005e4e
00005e4e
00005e4e
00005f4e
00005f4e
00005f4e
00005f4e
00005f4e
00005f4e
00005f4e
00005f4e
0000604e
0000604e
0000604e
0000604e
0000604e
0000604e
0000604e
0000604e
0000614e
0000614e
0000614e
0000614e
0000614e
0000614e
0000614e
0000614e
0000624e
0000624e
0000624e
0000624e
0000624e
0000624e
0000624e
0000624e
0000634e
0000634e
0000634e
0000634e
0000634e
0000634e
0000634e
0000634e
0000644e
0000644e
0000644e
0000644e
0000644e
0000644e
0000644e
0000644e
0000654e
0000654e
0000654e
0000654e
0000654e
0000654e
0000654e
0000654e
0000664e
0000664e
0000664e
0000664e
0000664e
0000664e
0000664e
0000664e
0000674e
0000674e
0000674e
0000674e
0000674e
0000674e
0000674e
0000674e

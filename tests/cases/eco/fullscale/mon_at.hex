00000001
00000001
00000001
00000001
00000001
00000001
00000001
00000001
00000101
00000101
00000101
00000101
00000101
00000101
00000101
00000101
00000201
00000201
00000201
00000201
00000201
00000201
00000201
00000201
00000301
00000301
00000301
00000301
00000301
00000301
00000301
00000301
00000401
00000401
00000401
00000401
00000401
00000401
00000401
00000401
00000501
00000501
00000501
00000501
00000501
00000501
00000501
00000501
00000601
00000601
00000601
00000601
00000601
00000601
00000601
00000601
00000701
00000701
00000701
00000701
00000701
00000701
00000701
00000701
00000801
00000801
00000801
00000801
00000801
00000801
00000801
00000801
00000901
00000901
00000901
00000901
00000901
00000901
00000901
00000901
00000a01
00000a01
00000a01
00000a01
00000a01
00000a01
00000a01
00000a01
00000b01
00000b01
00000b01
00000b01
00000b01
00000b01
00000b01
00000b01
00000c01
00000c01
00000c01
00000c01
00000c01
00000c01
00000c01
00000c01
00000d01
00000d01
00000d01
00000d01
00000d01
00000d01
00000d01
00000d01
00000e01
00000e01
00000e01
00000e01
00000e01
00000e01
00000e01
00000e01
00000f01
00000f01
00000f01
00000f01
00000f01
00000f01
00000f01
00000f01
00001001
00001001
00001001
00001001
00001001
00001001
00001001
00001001
00001101
00001101
00001101
00001101
00001101
00001101
00001101
00001101
00001201
00001201
00001201
00001201
00001201
00001201
00001201
00001201
00001301
00001301
00001301
00001301
00001301
00001301
00001301
00001301
00001401
00001401
00001401
00001401
00001401
00001401
00001401
00001401
00001501
00001501
00001501
00001501
00001501
00001501
00001501
00001501
00001601
00001601
00001601
00001601
00001601
00001601
00001601
00001601
00001701
00001701
00001701
00001701
00001701
00001701
00001701
00001701

00000008
00000008
00000008
00000008
00000008
00000008
00000008
00000008
00000108
00000108
00000108
00000108
00000108
00000108
00000108
00000108
00000208
00000208
00000208
00000208
00000208
00000208
00000208
00000208
00000308
00000308
00000308
00000308
00000308
00000308
00000308
00000308
00000408
00000408
00000408
00000408
00000408
00000408
00000408
00000408
00000508
00000508
00000508
00000508
00000508
00000508
00000508
00000508
00000608
00000608
00000608
00000608
00000608
00000608
00000608
00000608
00000708
00000708
00000708
00000708
00000708
00000708
00000708
00000708
00000808
00000808
00000808
00000808
00000808
00000808
00000808
00000808
00000908
00000908
00000908
00000908
00000908
00000908
00000908
00000908
00000a08
00000a08
00000a08
00000a08
00000a08
00000a08
00000a08
00000a08
00000b08
00000b08
00000b08
00000b08
00000b08
00000b08
00000b08
00000b08
00000c08
00000c08
00000c08
00000c08
00000c08
00000c08
00000c08
00000c08
00000d08
00000d08
00000d08
00000d08
00000d08
00000d08
00000d08
00000d08
00000e08
00000e08
00000e08
00000e08
00000e08
00000e08
00000e08
00000e08
00000f08
00000f08
00000f08
00000f08
00000f08
00000f08
00000f08
00000f08
00001008
00001008
00001008
00001008
00001008
00001008
00001008
00001008
00001108
00001108
00001108
00001108
00001108
00001108
00001108
00001108
00001208
00001208
00001208
00001208
00001208
00001208
00001208
00001208
00001308
00001308
00001308
00001308
00001308
00001308
00001308
00001308
00001408
00001408
00001408
00001408
00001408
00001408
00001408
00001408
00001508
00001508
00001508
00001508
00001508
00001508
00001508
00001508
00001608
00001608
00001608
00001608
00001608
00001608
00001608
00001608
00001708
00001708
00001708
00001708
00001708
00001708
00001708
00001708
00001808
00001808
00001808
00001808
00001808
00001808
00001808
00001808
00001908
00001908
00001908
00001908
00001908
00001908
00001908
00001908
00001a08
00001a08
00001a08
00001a08
00001a08
00001a08
00001a08
00001a08
00001b08
00001b08
00001b08
00001b08
00001b08
00001b08
00001b08
00001b08
00001c08
00001c08
00001c08
00001c08
00001c08
00001c08
00001c08
00001c08
00001d08
00001d08
00001d08
00001d08
00001d08
00001d08
00001d08
00001d08
00001e08
00001e08
00001e08
00001e08
00001e08
00001e08
00001e08
00001e08
00001f08
00001f08
00001f08
00001f08
00001f08
00001f08
00001f08
00001f08

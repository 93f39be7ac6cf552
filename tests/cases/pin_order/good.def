# ======================================================================
# good.def : every interface on its edge, buses in order
# ======================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bdu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
PINS 26 ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + LAYER TopMetal1 ( -1100 -50000 ) ( 1100 50000 )
  + FIXED ( 100000 50000 ) N ;
- bf_valid + NET bf_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -360 ) ( 100 360 )
  + PLACED ( 20000 360 ) N ;
- bf_ready + NET bf_ready + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -360 ) ( 100 360 )
  + PLACED ( 20960 360 ) N ;
- bf_data[0] + NET bf_data[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -360 ) ( 100 360 )
  + PLACED ( 21920 360 ) N ;
- bf_data[1] + NET bf_data[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -360 ) ( 100 360 )
  + PLACED ( 22880 360 ) N ;
- bf_data[2] + NET bf_data[2] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -360 ) ( 100 360 )
  + PLACED ( 23840 360 ) N ;
- bf_data[3] + NET bf_data[3] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -360 ) ( 100 360 )
  + PLACED ( 24800 360 ) N ;
- bf_first + NET bf_first + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -360 ) ( 100 360 )
  + PLACED ( 25760 360 ) N ;
- bf_last + NET bf_last + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -360 ) ( 100 360 )
  + PLACED ( 26720 360 ) N ;
- det_valid + NET det_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -360 ) ( 100 360 )
  + PLACED ( 40000 99640 ) N ;
- det_ready + NET det_ready + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -360 ) ( 100 360 )
  + PLACED ( 40960 99640 ) N ;
- det_data[3] + NET det_data[3] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -360 ) ( 100 360 )
  + PLACED ( 41920 99640 ) N ;
- det_data[2] + NET det_data[2] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -360 ) ( 100 360 )
  + PLACED ( 42880 99640 ) N ;
- det_data[1] + NET det_data[1] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -360 ) ( 100 360 )
  + PLACED ( 43840 99640 ) N ;
- det_data[0] + NET det_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -360 ) ( 100 360 )
  + PLACED ( 44800 99640 ) N ;
- det_kind + NET det_kind + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -360 ) ( 100 360 )
  + PLACED ( 45760 99640 ) N ;
- det_last + NET det_last + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -360 ) ( 100 360 )
  + PLACED ( 46720 99640 ) N ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -360 -100 ) ( 360 100 )
  + PLACED ( 360 10000 ) N ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -360 -100 ) ( 360 100 )
  + PLACED ( 360 10840 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -360 -100 ) ( 360 100 )
  + PLACED ( 360 11680 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -360 -100 ) ( 360 100 )
  + PLACED ( 360 12520 ) N ;
- apb_paddr[0] + NET apb_paddr[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -360 -100 ) ( 360 100 )
  + PLACED ( 360 13360 ) N ;
- apb_paddr[1] + NET apb_paddr[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -360 -100 ) ( 360 100 )
  + PLACED ( 360 14200 ) N ;
- apb_prdata[0] + NET apb_prdata[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal3 ( -360 -100 ) ( 360 100 )
  + PLACED ( 360 15040 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal3 ( -360 -100 ) ( 360 100 )
  + PLACED ( 199640 50000 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal3 ( -360 -100 ) ( 360 100 )
  + PLACED ( 199640 50840 ) N ;
END PINS
END DESIGN

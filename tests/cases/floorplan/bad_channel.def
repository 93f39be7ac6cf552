# ======================================================================
# bad_channel.def : slices raised above a 20 um channel
# ======================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bdu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6272640 1130220 ) ;
ROW ROW_0 CoreSite 3840 3780 N DO 13052 BY 1 STEP 480 0 ;
ROW ROW_296 CoreSite 3840 1122660 FS DO 13052 BY 1 STEP 480 0 ;
COMPONENTS 9 ;
- u_slice0 bdu_slice + FIXED ( 420960 41580 ) N ;
- u_slice1 bdu_slice + FIXED ( 1880160 41580 ) N ;
- u_slice2 bdu_slice + FIXED ( 3339360 41580 ) N ;
- u_slice3 bdu_slice + FIXED ( 4798560 41580 ) N ;
- u_calib.u_mem.g_256x32.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 8840 706860 ) W ;
- u_detbuf.u_mem.g_256x64.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 287180 340200 ) E ;
- u_ingress.bf_ready_reg sg13g2_sdfrbpq_1 + PLACED ( 380160 200340 ) N ;
- u_regs.prdata_reg sg13g2_sdfrbpq_1 + PLACED ( 60000 400680 ) N ;
- clock_buffer sg13g2_buf_8 + PLACED ( 2000160 7560 ) N ;
END COMPONENTS
PINS 5 ;
- bf_valid + NET bf_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -360 ) ( 100 360 )
  + PLACED ( 300000 0 ) N ;
- det_valid + NET det_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -360 ) ( 100 360 )
  + PLACED ( 200160 1130220 ) N ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -360 -100 ) ( 360 100 )
  + PLACED ( 0 10000 ) N ;
- apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -360 -100 ) ( 360 100 )
  + PLACED ( 0 520000 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal3 ( -360 -100 ) ( 360 100 )
  + PLACED ( 6272640 658880 ) N ;
END PINS
BLOCKAGES 8 ;
- PLACEMENT RECT ( 3840 691860 ) ( 142620 1126440 ) ;
- PLACEMENT RECT ( 272180 325200 ) ( 420960 1126440 ) ;
- PLACEMENT RECT ( 416160 22680 ) ( 1875840 1126440 ) ;
- PLACEMENT RECT ( 1875360 22680 ) ( 3335040 1126440 ) ;
- PLACEMENT RECT ( 3334560 22680 ) ( 4794240 1126440 ) ;
- PLACEMENT RECT ( 4793760 22680 ) ( 6253440 1126440 ) ;
- PLACEMENT RECT ( 420960 22680 ) ( 6248640 1126440 ) ;
- PLACEMENT + SOFT RECT ( 416160 3780 ) ( 6268800 22680 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 70000 3780 ) ( 70000 1126440 ) ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN

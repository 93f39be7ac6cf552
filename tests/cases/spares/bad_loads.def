# ======================================================================
# bad_loads.def : five loads on tie net spare_c00_lo0
# ======================================================================
# Written by make_cases.py beside this file. Edit the script, not the file.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 480000 120960 ) ;
ROW ROW_0 CoreSite 1920 3780 N DO 992 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 1920 7560 FS DO 992 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 1920 11340 N DO 992 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 1920 15120 FS DO 992 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 1920 18900 N DO 992 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 1920 22680 FS DO 992 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 1920 26460 N DO 992 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 1920 30240 FS DO 992 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 1920 34020 N DO 992 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 1920 37800 FS DO 992 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 1920 41580 N DO 992 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 1920 45360 FS DO 992 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 1920 49140 N DO 992 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 1920 52920 FS DO 992 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 1920 56700 N DO 992 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 1920 60480 FS DO 992 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 1920 64260 N DO 992 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 1920 68040 FS DO 992 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 1920 71820 N DO 992 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 1920 75600 FS DO 992 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 1920 79380 N DO 992 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 1920 83160 FS DO 992 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 1920 86940 N DO 992 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 1920 90720 FS DO 992 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 1920 94500 N DO 992 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 1920 98280 FS DO 992 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 1920 102060 N DO 992 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 1920 105840 FS DO 992 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 1920 109620 N DO 992 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 1920 113400 FS DO 992 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 1920 117180 N DO 992 BY 1 STEP 480 0 ;
COMPONENTS 33 ;
    - u_core.clk_buf sg13g2_buf_8 + PLACED ( 30240 3780 ) N ;
    - u_core.count_q_0 sg13g2_sdfrbpq_1 + PLACED ( 40320 7560 ) FS ;
    - u_core.count_q_1 sg13g2_sdfrbpq_1 + PLACED ( 160320 7560 ) FS ;
    - u_core.count_q_2 sg13g2_sdfrbpq_1 + PLACED ( 280320 7560 ) FS ;
    - u_core.next_0 sg13g2_inv_1 + PLACED ( 60000 11340 ) N ;
    - u_core.carry_1 sg13g2_and2_1 + PLACED ( 150240 11340 ) N ;
    - u_core.next_1 sg13g2_xor2_1 + PLACED ( 180000 11340 ) N ;
    - u_core.next_2 sg13g2_xor2_1 + PLACED ( 300000 11340 ) N ;
    - u_core.done_buf sg13g2_buf_1 + PLACED ( 330240 15120 ) FS ;
    - u_mem.macro RM_IHPSG13_1P_256x8_c3_bm_bist + FIXED ( 236160 41580 ) N ;
    - spare_c00_tie0 sg13g2_tielo + PLACED ( 46080 22680 ) FS ;
    - spare_c00_tie1 sg13g2_tielo + PLACED ( 48000 22680 ) FS ;
    - spare_c00_tie2 sg13g2_tielo + PLACED ( 49920 22680 ) FS ;
    - spare_c00_00 sg13g2_inv_1 + PLACED ( 51840 22680 ) FS ;
    - spare_c00_01 sg13g2_inv_1 + PLACED ( 53280 22680 ) FS ;
    - spare_c00_02 sg13g2_nand2_1 + PLACED ( 54720 22680 ) FS ;
    - spare_c00_03 sg13g2_sdfrbpq_1 + PLACED ( 56640 22680 ) FS ;
    - spare_c01_tie0 sg13g2_tielo + PLACED ( 166080 22680 ) FS ;
    - spare_c01_tie1 sg13g2_tielo + PLACED ( 168000 22680 ) FS ;
    - spare_c01_tie2 sg13g2_tielo + PLACED ( 169920 22680 ) FS ;
    - spare_c01_00 sg13g2_inv_1 + PLACED ( 171840 22680 ) FS ;
    - spare_c01_01 sg13g2_inv_1 + PLACED ( 173280 22680 ) FS ;
    - spare_c01_02 sg13g2_nand2_1 + PLACED ( 174720 22680 ) FS ;
    - spare_c01_03 sg13g2_sdfrbpq_1 + PLACED ( 176640 22680 ) FS ;
    - spare_c02_tie0 sg13g2_tielo + PLACED ( 286080 22680 ) FS ;
    - spare_c02_tie1 sg13g2_tielo + PLACED ( 288000 22680 ) FS ;
    - spare_c02_tie2 sg13g2_tielo + PLACED ( 289920 22680 ) FS ;
    - spare_c02_00 sg13g2_inv_1 + PLACED ( 291840 22680 ) FS ;
    - spare_c02_01 sg13g2_inv_1 + PLACED ( 293280 22680 ) FS ;
    - spare_c02_02 sg13g2_nand2_1 + PLACED ( 294720 22680 ) FS ;
    - spare_c02_03 sg13g2_sdfrbpq_1 + PLACED ( 296640 22680 ) FS ;
    - FILLER_0_913 sg13g2_fill_8
      + SOURCE DIST + PLACED ( 440160 3780 ) N ;
    - FILLER_0_921 sg13g2_decap_4
      + SOURCE DIST + PLACED ( 444000 3780 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 0 9450 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 0 20790 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 0 32130 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 0 43470 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 480000 9450 ) N ;
    - done + NET done + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 480000 20790 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 1920 7560 ) ( 478080 7560 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 1920 3780 ) ( 478080 3780 ) ;
END SPECIALNETS
NETS 22 ;
    - clk ( PIN clk ) ( u_core.clk_buf A ) + USE CLOCK
      + ROUTED Metal2 ( 2400 5670 ) ( * 9450 )
      NEW Metal1 ( 2400 5670 ) Via1_YY ;
    - clk_core ( u_core.clk_buf X ) ( u_mem.macro A_CLK ) ( u_core.count_q_0 CLK )
      ( u_core.count_q_1 CLK ) ( u_core.count_q_2 CLK ) + USE CLOCK
      + ROUTED Metal2 ( 30720 5670 ) ( * 9450 )
      NEW Metal1 ( 30720 5670 ) Via1_YY ;
    - rst_n ( PIN rst_n ) ( u_core.count_q_0 RESET_B ) ( u_core.count_q_1 RESET_B )
      ( u_core.count_q_2 RESET_B ) + USE SIGNAL
      + ROUTED Metal2 ( 2400 5670 ) ( * 9450 )
      NEW Metal1 ( 2400 5670 ) Via1_YY ;
    - scan_en ( PIN scan_en ) ( u_core.count_q_0 SCE ) ( u_core.count_q_1 SCE )
      ( u_core.count_q_2 SCE ) + USE SIGNAL
      + ROUTED Metal2 ( 2400 5670 ) ( * 9450 )
      NEW Metal1 ( 2400 5670 ) Via1_YY ;
    - scan_in ( PIN scan_in ) ( u_core.count_q_0 SCD ) + USE SIGNAL
      + ROUTED Metal2 ( 2400 5670 ) ( * 9450 )
      NEW Metal1 ( 2400 5670 ) Via1_YY ;
    - count[0] ( u_core.count_q_0 Q ) ( u_core.count_q_1 SCD ) ( u_core.next_0 A )
      ( u_core.carry_1 A ) ( u_core.next_1 B ) + USE SIGNAL
      + ROUTED Metal2 ( 40800 9450 ) ( * 13230 )
      NEW Metal1 ( 40800 9450 ) Via1_YY ;
    - count[1] ( u_core.count_q_1 Q ) ( u_core.count_q_2 SCD ) ( u_core.carry_1 B )
      ( u_core.next_1 A ) + USE SIGNAL
      + ROUTED Metal2 ( 160800 9450 ) ( * 13230 )
      NEW Metal1 ( 160800 9450 ) Via1_YY ;
    - count[2] ( u_core.count_q_2 Q ) ( u_core.next_2 A ) ( u_core.done_buf A )
      ( PIN scan_out ) + USE SIGNAL
      + ROUTED Metal2 ( 280800 9450 ) ( * 13230 )
      NEW Metal1 ( 280800 9450 ) Via1_YY ;
    - carry[1] ( u_core.carry_1 X ) ( u_core.next_2 B ) + USE SIGNAL
      + ROUTED Metal2 ( 150720 13230 ) ( * 17010 )
      NEW Metal1 ( 150720 13230 ) Via1_YY ;
    - next[0] ( u_core.next_0 Y ) ( u_core.count_q_0 D ) + USE SIGNAL
      + ROUTED Metal2 ( 60480 13230 ) ( * 17010 )
      NEW Metal1 ( 60480 13230 ) Via1_YY ;
    - next[1] ( u_core.next_1 X ) ( u_core.count_q_1 D ) + USE SIGNAL
      + ROUTED Metal2 ( 180480 13230 ) ( * 17010 )
      NEW Metal1 ( 180480 13230 ) Via1_YY ;
    - next[2] ( u_core.next_2 X ) ( u_core.count_q_2 D ) + USE SIGNAL
      + ROUTED Metal2 ( 300480 13230 ) ( * 17010 )
      NEW Metal1 ( 300480 13230 ) Via1_YY ;
    - done ( u_core.done_buf X ) ( PIN done ) + USE SIGNAL
      + ROUTED Metal2 ( 330720 17010 ) ( * 20790 )
      NEW Metal1 ( 330720 17010 ) Via1_YY ;
    - spare_c00_lo0 ( spare_c00_tie0 L_LO ) ( spare_c00_00 A ) ( spare_c00_01 A )
      ( spare_c00_02 A ) ( spare_c00_02 B ) ( spare_c00_03 SCE ) + USE SIGNAL
      + ROUTED Metal2 ( 46560 24570 ) ( * 28350 )
      NEW Metal1 ( 46560 24570 ) Via1_YY ;
    - spare_c00_lo1 ( spare_c00_tie1 L_LO ) ( spare_c00_03 CLK ) ( spare_c00_03 RESET_B )
      ( spare_c00_03 SCD ) ( spare_c00_03 D ) + USE SIGNAL
      + ROUTED Metal2 ( 48480 24570 ) ( * 28350 )
      NEW Metal1 ( 48480 24570 ) Via1_YY ;
    - spare_c00_lo2 ( spare_c00_tie2 L_LO ) + USE SIGNAL
      + ROUTED Metal2 ( 50400 24570 ) ( * 28350 )
      NEW Metal1 ( 50400 24570 ) Via1_YY ;
    - spare_c01_lo0 ( spare_c01_tie0 L_LO ) ( spare_c01_00 A ) ( spare_c01_01 A )
      ( spare_c01_02 A ) ( spare_c01_02 B ) + USE SIGNAL
      + ROUTED Metal2 ( 166560 24570 ) ( * 28350 )
      NEW Metal1 ( 166560 24570 ) Via1_YY ;
    - spare_c01_lo1 ( spare_c01_tie1 L_LO ) ( spare_c01_03 CLK ) ( spare_c01_03 RESET_B )
      ( spare_c01_03 SCD ) ( spare_c01_03 D ) + USE SIGNAL
      + ROUTED Metal2 ( 168480 24570 ) ( * 28350 )
      NEW Metal1 ( 168480 24570 ) Via1_YY ;
    - spare_c01_lo2 ( spare_c01_tie2 L_LO ) ( spare_c01_03 SCE ) + USE SIGNAL
      + ROUTED Metal2 ( 170400 24570 ) ( * 28350 )
      NEW Metal1 ( 170400 24570 ) Via1_YY ;
    - spare_c02_lo0 ( spare_c02_tie0 L_LO ) ( spare_c02_00 A ) ( spare_c02_01 A )
      ( spare_c02_02 A ) ( spare_c02_02 B ) + USE SIGNAL
      + ROUTED Metal2 ( 286560 24570 ) ( * 28350 )
      NEW Metal1 ( 286560 24570 ) Via1_YY ;
    - spare_c02_lo1 ( spare_c02_tie1 L_LO ) ( spare_c02_03 CLK ) ( spare_c02_03 RESET_B )
      ( spare_c02_03 SCD ) ( spare_c02_03 D ) + USE SIGNAL
      + ROUTED Metal2 ( 288480 24570 ) ( * 28350 )
      NEW Metal1 ( 288480 24570 ) Via1_YY ;
    - spare_c02_lo2 ( spare_c02_tie2 L_LO ) ( spare_c02_03 SCE ) + USE SIGNAL
      + ROUTED Metal2 ( 290400 24570 ) ( * 28350 )
      NEW Metal1 ( 290400 24570 ) Via1_YY ;
END NETS
END DESIGN

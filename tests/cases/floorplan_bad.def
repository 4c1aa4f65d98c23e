# Floorplan check input that breaks the slot, notch, lane orientation, channel, keep-out, SRAM place and pin side, port edge and scan targets
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mud_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3100000 0 ) ( 3100000 1600000 ) ( 1550000 1600000 ) ( 1550000 3200000 ) ( 0 3200000 ) ;
COMPONENTS 11 ;
    - g_lane\[0\].u_lane mud_lane + FIXED ( 2060000 0 ) FS ;
    - g_lane\[1\].u_lane mud_lane + FIXED ( 1140000 0 ) N ;
    - g_lane\[2\].u_lane mud_lane + FIXED ( 200000 0 ) FS ;
    - g_lane\[3\].u_lane mud_lane + FIXED ( 0 2025000 ) N ;
    - u_tracker.u_loop_memory.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 700000 1700000 ) N ;
    - u_tracker.u_count_memory.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 700000 1800000 ) FS ;
    - u_result_fifo.u_memory.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 950000 2100000 ) N ;
    - stray sg13g2_buf_1 + PLACED ( 2000000 2500000 ) N ;
    - u_matcher.grant_reg sg13g2_sdfrbpq_1 + PLACED ( 1000000 1400000 ) N ;
    - in_channel sg13g2_buf_1 + PLACED ( 1100000 500000 ) N ;
    - in_halo sg13g2_buf_1 + PLACED ( 1000000 2225000 ) N ;
END COMPONENTS
PINS 4 ;
    - win_valid + NET win_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 60000 500 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 100000 500 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -500 ) ( 100 500 )
        + FIXED ( 120000 500 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 140000 500 ) N ;
END PINS
NETS 4 ;
    - win_valid ( PIN win_valid ) ( stray A ) + USE SIGNAL ;
    - res_valid ( PIN res_valid ) ( u_matcher.grant_reg Q ) + USE SIGNAL ;
    - scan_in[16] ( PIN scan_in[16] ) + USE SIGNAL ;
    - scan_out[16] ( PIN scan_out[16] ) + USE SIGNAL ;
END NETS
END DESIGN

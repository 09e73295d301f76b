VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pce_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 120000 ) ;
ROW ROW_0 CoreSite 7680 7560 N DO 218 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 7680 11340 FS DO 218 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 7680 15120 N DO 218 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 7680 18900 FS DO 218 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 7680 22680 N DO 218 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 7680 26460 FS DO 218 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 7680 30240 N DO 218 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 7680 34020 FS DO 218 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 7680 37800 N DO 218 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 7680 41580 FS DO 218 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 7680 45360 N DO 218 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 7680 49140 FS DO 218 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 7680 52920 N DO 218 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 7680 56700 FS DO 218 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 7680 60480 N DO 218 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 7680 64260 FS DO 218 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 7680 68040 N DO 218 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 7680 71820 FS DO 218 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 7680 75600 N DO 218 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 7680 79380 FS DO 218 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 7680 83160 N DO 218 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 7680 86940 FS DO 218 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 7680 90720 N DO 218 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 7680 94500 FS DO 218 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 7680 98280 N DO 218 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 7680 102060 FS DO 218 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 7680 105840 N DO 218 BY 1 STEP 480 0 ;
TRACKS X 480 DO 249 STEP 480 LAYER Metal1 ;
TRACKS Y 420 DO 285 STEP 420 LAYER Metal1 ;
TRACKS X 480 DO 249 STEP 480 LAYER Metal2 ;
TRACKS Y 420 DO 285 STEP 420 LAYER Metal2 ;
TRACKS X 480 DO 249 STEP 480 LAYER Metal3 ;
TRACKS Y 420 DO 285 STEP 420 LAYER Metal3 ;
TRACKS X 480 DO 249 STEP 480 LAYER Metal4 ;
TRACKS Y 420 DO 285 STEP 420 LAYER Metal4 ;
TRACKS X 480 DO 249 STEP 480 LAYER Metal5 ;
TRACKS Y 420 DO 285 STEP 420 LAYER Metal5 ;
TRACKS X 1460 DO 52 STEP 2280 LAYER TopMetal1 ;
TRACKS Y 1460 DO 52 STEP 2280 LAYER TopMetal1 ;
TRACKS X 2000 DO 30 STEP 4000 LAYER TopMetal2 ;
TRACKS Y 2000 DO 30 STEP 4000 LAYER TopMetal2 ;
COMPONENTS 2 ;
    - r0 sg13g2_sdfrbpq_1 + PLACED ( 20160 18900 ) N ;
    - r1 sg13g2_sdfrbpq_1 + PLACED ( 40320 18900 ) N ;
END COMPONENTS
PINS 231 ;
    - cfg_mode + NET cfg_mode + DIRECTION INPUT + USE SIGNAL ;
    - cfg_tile[0] + NET cfg_tile[0] + DIRECTION INPUT + USE SIGNAL ;
    - cfg_tile[1] + NET cfg_tile[1] + DIRECTION INPUT + USE SIGNAL ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - fwd_in_data[0] + NET fwd_in_data[0] + DIRECTION INPUT + USE SIGNAL ;
    - fwd_in_data[10] + NET fwd_in_data[10] + DIRECTION INPUT + USE SIGNAL ;
    - fwd_in_data[11] + NET fwd_in_data[11] + DIRECTION INPUT + USE SIGNAL ;
    - fwd_in_data[12] + NET fwd_in_data[12] + DIRECTION INPUT + USE SIGNAL ;
    - fwd_in_data[13] + NET fwd_in_data[13] + DIRECTION INPUT + USE SIGNAL ;
    - fwd_in_data[14] + NET fwd_in_data[14] + DIRECTION INPUT + USE SIGNAL ;
    - fwd_in_data[15] + NET fwd_in_data[15] + DIRECTION INPUT + USE SIGNAL ;
    - fwd_in_data[16] + NET fwd_in_data[16] + DIRECTION INPUT + USE SIGNAL ;
    - fwd_in_data[17] + NET fwd_in_data[17] + DIRECTION INPUT + USE SIGNAL ;
    - fwd_in_data[18] + NET fwd_in_data[18] + DIRECTION INPUT + USE SIGNAL ;
    - fwd_in_data[19] + NET fwd_in_data[19] + DIRECTION INPUT + USE SIGNAL ;
    - fwd_in_data[1] + NET fwd_in_data[1] + DIRECTION INPUT + USE SIGNAL ;
    - fwd_in_data[20] + NET fwd_in_data[20] + DIRECTION INPUT + USE SIGNAL ;
    - fwd_in_data[21] + NET fwd_in_data[21] + DIRECTION INPUT + USE SIGNAL ;
    - fwd_in_data[22] + NET fwd_in_data[22] + DIRECTION INPUT + USE SIGNAL ;
    - fwd_in_data[23] + NET fwd_in_data[23] + DIRECTION INPUT + USE SIGNAL ;
    - fwd_in_data[24] + NET fwd_in_data[24] + DIRECTION INPUT + USE SIGNAL ;
    - fwd_in_data[25] + NET fwd_in_data[25] + DIRECTION INPUT + USE SIGNAL ;
    - fwd_in_data[26] + NET fwd_in_data[26] + DIRECTION INPUT + USE SIGNAL ;
    - fwd_in_data[27] + NET fwd_in_data[27] + DIRECTION INPUT + USE SIGNAL ;
    - fwd_in_data[28] + NET fwd_in_data[28] + DIRECTION INPUT + USE SIGNAL ;
    - fwd_in_data[29] + NET fwd_in_data[29] + DIRECTION INPUT + USE SIGNAL ;
    - fwd_in_data[2] + NET fwd_in_data[2] + DIRECTION INPUT + USE SIGNAL ;
    - fwd_in_data[30] + NET fwd_in_data[30] + DIRECTION INPUT + USE SIGNAL ;
    - fwd_in_data[31] + NET fwd_in_data[31] + DIRECTION INPUT + USE SIGNAL ;
    - fwd_in_data[3] + NET fwd_in_data[3] + DIRECTION INPUT + USE SIGNAL ;
    - fwd_in_data[4] + NET fwd_in_data[4] + DIRECTION INPUT + USE SIGNAL ;
    - fwd_in_data[5] + NET fwd_in_data[5] + DIRECTION INPUT + USE SIGNAL ;
    - fwd_in_data[6] + NET fwd_in_data[6] + DIRECTION INPUT + USE SIGNAL ;
    - fwd_in_data[7] + NET fwd_in_data[7] + DIRECTION INPUT + USE SIGNAL ;
    - fwd_in_data[8] + NET fwd_in_data[8] + DIRECTION INPUT + USE SIGNAL ;
    - fwd_in_data[9] + NET fwd_in_data[9] + DIRECTION INPUT + USE SIGNAL ;
    - fwd_in_tag[0] + NET fwd_in_tag[0] + DIRECTION INPUT + USE SIGNAL ;
    - fwd_in_tag[1] + NET fwd_in_tag[1] + DIRECTION INPUT + USE SIGNAL ;
    - fwd_in_tag[2] + NET fwd_in_tag[2] + DIRECTION INPUT + USE SIGNAL ;
    - fwd_in_tag[3] + NET fwd_in_tag[3] + DIRECTION INPUT + USE SIGNAL ;
    - fwd_in_tag[4] + NET fwd_in_tag[4] + DIRECTION INPUT + USE SIGNAL ;
    - fwd_in_tag[5] + NET fwd_in_tag[5] + DIRECTION INPUT + USE SIGNAL ;
    - fwd_in_tag[6] + NET fwd_in_tag[6] + DIRECTION INPUT + USE SIGNAL ;
    - fwd_in_tag[7] + NET fwd_in_tag[7] + DIRECTION INPUT + USE SIGNAL ;
    - fwd_in_tag[8] + NET fwd_in_tag[8] + DIRECTION INPUT + USE SIGNAL ;
    - fwd_in_tag[9] + NET fwd_in_tag[9] + DIRECTION INPUT + USE SIGNAL ;
    - fwd_in_valid + NET fwd_in_valid + DIRECTION INPUT + USE SIGNAL ;
    - fwd_out_data[0] + NET fwd_out_data[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - fwd_out_data[10] + NET fwd_out_data[10] + DIRECTION OUTPUT + USE SIGNAL ;
    - fwd_out_data[11] + NET fwd_out_data[11] + DIRECTION OUTPUT + USE SIGNAL ;
    - fwd_out_data[12] + NET fwd_out_data[12] + DIRECTION OUTPUT + USE SIGNAL ;
    - fwd_out_data[13] + NET fwd_out_data[13] + DIRECTION OUTPUT + USE SIGNAL ;
    - fwd_out_data[14] + NET fwd_out_data[14] + DIRECTION OUTPUT + USE SIGNAL ;
    - fwd_out_data[15] + NET fwd_out_data[15] + DIRECTION OUTPUT + USE SIGNAL ;
    - fwd_out_data[16] + NET fwd_out_data[16] + DIRECTION OUTPUT + USE SIGNAL ;
    - fwd_out_data[17] + NET fwd_out_data[17] + DIRECTION OUTPUT + USE SIGNAL ;
    - fwd_out_data[18] + NET fwd_out_data[18] + DIRECTION OUTPUT + USE SIGNAL ;
    - fwd_out_data[19] + NET fwd_out_data[19] + DIRECTION OUTPUT + USE SIGNAL ;
    - fwd_out_data[1] + NET fwd_out_data[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - fwd_out_data[20] + NET fwd_out_data[20] + DIRECTION OUTPUT + USE SIGNAL ;
    - fwd_out_data[21] + NET fwd_out_data[21] + DIRECTION OUTPUT + USE SIGNAL ;
    - fwd_out_data[22] + NET fwd_out_data[22] + DIRECTION OUTPUT + USE SIGNAL ;
    - fwd_out_data[23] + NET fwd_out_data[23] + DIRECTION OUTPUT + USE SIGNAL ;
    - fwd_out_data[24] + NET fwd_out_data[24] + DIRECTION OUTPUT + USE SIGNAL ;
    - fwd_out_data[25] + NET fwd_out_data[25] + DIRECTION OUTPUT + USE SIGNAL ;
    - fwd_out_data[26] + NET fwd_out_data[26] + DIRECTION OUTPUT + USE SIGNAL ;
    - fwd_out_data[27] + NET fwd_out_data[27] + DIRECTION OUTPUT + USE SIGNAL ;
    - fwd_out_data[28] + NET fwd_out_data[28] + DIRECTION OUTPUT + USE SIGNAL ;
    - fwd_out_data[29] + NET fwd_out_data[29] + DIRECTION OUTPUT + USE SIGNAL ;
    - fwd_out_data[2] + NET fwd_out_data[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - fwd_out_data[30] + NET fwd_out_data[30] + DIRECTION OUTPUT + USE SIGNAL ;
    - fwd_out_data[31] + NET fwd_out_data[31] + DIRECTION OUTPUT + USE SIGNAL ;
    - fwd_out_data[3] + NET fwd_out_data[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - fwd_out_data[4] + NET fwd_out_data[4] + DIRECTION OUTPUT + USE SIGNAL ;
    - fwd_out_data[5] + NET fwd_out_data[5] + DIRECTION OUTPUT + USE SIGNAL ;
    - fwd_out_data[6] + NET fwd_out_data[6] + DIRECTION OUTPUT + USE SIGNAL ;
    - fwd_out_data[7] + NET fwd_out_data[7] + DIRECTION OUTPUT + USE SIGNAL ;
    - fwd_out_data[8] + NET fwd_out_data[8] + DIRECTION OUTPUT + USE SIGNAL ;
    - fwd_out_data[9] + NET fwd_out_data[9] + DIRECTION OUTPUT + USE SIGNAL ;
    - fwd_out_tag[0] + NET fwd_out_tag[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - fwd_out_tag[1] + NET fwd_out_tag[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - fwd_out_tag[2] + NET fwd_out_tag[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - fwd_out_tag[3] + NET fwd_out_tag[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - fwd_out_tag[4] + NET fwd_out_tag[4] + DIRECTION OUTPUT + USE SIGNAL ;
    - fwd_out_tag[5] + NET fwd_out_tag[5] + DIRECTION OUTPUT + USE SIGNAL ;
    - fwd_out_tag[6] + NET fwd_out_tag[6] + DIRECTION OUTPUT + USE SIGNAL ;
    - fwd_out_tag[7] + NET fwd_out_tag[7] + DIRECTION OUTPUT + USE SIGNAL ;
    - fwd_out_tag[8] + NET fwd_out_tag[8] + DIRECTION OUTPUT + USE SIGNAL ;
    - fwd_out_tag[9] + NET fwd_out_tag[9] + DIRECTION OUTPUT + USE SIGNAL ;
    - fwd_out_valid + NET q0 + DIRECTION OUTPUT + USE SIGNAL ;
    - res_data[0] + NET res_data[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - res_data[10] + NET res_data[10] + DIRECTION OUTPUT + USE SIGNAL ;
    - res_data[11] + NET res_data[11] + DIRECTION OUTPUT + USE SIGNAL ;
    - res_data[12] + NET res_data[12] + DIRECTION OUTPUT + USE SIGNAL ;
    - res_data[13] + NET res_data[13] + DIRECTION OUTPUT + USE SIGNAL ;
    - res_data[14] + NET res_data[14] + DIRECTION OUTPUT + USE SIGNAL ;
    - res_data[15] + NET res_data[15] + DIRECTION OUTPUT + USE SIGNAL ;
    - res_data[16] + NET res_data[16] + DIRECTION OUTPUT + USE SIGNAL ;
    - res_data[17] + NET res_data[17] + DIRECTION OUTPUT + USE SIGNAL ;
    - res_data[18] + NET res_data[18] + DIRECTION OUTPUT + USE SIGNAL ;
    - res_data[19] + NET res_data[19] + DIRECTION OUTPUT + USE SIGNAL ;
    - res_data[1] + NET res_data[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - res_data[20] + NET res_data[20] + DIRECTION OUTPUT + USE SIGNAL ;
    - res_data[21] + NET res_data[21] + DIRECTION OUTPUT + USE SIGNAL ;
    - res_data[22] + NET res_data[22] + DIRECTION OUTPUT + USE SIGNAL ;
    - res_data[23] + NET res_data[23] + DIRECTION OUTPUT + USE SIGNAL ;
    - res_data[24] + NET res_data[24] + DIRECTION OUTPUT + USE SIGNAL ;
    - res_data[25] + NET res_data[25] + DIRECTION OUTPUT + USE SIGNAL ;
    - res_data[26] + NET res_data[26] + DIRECTION OUTPUT + USE SIGNAL ;
    - res_data[27] + NET res_data[27] + DIRECTION OUTPUT + USE SIGNAL ;
    - res_data[28] + NET res_data[28] + DIRECTION OUTPUT + USE SIGNAL ;
    - res_data[29] + NET res_data[29] + DIRECTION OUTPUT + USE SIGNAL ;
    - res_data[2] + NET res_data[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - res_data[30] + NET res_data[30] + DIRECTION OUTPUT + USE SIGNAL ;
    - res_data[31] + NET res_data[31] + DIRECTION OUTPUT + USE SIGNAL ;
    - res_data[3] + NET res_data[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - res_data[4] + NET res_data[4] + DIRECTION OUTPUT + USE SIGNAL ;
    - res_data[5] + NET res_data[5] + DIRECTION OUTPUT + USE SIGNAL ;
    - res_data[6] + NET res_data[6] + DIRECTION OUTPUT + USE SIGNAL ;
    - res_data[7] + NET res_data[7] + DIRECTION OUTPUT + USE SIGNAL ;
    - res_data[8] + NET res_data[8] + DIRECTION OUTPUT + USE SIGNAL ;
    - res_data[9] + NET res_data[9] + DIRECTION OUTPUT + USE SIGNAL ;
    - res_tag[0] + NET res_tag[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - res_tag[1] + NET res_tag[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - res_tag[2] + NET res_tag[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - res_tag[3] + NET res_tag[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - res_tag[4] + NET res_tag[4] + DIRECTION OUTPUT + USE SIGNAL ;
    - res_tag[5] + NET res_tag[5] + DIRECTION OUTPUT + USE SIGNAL ;
    - res_tag[6] + NET res_tag[6] + DIRECTION OUTPUT + USE SIGNAL ;
    - res_tag[7] + NET res_tag[7] + DIRECTION OUTPUT + USE SIGNAL ;
    - res_tag[8] + NET res_tag[8] + DIRECTION OUTPUT + USE SIGNAL ;
    - res_tag[9] + NET res_tag[9] + DIRECTION OUTPUT + USE SIGNAL ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL ;
    - ret_in_data[0] + NET ret_in_data[0] + DIRECTION INPUT + USE SIGNAL ;
    - ret_in_data[10] + NET ret_in_data[10] + DIRECTION INPUT + USE SIGNAL ;
    - ret_in_data[11] + NET ret_in_data[11] + DIRECTION INPUT + USE SIGNAL ;
    - ret_in_data[12] + NET ret_in_data[12] + DIRECTION INPUT + USE SIGNAL ;
    - ret_in_data[13] + NET ret_in_data[13] + DIRECTION INPUT + USE SIGNAL ;
    - ret_in_data[14] + NET ret_in_data[14] + DIRECTION INPUT + USE SIGNAL ;
    - ret_in_data[15] + NET ret_in_data[15] + DIRECTION INPUT + USE SIGNAL ;
    - ret_in_data[16] + NET ret_in_data[16] + DIRECTION INPUT + USE SIGNAL ;
    - ret_in_data[17] + NET ret_in_data[17] + DIRECTION INPUT + USE SIGNAL ;
    - ret_in_data[18] + NET ret_in_data[18] + DIRECTION INPUT + USE SIGNAL ;
    - ret_in_data[19] + NET ret_in_data[19] + DIRECTION INPUT + USE SIGNAL ;
    - ret_in_data[1] + NET ret_in_data[1] + DIRECTION INPUT + USE SIGNAL ;
    - ret_in_data[20] + NET ret_in_data[20] + DIRECTION INPUT + USE SIGNAL ;
    - ret_in_data[21] + NET ret_in_data[21] + DIRECTION INPUT + USE SIGNAL ;
    - ret_in_data[22] + NET ret_in_data[22] + DIRECTION INPUT + USE SIGNAL ;
    - ret_in_data[23] + NET ret_in_data[23] + DIRECTION INPUT + USE SIGNAL ;
    - ret_in_data[24] + NET ret_in_data[24] + DIRECTION INPUT + USE SIGNAL ;
    - ret_in_data[25] + NET ret_in_data[25] + DIRECTION INPUT + USE SIGNAL ;
    - ret_in_data[26] + NET ret_in_data[26] + DIRECTION INPUT + USE SIGNAL ;
    - ret_in_data[27] + NET ret_in_data[27] + DIRECTION INPUT + USE SIGNAL ;
    - ret_in_data[28] + NET ret_in_data[28] + DIRECTION INPUT + USE SIGNAL ;
    - ret_in_data[29] + NET ret_in_data[29] + DIRECTION INPUT + USE SIGNAL ;
    - ret_in_data[2] + NET ret_in_data[2] + DIRECTION INPUT + USE SIGNAL ;
    - ret_in_data[30] + NET ret_in_data[30] + DIRECTION INPUT + USE SIGNAL ;
    - ret_in_data[31] + NET ret_in_data[31] + DIRECTION INPUT + USE SIGNAL ;
    - ret_in_data[3] + NET ret_in_data[3] + DIRECTION INPUT + USE SIGNAL ;
    - ret_in_data[4] + NET ret_in_data[4] + DIRECTION INPUT + USE SIGNAL ;
    - ret_in_data[5] + NET ret_in_data[5] + DIRECTION INPUT + USE SIGNAL ;
    - ret_in_data[6] + NET ret_in_data[6] + DIRECTION INPUT + USE SIGNAL ;
    - ret_in_data[7] + NET ret_in_data[7] + DIRECTION INPUT + USE SIGNAL ;
    - ret_in_data[8] + NET ret_in_data[8] + DIRECTION INPUT + USE SIGNAL ;
    - ret_in_data[9] + NET ret_in_data[9] + DIRECTION INPUT + USE SIGNAL ;
    - ret_in_tag[0] + NET ret_in_tag[0] + DIRECTION INPUT + USE SIGNAL ;
    - ret_in_tag[1] + NET ret_in_tag[1] + DIRECTION INPUT + USE SIGNAL ;
    - ret_in_tag[2] + NET ret_in_tag[2] + DIRECTION INPUT + USE SIGNAL ;
    - ret_in_tag[3] + NET ret_in_tag[3] + DIRECTION INPUT + USE SIGNAL ;
    - ret_in_tag[4] + NET ret_in_tag[4] + DIRECTION INPUT + USE SIGNAL ;
    - ret_in_tag[5] + NET ret_in_tag[5] + DIRECTION INPUT + USE SIGNAL ;
    - ret_in_tag[6] + NET ret_in_tag[6] + DIRECTION INPUT + USE SIGNAL ;
    - ret_in_tag[7] + NET ret_in_tag[7] + DIRECTION INPUT + USE SIGNAL ;
    - ret_in_tag[8] + NET ret_in_tag[8] + DIRECTION INPUT + USE SIGNAL ;
    - ret_in_tag[9] + NET ret_in_tag[9] + DIRECTION INPUT + USE SIGNAL ;
    - ret_in_valid + NET ret_in_valid + DIRECTION INPUT + USE SIGNAL ;
    - ret_out_data[0] + NET ret_out_data[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - ret_out_data[10] + NET ret_out_data[10] + DIRECTION OUTPUT + USE SIGNAL ;
    - ret_out_data[11] + NET ret_out_data[11] + DIRECTION OUTPUT + USE SIGNAL ;
    - ret_out_data[12] + NET ret_out_data[12] + DIRECTION OUTPUT + USE SIGNAL ;
    - ret_out_data[13] + NET ret_out_data[13] + DIRECTION OUTPUT + USE SIGNAL ;
    - ret_out_data[14] + NET ret_out_data[14] + DIRECTION OUTPUT + USE SIGNAL ;
    - ret_out_data[15] + NET ret_out_data[15] + DIRECTION OUTPUT + USE SIGNAL ;
    - ret_out_data[16] + NET ret_out_data[16] + DIRECTION OUTPUT + USE SIGNAL ;
    - ret_out_data[17] + NET ret_out_data[17] + DIRECTION OUTPUT + USE SIGNAL ;
    - ret_out_data[18] + NET ret_out_data[18] + DIRECTION OUTPUT + USE SIGNAL ;
    - ret_out_data[19] + NET ret_out_data[19] + DIRECTION OUTPUT + USE SIGNAL ;
    - ret_out_data[1] + NET ret_out_data[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - ret_out_data[20] + NET ret_out_data[20] + DIRECTION OUTPUT + USE SIGNAL ;
    - ret_out_data[21] + NET ret_out_data[21] + DIRECTION OUTPUT + USE SIGNAL ;
    - ret_out_data[22] + NET ret_out_data[22] + DIRECTION OUTPUT + USE SIGNAL ;
    - ret_out_data[23] + NET ret_out_data[23] + DIRECTION OUTPUT + USE SIGNAL ;
    - ret_out_data[24] + NET ret_out_data[24] + DIRECTION OUTPUT + USE SIGNAL ;
    - ret_out_data[25] + NET ret_out_data[25] + DIRECTION OUTPUT + USE SIGNAL ;
    - ret_out_data[26] + NET ret_out_data[26] + DIRECTION OUTPUT + USE SIGNAL ;
    - ret_out_data[27] + NET ret_out_data[27] + DIRECTION OUTPUT + USE SIGNAL ;
    - ret_out_data[28] + NET ret_out_data[28] + DIRECTION OUTPUT + USE SIGNAL ;
    - ret_out_data[29] + NET ret_out_data[29] + DIRECTION OUTPUT + USE SIGNAL ;
    - ret_out_data[2] + NET ret_out_data[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - ret_out_data[30] + NET ret_out_data[30] + DIRECTION OUTPUT + USE SIGNAL ;
    - ret_out_data[31] + NET ret_out_data[31] + DIRECTION OUTPUT + USE SIGNAL ;
    - ret_out_data[3] + NET ret_out_data[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - ret_out_data[4] + NET ret_out_data[4] + DIRECTION OUTPUT + USE SIGNAL ;
    - ret_out_data[5] + NET ret_out_data[5] + DIRECTION OUTPUT + USE SIGNAL ;
    - ret_out_data[6] + NET ret_out_data[6] + DIRECTION OUTPUT + USE SIGNAL ;
    - ret_out_data[7] + NET ret_out_data[7] + DIRECTION OUTPUT + USE SIGNAL ;
    - ret_out_data[8] + NET ret_out_data[8] + DIRECTION OUTPUT + USE SIGNAL ;
    - ret_out_data[9] + NET ret_out_data[9] + DIRECTION OUTPUT + USE SIGNAL ;
    - ret_out_tag[0] + NET ret_out_tag[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - ret_out_tag[1] + NET ret_out_tag[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - ret_out_tag[2] + NET ret_out_tag[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - ret_out_tag[3] + NET ret_out_tag[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - ret_out_tag[4] + NET ret_out_tag[4] + DIRECTION OUTPUT + USE SIGNAL ;
    - ret_out_tag[5] + NET ret_out_tag[5] + DIRECTION OUTPUT + USE SIGNAL ;
    - ret_out_tag[6] + NET ret_out_tag[6] + DIRECTION OUTPUT + USE SIGNAL ;
    - ret_out_tag[7] + NET ret_out_tag[7] + DIRECTION OUTPUT + USE SIGNAL ;
    - ret_out_tag[8] + NET ret_out_tag[8] + DIRECTION OUTPUT + USE SIGNAL ;
    - ret_out_tag[9] + NET ret_out_tag[9] + DIRECTION OUTPUT + USE SIGNAL ;
    - ret_out_valid + NET ret_out_valid + DIRECTION OUTPUT + USE SIGNAL ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET q1 + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - sts_busy + NET sts_busy + DIRECTION OUTPUT + USE SIGNAL ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 231 ;
    - cfg_mode ( PIN cfg_mode ) + USE SIGNAL ;
    - cfg_tile[0] ( PIN cfg_tile[0] ) + USE SIGNAL ;
    - cfg_tile[1] ( PIN cfg_tile[1] ) + USE SIGNAL ;
    - clk ( PIN clk ) ( r1 CLK ) ( r0 CLK ) + USE SIGNAL ;
    - fwd_in_data[0] ( PIN fwd_in_data[0] ) + USE SIGNAL ;
    - fwd_in_data[10] ( PIN fwd_in_data[10] ) + USE SIGNAL ;
    - fwd_in_data[11] ( PIN fwd_in_data[11] ) + USE SIGNAL ;
    - fwd_in_data[12] ( PIN fwd_in_data[12] ) + USE SIGNAL ;
    - fwd_in_data[13] ( PIN fwd_in_data[13] ) + USE SIGNAL ;
    - fwd_in_data[14] ( PIN fwd_in_data[14] ) + USE SIGNAL ;
    - fwd_in_data[15] ( PIN fwd_in_data[15] ) + USE SIGNAL ;
    - fwd_in_data[16] ( PIN fwd_in_data[16] ) + USE SIGNAL ;
    - fwd_in_data[17] ( PIN fwd_in_data[17] ) + USE SIGNAL ;
    - fwd_in_data[18] ( PIN fwd_in_data[18] ) + USE SIGNAL ;
    - fwd_in_data[19] ( PIN fwd_in_data[19] ) + USE SIGNAL ;
    - fwd_in_data[1] ( PIN fwd_in_data[1] ) + USE SIGNAL ;
    - fwd_in_data[20] ( PIN fwd_in_data[20] ) + USE SIGNAL ;
    - fwd_in_data[21] ( PIN fwd_in_data[21] ) + USE SIGNAL ;
    - fwd_in_data[22] ( PIN fwd_in_data[22] ) + USE SIGNAL ;
    - fwd_in_data[23] ( PIN fwd_in_data[23] ) + USE SIGNAL ;
    - fwd_in_data[24] ( PIN fwd_in_data[24] ) + USE SIGNAL ;
    - fwd_in_data[25] ( PIN fwd_in_data[25] ) + USE SIGNAL ;
    - fwd_in_data[26] ( PIN fwd_in_data[26] ) + USE SIGNAL ;
    - fwd_in_data[27] ( PIN fwd_in_data[27] ) + USE SIGNAL ;
    - fwd_in_data[28] ( PIN fwd_in_data[28] ) + USE SIGNAL ;
    - fwd_in_data[29] ( PIN fwd_in_data[29] ) + USE SIGNAL ;
    - fwd_in_data[2] ( PIN fwd_in_data[2] ) + USE SIGNAL ;
    - fwd_in_data[30] ( PIN fwd_in_data[30] ) + USE SIGNAL ;
    - fwd_in_data[31] ( PIN fwd_in_data[31] ) + USE SIGNAL ;
    - fwd_in_data[3] ( PIN fwd_in_data[3] ) + USE SIGNAL ;
    - fwd_in_data[4] ( PIN fwd_in_data[4] ) + USE SIGNAL ;
    - fwd_in_data[5] ( PIN fwd_in_data[5] ) + USE SIGNAL ;
    - fwd_in_data[6] ( PIN fwd_in_data[6] ) + USE SIGNAL ;
    - fwd_in_data[7] ( PIN fwd_in_data[7] ) + USE SIGNAL ;
    - fwd_in_data[8] ( PIN fwd_in_data[8] ) + USE SIGNAL ;
    - fwd_in_data[9] ( PIN fwd_in_data[9] ) + USE SIGNAL ;
    - fwd_in_tag[0] ( PIN fwd_in_tag[0] ) + USE SIGNAL ;
    - fwd_in_tag[1] ( PIN fwd_in_tag[1] ) + USE SIGNAL ;
    - fwd_in_tag[2] ( PIN fwd_in_tag[2] ) + USE SIGNAL ;
    - fwd_in_tag[3] ( PIN fwd_in_tag[3] ) + USE SIGNAL ;
    - fwd_in_tag[4] ( PIN fwd_in_tag[4] ) + USE SIGNAL ;
    - fwd_in_tag[5] ( PIN fwd_in_tag[5] ) + USE SIGNAL ;
    - fwd_in_tag[6] ( PIN fwd_in_tag[6] ) + USE SIGNAL ;
    - fwd_in_tag[7] ( PIN fwd_in_tag[7] ) + USE SIGNAL ;
    - fwd_in_tag[8] ( PIN fwd_in_tag[8] ) + USE SIGNAL ;
    - fwd_in_tag[9] ( PIN fwd_in_tag[9] ) + USE SIGNAL ;
    - fwd_in_valid ( PIN fwd_in_valid ) ( r0 D ) + USE SIGNAL ;
    - fwd_out_data[0] ( PIN fwd_out_data[0] ) + USE SIGNAL ;
    - fwd_out_data[10] ( PIN fwd_out_data[10] ) + USE SIGNAL ;
    - fwd_out_data[11] ( PIN fwd_out_data[11] ) + USE SIGNAL ;
    - fwd_out_data[12] ( PIN fwd_out_data[12] ) + USE SIGNAL ;
    - fwd_out_data[13] ( PIN fwd_out_data[13] ) + USE SIGNAL ;
    - fwd_out_data[14] ( PIN fwd_out_data[14] ) + USE SIGNAL ;
    - fwd_out_data[15] ( PIN fwd_out_data[15] ) + USE SIGNAL ;
    - fwd_out_data[16] ( PIN fwd_out_data[16] ) + USE SIGNAL ;
    - fwd_out_data[17] ( PIN fwd_out_data[17] ) + USE SIGNAL ;
    - fwd_out_data[18] ( PIN fwd_out_data[18] ) + USE SIGNAL ;
    - fwd_out_data[19] ( PIN fwd_out_data[19] ) + USE SIGNAL ;
    - fwd_out_data[1] ( PIN fwd_out_data[1] ) + USE SIGNAL ;
    - fwd_out_data[20] ( PIN fwd_out_data[20] ) + USE SIGNAL ;
    - fwd_out_data[21] ( PIN fwd_out_data[21] ) + USE SIGNAL ;
    - fwd_out_data[22] ( PIN fwd_out_data[22] ) + USE SIGNAL ;
    - fwd_out_data[23] ( PIN fwd_out_data[23] ) + USE SIGNAL ;
    - fwd_out_data[24] ( PIN fwd_out_data[24] ) + USE SIGNAL ;
    - fwd_out_data[25] ( PIN fwd_out_data[25] ) + USE SIGNAL ;
    - fwd_out_data[26] ( PIN fwd_out_data[26] ) + USE SIGNAL ;
    - fwd_out_data[27] ( PIN fwd_out_data[27] ) + USE SIGNAL ;
    - fwd_out_data[28] ( PIN fwd_out_data[28] ) + USE SIGNAL ;
    - fwd_out_data[29] ( PIN fwd_out_data[29] ) + USE SIGNAL ;
    - fwd_out_data[2] ( PIN fwd_out_data[2] ) + USE SIGNAL ;
    - fwd_out_data[30] ( PIN fwd_out_data[30] ) + USE SIGNAL ;
    - fwd_out_data[31] ( PIN fwd_out_data[31] ) + USE SIGNAL ;
    - fwd_out_data[3] ( PIN fwd_out_data[3] ) + USE SIGNAL ;
    - fwd_out_data[4] ( PIN fwd_out_data[4] ) + USE SIGNAL ;
    - fwd_out_data[5] ( PIN fwd_out_data[5] ) + USE SIGNAL ;
    - fwd_out_data[6] ( PIN fwd_out_data[6] ) + USE SIGNAL ;
    - fwd_out_data[7] ( PIN fwd_out_data[7] ) + USE SIGNAL ;
    - fwd_out_data[8] ( PIN fwd_out_data[8] ) + USE SIGNAL ;
    - fwd_out_data[9] ( PIN fwd_out_data[9] ) + USE SIGNAL ;
    - fwd_out_tag[0] ( PIN fwd_out_tag[0] ) + USE SIGNAL ;
    - fwd_out_tag[1] ( PIN fwd_out_tag[1] ) + USE SIGNAL ;
    - fwd_out_tag[2] ( PIN fwd_out_tag[2] ) + USE SIGNAL ;
    - fwd_out_tag[3] ( PIN fwd_out_tag[3] ) + USE SIGNAL ;
    - fwd_out_tag[4] ( PIN fwd_out_tag[4] ) + USE SIGNAL ;
    - fwd_out_tag[5] ( PIN fwd_out_tag[5] ) + USE SIGNAL ;
    - fwd_out_tag[6] ( PIN fwd_out_tag[6] ) + USE SIGNAL ;
    - fwd_out_tag[7] ( PIN fwd_out_tag[7] ) + USE SIGNAL ;
    - fwd_out_tag[8] ( PIN fwd_out_tag[8] ) + USE SIGNAL ;
    - fwd_out_tag[9] ( PIN fwd_out_tag[9] ) + USE SIGNAL ;
    - q0 ( PIN fwd_out_valid ) ( r1 SCD ) ( r0 Q ) + USE SIGNAL ;
    - q1 ( PIN scan_out[0] ) ( r1 Q ) + USE SIGNAL ;
    - res_data[0] ( PIN res_data[0] ) + USE SIGNAL ;
    - res_data[10] ( PIN res_data[10] ) + USE SIGNAL ;
    - res_data[11] ( PIN res_data[11] ) + USE SIGNAL ;
    - res_data[12] ( PIN res_data[12] ) + USE SIGNAL ;
    - res_data[13] ( PIN res_data[13] ) + USE SIGNAL ;
    - res_data[14] ( PIN res_data[14] ) + USE SIGNAL ;
    - res_data[15] ( PIN res_data[15] ) + USE SIGNAL ;
    - res_data[16] ( PIN res_data[16] ) + USE SIGNAL ;
    - res_data[17] ( PIN res_data[17] ) + USE SIGNAL ;
    - res_data[18] ( PIN res_data[18] ) + USE SIGNAL ;
    - res_data[19] ( PIN res_data[19] ) + USE SIGNAL ;
    - res_data[1] ( PIN res_data[1] ) + USE SIGNAL ;
    - res_data[20] ( PIN res_data[20] ) + USE SIGNAL ;
    - res_data[21] ( PIN res_data[21] ) + USE SIGNAL ;
    - res_data[22] ( PIN res_data[22] ) + USE SIGNAL ;
    - res_data[23] ( PIN res_data[23] ) + USE SIGNAL ;
    - res_data[24] ( PIN res_data[24] ) + USE SIGNAL ;
    - res_data[25] ( PIN res_data[25] ) + USE SIGNAL ;
    - res_data[26] ( PIN res_data[26] ) + USE SIGNAL ;
    - res_data[27] ( PIN res_data[27] ) + USE SIGNAL ;
    - res_data[28] ( PIN res_data[28] ) + USE SIGNAL ;
    - res_data[29] ( PIN res_data[29] ) + USE SIGNAL ;
    - res_data[2] ( PIN res_data[2] ) + USE SIGNAL ;
    - res_data[30] ( PIN res_data[30] ) + USE SIGNAL ;
    - res_data[31] ( PIN res_data[31] ) + USE SIGNAL ;
    - res_data[3] ( PIN res_data[3] ) + USE SIGNAL ;
    - res_data[4] ( PIN res_data[4] ) + USE SIGNAL ;
    - res_data[5] ( PIN res_data[5] ) + USE SIGNAL ;
    - res_data[6] ( PIN res_data[6] ) + USE SIGNAL ;
    - res_data[7] ( PIN res_data[7] ) + USE SIGNAL ;
    - res_data[8] ( PIN res_data[8] ) + USE SIGNAL ;
    - res_data[9] ( PIN res_data[9] ) + USE SIGNAL ;
    - res_tag[0] ( PIN res_tag[0] ) + USE SIGNAL ;
    - res_tag[1] ( PIN res_tag[1] ) + USE SIGNAL ;
    - res_tag[2] ( PIN res_tag[2] ) + USE SIGNAL ;
    - res_tag[3] ( PIN res_tag[3] ) + USE SIGNAL ;
    - res_tag[4] ( PIN res_tag[4] ) + USE SIGNAL ;
    - res_tag[5] ( PIN res_tag[5] ) + USE SIGNAL ;
    - res_tag[6] ( PIN res_tag[6] ) + USE SIGNAL ;
    - res_tag[7] ( PIN res_tag[7] ) + USE SIGNAL ;
    - res_tag[8] ( PIN res_tag[8] ) + USE SIGNAL ;
    - res_tag[9] ( PIN res_tag[9] ) + USE SIGNAL ;
    - res_valid ( PIN res_valid ) + USE SIGNAL ;
    - ret_in_data[0] ( PIN ret_in_data[0] ) + USE SIGNAL ;
    - ret_in_data[10] ( PIN ret_in_data[10] ) + USE SIGNAL ;
    - ret_in_data[11] ( PIN ret_in_data[11] ) + USE SIGNAL ;
    - ret_in_data[12] ( PIN ret_in_data[12] ) + USE SIGNAL ;
    - ret_in_data[13] ( PIN ret_in_data[13] ) + USE SIGNAL ;
    - ret_in_data[14] ( PIN ret_in_data[14] ) + USE SIGNAL ;
    - ret_in_data[15] ( PIN ret_in_data[15] ) + USE SIGNAL ;
    - ret_in_data[16] ( PIN ret_in_data[16] ) + USE SIGNAL ;
    - ret_in_data[17] ( PIN ret_in_data[17] ) + USE SIGNAL ;
    - ret_in_data[18] ( PIN ret_in_data[18] ) + USE SIGNAL ;
    - ret_in_data[19] ( PIN ret_in_data[19] ) + USE SIGNAL ;
    - ret_in_data[1] ( PIN ret_in_data[1] ) + USE SIGNAL ;
    - ret_in_data[20] ( PIN ret_in_data[20] ) + USE SIGNAL ;
    - ret_in_data[21] ( PIN ret_in_data[21] ) + USE SIGNAL ;
    - ret_in_data[22] ( PIN ret_in_data[22] ) + USE SIGNAL ;
    - ret_in_data[23] ( PIN ret_in_data[23] ) + USE SIGNAL ;
    - ret_in_data[24] ( PIN ret_in_data[24] ) + USE SIGNAL ;
    - ret_in_data[25] ( PIN ret_in_data[25] ) + USE SIGNAL ;
    - ret_in_data[26] ( PIN ret_in_data[26] ) + USE SIGNAL ;
    - ret_in_data[27] ( PIN ret_in_data[27] ) + USE SIGNAL ;
    - ret_in_data[28] ( PIN ret_in_data[28] ) + USE SIGNAL ;
    - ret_in_data[29] ( PIN ret_in_data[29] ) + USE SIGNAL ;
    - ret_in_data[2] ( PIN ret_in_data[2] ) + USE SIGNAL ;
    - ret_in_data[30] ( PIN ret_in_data[30] ) + USE SIGNAL ;
    - ret_in_data[31] ( PIN ret_in_data[31] ) + USE SIGNAL ;
    - ret_in_data[3] ( PIN ret_in_data[3] ) + USE SIGNAL ;
    - ret_in_data[4] ( PIN ret_in_data[4] ) + USE SIGNAL ;
    - ret_in_data[5] ( PIN ret_in_data[5] ) + USE SIGNAL ;
    - ret_in_data[6] ( PIN ret_in_data[6] ) + USE SIGNAL ;
    - ret_in_data[7] ( PIN ret_in_data[7] ) + USE SIGNAL ;
    - ret_in_data[8] ( PIN ret_in_data[8] ) + USE SIGNAL ;
    - ret_in_data[9] ( PIN ret_in_data[9] ) + USE SIGNAL ;
    - ret_in_tag[0] ( PIN ret_in_tag[0] ) + USE SIGNAL ;
    - ret_in_tag[1] ( PIN ret_in_tag[1] ) + USE SIGNAL ;
    - ret_in_tag[2] ( PIN ret_in_tag[2] ) + USE SIGNAL ;
    - ret_in_tag[3] ( PIN ret_in_tag[3] ) + USE SIGNAL ;
    - ret_in_tag[4] ( PIN ret_in_tag[4] ) + USE SIGNAL ;
    - ret_in_tag[5] ( PIN ret_in_tag[5] ) + USE SIGNAL ;
    - ret_in_tag[6] ( PIN ret_in_tag[6] ) + USE SIGNAL ;
    - ret_in_tag[7] ( PIN ret_in_tag[7] ) + USE SIGNAL ;
    - ret_in_tag[8] ( PIN ret_in_tag[8] ) + USE SIGNAL ;
    - ret_in_tag[9] ( PIN ret_in_tag[9] ) + USE SIGNAL ;
    - ret_in_valid ( PIN ret_in_valid ) ( r1 D ) + USE SIGNAL ;
    - ret_out_data[0] ( PIN ret_out_data[0] ) + USE SIGNAL ;
    - ret_out_data[10] ( PIN ret_out_data[10] ) + USE SIGNAL ;
    - ret_out_data[11] ( PIN ret_out_data[11] ) + USE SIGNAL ;
    - ret_out_data[12] ( PIN ret_out_data[12] ) + USE SIGNAL ;
    - ret_out_data[13] ( PIN ret_out_data[13] ) + USE SIGNAL ;
    - ret_out_data[14] ( PIN ret_out_data[14] ) + USE SIGNAL ;
    - ret_out_data[15] ( PIN ret_out_data[15] ) + USE SIGNAL ;
    - ret_out_data[16] ( PIN ret_out_data[16] ) + USE SIGNAL ;
    - ret_out_data[17] ( PIN ret_out_data[17] ) + USE SIGNAL ;
    - ret_out_data[18] ( PIN ret_out_data[18] ) + USE SIGNAL ;
    - ret_out_data[19] ( PIN ret_out_data[19] ) + USE SIGNAL ;
    - ret_out_data[1] ( PIN ret_out_data[1] ) + USE SIGNAL ;
    - ret_out_data[20] ( PIN ret_out_data[20] ) + USE SIGNAL ;
    - ret_out_data[21] ( PIN ret_out_data[21] ) + USE SIGNAL ;
    - ret_out_data[22] ( PIN ret_out_data[22] ) + USE SIGNAL ;
    - ret_out_data[23] ( PIN ret_out_data[23] ) + USE SIGNAL ;
    - ret_out_data[24] ( PIN ret_out_data[24] ) + USE SIGNAL ;
    - ret_out_data[25] ( PIN ret_out_data[25] ) + USE SIGNAL ;
    - ret_out_data[26] ( PIN ret_out_data[26] ) + USE SIGNAL ;
    - ret_out_data[27] ( PIN ret_out_data[27] ) + USE SIGNAL ;
    - ret_out_data[28] ( PIN ret_out_data[28] ) + USE SIGNAL ;
    - ret_out_data[29] ( PIN ret_out_data[29] ) + USE SIGNAL ;
    - ret_out_data[2] ( PIN ret_out_data[2] ) + USE SIGNAL ;
    - ret_out_data[30] ( PIN ret_out_data[30] ) + USE SIGNAL ;
    - ret_out_data[31] ( PIN ret_out_data[31] ) + USE SIGNAL ;
    - ret_out_data[3] ( PIN ret_out_data[3] ) + USE SIGNAL ;
    - ret_out_data[4] ( PIN ret_out_data[4] ) + USE SIGNAL ;
    - ret_out_data[5] ( PIN ret_out_data[5] ) + USE SIGNAL ;
    - ret_out_data[6] ( PIN ret_out_data[6] ) + USE SIGNAL ;
    - ret_out_data[7] ( PIN ret_out_data[7] ) + USE SIGNAL ;
    - ret_out_data[8] ( PIN ret_out_data[8] ) + USE SIGNAL ;
    - ret_out_data[9] ( PIN ret_out_data[9] ) + USE SIGNAL ;
    - ret_out_tag[0] ( PIN ret_out_tag[0] ) + USE SIGNAL ;
    - ret_out_tag[1] ( PIN ret_out_tag[1] ) + USE SIGNAL ;
    - ret_out_tag[2] ( PIN ret_out_tag[2] ) + USE SIGNAL ;
    - ret_out_tag[3] ( PIN ret_out_tag[3] ) + USE SIGNAL ;
    - ret_out_tag[4] ( PIN ret_out_tag[4] ) + USE SIGNAL ;
    - ret_out_tag[5] ( PIN ret_out_tag[5] ) + USE SIGNAL ;
    - ret_out_tag[6] ( PIN ret_out_tag[6] ) + USE SIGNAL ;
    - ret_out_tag[7] ( PIN ret_out_tag[7] ) + USE SIGNAL ;
    - ret_out_tag[8] ( PIN ret_out_tag[8] ) + USE SIGNAL ;
    - ret_out_tag[9] ( PIN ret_out_tag[9] ) + USE SIGNAL ;
    - ret_out_valid ( PIN ret_out_valid ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( r1 RESET_B ) ( r0 RESET_B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( r1 SCE ) ( r0 SCE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( r0 SCD ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) + USE SIGNAL ;
    - sts_busy ( PIN sts_busy ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) + USE SIGNAL ;
END NETS
END DESIGN

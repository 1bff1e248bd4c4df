# ============================================================================
# bad_scan_lockup.def
# Top chain changing clock without a lockup latch
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ece_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 494100 484380 ) ;
ROW ROW_0 core 1080 1080 N DO 9110 BY 1 STEP 54 0 ;
ROW ROW_1 core 1080 1350 FS DO 9110 BY 1 STEP 54 0 ;
COMPONENTS 21 ;
  - u_slice0 ece_slice + FIXED ( 97038 242190 ) N ;
  - u_slice1 ece_slice + FIXED ( 15012 40230 ) N ;
  - u_slice2 ece_slice + FIXED ( 177012 40230 ) N ;
  - u_slice3 ece_slice + FIXED ( 339012 40230 ) N ;
  - u_xor ece_xor + FIXED ( 15066 242190 ) N ;
  - chain0_reg0 SDFHx1 + PLACED ( 20000 1080 ) N ;
  - chain0_reg1 SDFHx1 + PLACED ( 22000 1080 ) N ;
  - chain0_reg2 SDFHx1 + PLACED ( 24000 1080 ) N ;
  - scan_out_gate_0 AND2x2 + PLACED ( 26000 1080 ) N ;
  - chain1_reg0 SDFHx1 + PLACED ( 50000 1080 ) N ;
  - chain1_reg1 SDFHx1 + PLACED ( 52000 1080 ) N ;
  - chain1_reg2 SDFHx1 + PLACED ( 54000 1080 ) N ;
  - scan_out_gate_1 AND2x2 + PLACED ( 56000 1080 ) N ;
  - chain2_reg0 SDFHx1 + PLACED ( 80000 1080 ) N ;
  - chain2_reg1 SDFHx1 + PLACED ( 82000 1080 ) N ;
  - chain2_reg2 SDFHx1 + PLACED ( 84000 1080 ) N ;
  - scan_out_gate_2 AND2x2 + PLACED ( 86000 1080 ) N ;
  - chain3_reg0 SDFHx1 + PLACED ( 110000 1080 ) N ;
  - chain3_reg1 SDFHx1 + PLACED ( 112000 1080 ) N ;
  - chain3_reg2 SDFHx1 + PLACED ( 114000 1080 ) N ;
  - scan_out_gate_3 AND2x2 + PLACED ( 116000 1080 ) N ;
END COMPONENTS
PINS 59 ;
  - ing_valid + NET ing_valid + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( 0 -16 ) ( 400 16 )
    + FIXED ( 0 300000 ) N ;
  - cpl_valid + NET cpl_valid + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M4 ( 0 -16 ) ( 400 16 )
    + FIXED ( 0 460000 ) N ;
  - ld_valid + NET ld_valid + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 -400 ) ( 12 0 )
    + FIXED ( 380000 242190 ) N ;
  - fl_valid + NET fl_valid + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M5 ( -12 -400 ) ( 12 0 )
    + FIXED ( 260000 242190 ) N ;
  - apb_sel + NET apb_sel + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 400 )
    + FIXED ( 30000 0 ) N ;
  - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 400 )
    + FIXED ( 35000 0 ) N ;
  - presetn + NET presetn + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 400 )
    + FIXED ( 40000 0 ) N ;
  - clk + NET clk + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 400 )
    + FIXED ( 45000 0 ) N ;
  - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 400 )
    + FIXED ( 50000 0 ) N ;
  - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 400 )
    + FIXED ( 55000 0 ) N ;
  - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 400 )
    + FIXED ( 60000 0 ) N ;
  - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 400 )
    + FIXED ( 80000 0 ) N ;
  - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 400 )
    + FIXED ( 85000 0 ) N ;
  - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 400 )
    + FIXED ( 90000 0 ) N ;
  - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 400 )
    + FIXED ( 95000 0 ) N ;
  - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 400 )
    + FIXED ( 100000 0 ) N ;
  - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 400 )
    + FIXED ( 105000 0 ) N ;
  - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 400 )
    + FIXED ( 110000 0 ) N ;
  - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 400 )
    + FIXED ( 115000 0 ) N ;
  - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 400 )
    + FIXED ( 120000 0 ) N ;
  - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 400 )
    + FIXED ( 125000 0 ) N ;
  - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 400 )
    + FIXED ( 130000 0 ) N ;
  - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 400 )
    + FIXED ( 135000 0 ) N ;
  - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 400 )
    + FIXED ( 140000 0 ) N ;
  - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 400 )
    + FIXED ( 145000 0 ) N ;
  - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 400 )
    + FIXED ( 150000 0 ) N ;
  - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 400 )
    + FIXED ( 155000 0 ) N ;
  - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 400 )
    + FIXED ( 160000 0 ) N ;
  - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 400 )
    + FIXED ( 165000 0 ) N ;
  - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 400 )
    + FIXED ( 170000 0 ) N ;
  - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 400 )
    + FIXED ( 175000 0 ) N ;
  - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 400 )
    + FIXED ( 180000 0 ) N ;
  - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 400 )
    + FIXED ( 185000 0 ) N ;
  - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 400 )
    + FIXED ( 190000 0 ) N ;
  - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 400 )
    + FIXED ( 195000 0 ) N ;
  - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 400 )
    + FIXED ( 200000 0 ) N ;
  - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 400 )
    + FIXED ( 205000 0 ) N ;
  - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 400 )
    + FIXED ( 210000 0 ) N ;
  - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 400 )
    + FIXED ( 215000 0 ) N ;
  - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 400 )
    + FIXED ( 220000 0 ) N ;
  - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 400 )
    + FIXED ( 225000 0 ) N ;
  - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 400 )
    + FIXED ( 230000 0 ) N ;
  - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 400 )
    + FIXED ( 235000 0 ) N ;
  - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 400 )
    + FIXED ( 240000 0 ) N ;
  - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 400 )
    + FIXED ( 245000 0 ) N ;
  - scan_in[17] + NET scan_in[17] + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 400 )
    + FIXED ( 250000 0 ) N ;
  - scan_out[17] + NET scan_out[17] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 400 )
    + FIXED ( 255000 0 ) N ;
  - scan_in[18] + NET scan_in[18] + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 400 )
    + FIXED ( 260000 0 ) N ;
  - scan_out[18] + NET scan_out[18] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 400 )
    + FIXED ( 265000 0 ) N ;
  - scan_in[19] + NET scan_in[19] + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 400 )
    + FIXED ( 270000 0 ) N ;
  - scan_out[19] + NET scan_out[19] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 400 )
    + FIXED ( 275000 0 ) N ;
  - scan_in[20] + NET scan_in[20] + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 400 )
    + FIXED ( 280000 0 ) N ;
  - scan_out[20] + NET scan_out[20] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 400 )
    + FIXED ( 285000 0 ) N ;
  - scan_in[21] + NET scan_in[21] + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 400 )
    + FIXED ( 290000 0 ) N ;
  - scan_out[21] + NET scan_out[21] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 400 )
    + FIXED ( 295000 0 ) N ;
  - scan_in[22] + NET scan_in[22] + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 400 )
    + FIXED ( 300000 0 ) N ;
  - scan_out[22] + NET scan_out[22] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 400 )
    + FIXED ( 305000 0 ) N ;
  - scan_in[23] + NET scan_in[23] + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 400 )
    + FIXED ( 310000 0 ) N ;
  - scan_out[23] + NET scan_out[23] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 400 )
    + FIXED ( 315000 0 ) N ;
END PINS
BLOCKAGES 8 ;
  - PLACEMENT RECT ( 247050 242190 ) ( 494100 484380 ) ;
  - LAYER M1 RECT ( 247050 242190 ) ( 494100 484380 ) ;
  - LAYER M2 RECT ( 247050 242190 ) ( 494100 484380 ) ;
  - LAYER M3 RECT ( 247050 242190 ) ( 494100 484380 ) ;
  - LAYER M4 RECT ( 247050 242190 ) ( 494100 484380 ) ;
  - LAYER M5 RECT ( 247050 242190 ) ( 494100 484380 ) ;
  - LAYER M6 RECT ( 247050 242190 ) ( 494100 484380 ) ;
  - LAYER M7 RECT ( 247050 242190 ) ( 494100 484380 ) ;
END BLOCKAGES
NETS 71 ;
  - scan_in[4] ( PIN scan_in[4] ) ( u_xor scan_in[0] ) ;
  - scan_out[4] ( PIN scan_out[4] ) ( u_xor scan_out[0] ) ;
  - scan_in[5] ( PIN scan_in[5] ) ( u_xor scan_in[1] ) ;
  - scan_out[5] ( PIN scan_out[5] ) ( u_xor scan_out[1] ) ;
  - scan_in[6] ( PIN scan_in[6] ) ( u_xor scan_in[2] ) ;
  - scan_out[6] ( PIN scan_out[6] ) ( u_xor scan_out[2] ) ;
  - scan_in[7] ( PIN scan_in[7] ) ( u_xor scan_in[3] ) ;
  - scan_out[7] ( PIN scan_out[7] ) ( u_xor scan_out[3] ) ;
  - scan_in[8] ( PIN scan_in[8] ) ( u_slice0 scan_in[0] ) ;
  - scan_out[8] ( PIN scan_out[8] ) ( u_slice0 scan_out[0] ) ;
  - scan_in[9] ( PIN scan_in[9] ) ( u_slice0 scan_in[1] ) ;
  - scan_out[9] ( PIN scan_out[9] ) ( u_slice0 scan_out[1] ) ;
  - scan_in[10] ( PIN scan_in[10] ) ( u_slice0 scan_in[2] ) ;
  - scan_out[10] ( PIN scan_out[10] ) ( u_slice0 scan_out[2] ) ;
  - scan_in[11] ( PIN scan_in[11] ) ( u_slice0 scan_in[3] ) ;
  - scan_out[11] ( PIN scan_out[11] ) ( u_slice0 scan_out[3] ) ;
  - scan_in[12] ( PIN scan_in[12] ) ( u_slice1 scan_in[0] ) ;
  - scan_out[12] ( PIN scan_out[12] ) ( u_slice1 scan_out[0] ) ;
  - scan_in[13] ( PIN scan_in[13] ) ( u_slice1 scan_in[1] ) ;
  - scan_out[13] ( PIN scan_out[13] ) ( u_slice1 scan_out[1] ) ;
  - scan_in[14] ( PIN scan_in[14] ) ( u_slice1 scan_in[2] ) ;
  - scan_out[14] ( PIN scan_out[14] ) ( u_slice1 scan_out[2] ) ;
  - scan_in[15] ( PIN scan_in[15] ) ( u_slice1 scan_in[3] ) ;
  - scan_out[15] ( PIN scan_out[15] ) ( u_slice1 scan_out[3] ) ;
  - scan_in[16] ( PIN scan_in[16] ) ( u_slice2 scan_in[0] ) ;
  - scan_out[16] ( PIN scan_out[16] ) ( u_slice2 scan_out[0] ) ;
  - scan_in[17] ( PIN scan_in[17] ) ( u_slice2 scan_in[1] ) ;
  - scan_out[17] ( PIN scan_out[17] ) ( u_slice2 scan_out[1] ) ;
  - scan_in[18] ( PIN scan_in[18] ) ( u_slice2 scan_in[2] ) ;
  - scan_out[18] ( PIN scan_out[18] ) ( u_slice2 scan_out[2] ) ;
  - scan_in[19] ( PIN scan_in[19] ) ( u_slice2 scan_in[3] ) ;
  - scan_out[19] ( PIN scan_out[19] ) ( u_slice2 scan_out[3] ) ;
  - scan_in[20] ( PIN scan_in[20] ) ( u_slice3 scan_in[0] ) ;
  - scan_out[20] ( PIN scan_out[20] ) ( u_slice3 scan_out[0] ) ;
  - scan_in[21] ( PIN scan_in[21] ) ( u_slice3 scan_in[1] ) ;
  - scan_out[21] ( PIN scan_out[21] ) ( u_slice3 scan_out[1] ) ;
  - scan_in[22] ( PIN scan_in[22] ) ( u_slice3 scan_in[2] ) ;
  - scan_out[22] ( PIN scan_out[22] ) ( u_slice3 scan_out[2] ) ;
  - scan_in[23] ( PIN scan_in[23] ) ( u_slice3 scan_in[3] ) ;
  - scan_out[23] ( PIN scan_out[23] ) ( u_slice3 scan_out[3] ) ;
  - scan_in[0] ( PIN scan_in[0] ) ( chain0_reg0 SI ) ;
  - chain0_n1 ( chain0_reg0 QN ) ( chain0_reg1 SI ) ;
  - chain0_n2 ( chain0_reg1 QN ) ( chain0_reg2 SI ) ;
  - chain0_end ( chain0_reg2 QN ) ( scan_out_gate_0 A ) ;
  - scan_out[0] ( scan_out_gate_0 Y ) ( PIN scan_out[0] ) ;
  - scan_in[1] ( PIN scan_in[1] ) ( chain1_reg0 SI ) ;
  - chain1_n1 ( chain1_reg0 QN ) ( chain1_reg1 SI ) ;
  - chain1_n2 ( chain1_reg1 QN ) ( chain1_reg2 SI ) ;
  - chain1_end ( chain1_reg2 QN ) ( scan_out_gate_1 A ) ;
  - scan_out[1] ( scan_out_gate_1 Y ) ( PIN scan_out[1] ) ;
  - scan_in[2] ( PIN scan_in[2] ) ( chain2_reg0 SI ) ;
  - chain2_n1 ( chain2_reg0 QN ) ( chain2_reg1 SI ) ;
  - chain2_n2 ( chain2_reg1 QN ) ( chain2_reg2 SI ) ;
  - chain2_end ( chain2_reg2 QN ) ( scan_out_gate_2 A ) ;
  - scan_out[2] ( scan_out_gate_2 Y ) ( PIN scan_out[2] ) ;
  - scan_in[3] ( PIN scan_in[3] ) ( chain3_reg0 SI ) ;
  - chain3_n1 ( chain3_reg0 QN ) ( chain3_reg1 SI ) ;
  - chain3_n2 ( chain3_reg1 QN ) ( chain3_reg2 SI ) ;
  - chain3_end ( chain3_reg2 QN ) ( scan_out_gate_3 A ) ;
  - scan_out[3] ( scan_out_gate_3 Y ) ( PIN scan_out[3] ) ;
  - ing_valid ( PIN ing_valid ) ;
  - cpl_valid ( PIN cpl_valid ) ;
  - ld_valid ( PIN ld_valid ) ;
  - fl_valid ( PIN fl_valid ) ;
  - apb_sel ( PIN apb_sel ) ;
  - presetn ( PIN presetn ) ;
  - rst_n ( PIN rst_n ) ;
  - test_mode ( PIN test_mode ) ;
  - clk ( PIN clk ) ( chain0_reg1 CLK ) ( chain0_reg2 CLK ) ( chain1_reg0 CLK ) ( chain1_reg1 CLK ) ( chain1_reg2 CLK ) ( chain2_reg0 CLK ) ( chain2_reg1 CLK ) ( chain2_reg2 CLK ) ( chain3_reg0 CLK ) ( chain3_reg1 CLK ) ( chain3_reg2 CLK ) ;
  - pclk ( PIN pclk ) ( chain0_reg0 CLK ) ;
  - scan_en ( PIN scan_en ) ( scan_out_gate_0 B ) ( scan_out_gate_1 B ) ( scan_out_gate_2 B ) ( scan_out_gate_3 B ) ;
END NETS
END DESIGN

# ==============================================================================
# floorplan_placed.def   Placed bbrx floorplan with 52 two-flop scan chains
# ==============================================================================
# Outline positions written by tests/refit_floorplan_fixture.py from the placed
# DEF of the freeze outline (run L29's netlist, placed by make ci-place at commit
# 3b10a36); the chains and nets are the fixture's own, with some chain
# registers moved west of the channel estimate buffers' halos.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bbrx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 267462 211680 ) ;
ROW ROW_1_1 asap7sc7p5t 2160 2430 FS DO 3961 BY 1 STEP 54 0 ;
ROW ROW_267_3 asap7sc7p5t 191214 74250 FS DO 1080 BY 1 STEP 54 0 ;
ROW ROW_763_3 asap7sc7p5t 253584 208170 FS DO 217 BY 1 STEP 54 0 ;
COMPONENTS 126 ;
    - u_combiner.u_channel_ram0.u_macro fakeram_256x64 + FIXED ( 218100 167520 ) N ;
    - u_combiner.u_channel_ram1.u_macro fakeram_256x64 + FIXED ( 234820 167520 ) FN ;
    - u_combiner.u_channel_ram2.u_macro fakeram_256x64 + FIXED ( 218100 2160 ) N ;
    - u_combiner.u_channel_ram3.u_macro fakeram_256x64 + FIXED ( 234820 2160 ) FN ;
    - u_combiner.u_spectrum_ram0.u_macro fakeram7_128x64 + FIXED ( 172459 133920 ) FN ;
    - u_combiner.u_spectrum_ram1.u_macro fakeram7_128x64 + FIXED ( 172459 108000 ) FN ;
    - u_combiner.u_spectrum_ram2.u_macro fakeram7_128x64 + FIXED ( 172459 82080 ) FN ;
    - u_combiner.u_spectrum_ram3.u_macro fakeram7_128x64 + FIXED ( 172459 56160 ) FN ;
    - u_deinterleaver.u_block_ram0.u_macro fakeregfile_128x64 + FIXED ( 251540 108000 ) FN ;
    - u_deinterleaver.u_block_ram1.u_macro fakeregfile_128x64 + FIXED ( 251540 70080 ) FN ;
    - u_fft.u_stage_ram0.u_macro fakeram7_64x28 + FIXED ( 140545 108000 ) N ;
    - u_fft.u_stage_ram1.u_macro fakeram7_64x28 + FIXED ( 140545 97680 ) N ;
    - u_fft.u_stage_ram2.u_macro fakeram7_64x28 + FIXED ( 155175 108000 ) FN ;
    - u_fft.u_stage_ram3.u_macro fakeram7_64x28 + FIXED ( 155175 97680 ) FN ;
    - u_raw_ram0.u_macro fakeram7_128x64 + FIXED ( 7460 133920 ) FN ;
    - u_raw_ram1.u_macro fakeram7_128x64 + FIXED ( 7460 108000 ) FN ;
    - u_raw_ram2.u_macro fakeram7_128x64 + FIXED ( 7460 82080 ) FN ;
    - u_raw_ram3.u_macro fakeram7_128x64 + FIXED ( 7460 56160 ) FN ;
    - PHY_EDGE_ROW_0_1_Left_930 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 2160 2160 ) N ;
    - PHY_EDGE_ROW_0_1_Right_1093 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 215946 2160 ) FN ;
    - PHY_EDGE_ROW_0_3_Left_1094 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 253584 2160 ) N ;
    - PHY_EDGE_ROW_0_3_Right_1315 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 265194 2160 ) FN ;
    - chain0_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 10000 20000 ) N ;
    - chain0_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 10000 195600 ) N ;
    - chain1_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 14806 20000 ) N ;
    - chain1_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 14806 195600 ) N ;
    - chain2_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 19558 20000 ) N ;
    - chain2_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 19558 195600 ) N ;
    - chain3_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 24364 20000 ) N ;
    - chain3_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 24364 195600 ) N ;
    - chain4_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 29116 20000 ) N ;
    - chain4_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 29116 195600 ) N ;
    - chain5_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 33922 20000 ) N ;
    - chain5_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 33922 195600 ) N ;
    - chain6_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 38728 20000 ) N ;
    - chain6_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 38728 195600 ) N ;
    - chain7_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 43480 20000 ) N ;
    - chain7_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 43480 195600 ) N ;
    - chain8_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 48286 20000 ) N ;
    - chain8_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 48286 195600 ) N ;
    - chain9_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 53092 20000 ) N ;
    - chain9_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 53092 195600 ) N ;
    - chain10_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 57844 20000 ) N ;
    - chain10_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 57844 195600 ) N ;
    - chain11_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 62650 20000 ) N ;
    - chain11_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 62650 195600 ) N ;
    - chain12_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 67402 20000 ) N ;
    - chain12_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 67402 195600 ) N ;
    - chain13_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 72208 20000 ) N ;
    - chain13_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 72208 195600 ) N ;
    - chain14_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 77014 20000 ) N ;
    - chain14_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 77014 195600 ) N ;
    - chain15_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 81766 20000 ) N ;
    - chain15_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 81766 195600 ) N ;
    - chain16_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 86572 20000 ) N ;
    - chain16_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 86572 195600 ) N ;
    - chain17_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 91378 20000 ) N ;
    - chain17_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 91378 195600 ) N ;
    - chain18_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 96130 20000 ) N ;
    - chain18_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 96130 195600 ) N ;
    - chain19_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 100936 20000 ) N ;
    - chain19_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 100936 195600 ) N ;
    - chain20_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 105688 20000 ) N ;
    - chain20_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 105688 195600 ) N ;
    - chain21_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 110494 20000 ) N ;
    - chain21_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 110494 195600 ) N ;
    - chain22_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 115300 20000 ) N ;
    - chain22_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 115300 195600 ) N ;
    - chain23_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 120052 20000 ) N ;
    - chain23_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 120052 195600 ) N ;
    - chain24_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 124858 20000 ) N ;
    - chain24_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 124858 195600 ) N ;
    - chain25_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 129610 20000 ) N ;
    - chain25_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 129610 195600 ) N ;
    - chain26_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 134416 20000 ) N ;
    - chain26_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 134416 195600 ) N ;
    - chain27_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 139222 20000 ) N ;
    - chain27_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 139222 195600 ) N ;
    - chain28_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 143974 20000 ) N ;
    - chain28_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 143974 195600 ) N ;
    - chain29_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 148780 20000 ) N ;
    - chain29_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 148780 195600 ) N ;
    - chain30_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 153586 20000 ) N ;
    - chain30_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 153586 195600 ) N ;
    - chain31_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 158338 20000 ) N ;
    - chain31_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 158338 195600 ) N ;
    - chain32_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 163144 20000 ) N ;
    - chain32_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 163144 195600 ) N ;
    - chain33_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 167896 20000 ) N ;
    - chain33_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 167896 195600 ) N ;
    - chain34_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 172702 20000 ) N ;
    - chain34_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 172702 195600 ) N ;
    - chain35_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 177508 20000 ) N ;
    - chain35_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 177508 195600 ) N ;
    - chain36_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 182260 20000 ) N ;
    - chain36_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 182260 195600 ) N ;
    - chain37_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 187066 20000 ) N ;
    - chain37_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 187066 195600 ) N ;
    - chain38_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 191872 20000 ) N ;
    - chain38_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 191872 195600 ) N ;
    - chain39_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 196624 20000 ) N ;
    - chain39_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 196624 195600 ) N ;
    - chain40_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 201430 20000 ) N ;
    - chain40_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 201430 195600 ) N ;
    - chain41_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 206182 50000 ) N ;
    - chain41_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 206182 150600 ) N ;
    - chain42_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 210988 50000 ) N ;
    - chain42_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 210988 150600 ) N ;
    - chain43_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 215794 50000 ) N ;
    - chain43_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 215794 150600 ) N ;
    - chain44_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 220546 50000 ) N ;
    - chain44_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 220546 150600 ) N ;
    - chain45_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 225352 50000 ) N ;
    - chain45_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 225352 150600 ) N ;
    - chain46_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 230104 50000 ) N ;
    - chain46_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 230104 150600 ) N ;
    - chain47_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 234910 50000 ) N ;
    - chain47_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 234910 150600 ) N ;
    - chain48_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 239716 50000 ) N ;
    - chain48_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 239716 150600 ) N ;
    - chain49_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 203596 20000 ) N ;
    - chain49_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 203596 195600 ) N ;
    - chain50_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 203596 20000 ) N ;
    - chain50_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 203596 195600 ) N ;
    - chain51_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 203596 20000 ) N ;
    - chain51_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 203596 195600 ) N ;
END COMPONENTS
PINS 122 ;
    - afe_gain[0] + NET afe_gain[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 5292 ) N ;
    - afe_sample[0] + NET afe_sample[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 207696 ) N ;
    - afe_sample[511] + NET afe_sample[511] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 24012 ) N ;
    - apb_prdata[0] + NET apb_prdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 137724 211638 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 103056 211645 ) N ;
    - clk_1056 + NET clk_1056 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 131728 211645 ) N ;
    - clk_528 + NET clk_528 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 132752 211645 ) N ;
    - clk_66 + NET clk_66 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 134736 211645 ) N ;
    - clk_apb + NET clk_apb + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 135760 211645 ) N ;
    - clk_scan + NET clk_scan + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 133712 211645 ) N ;
    - dec_data[0] + NET dec_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 267420 87852 ) N ;
    - dec_ready + NET dec_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 267420 105036 ) N ;
    - rst_afe_n + NET rst_afe_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 128748 211638 ) N ;
    - rst_apb_n + NET rst_apb_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 129424 211645 ) N ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 130044 211638 ) N ;
    - rst_dec_n + NET rst_dec_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 130704 211645 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 132732 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 9420 42 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 57900 42 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 62796 42 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 67644 42 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 72492 42 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 77340 42 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 82188 42 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 87036 42 ) N ;
    - scan_in[17] + NET scan_in[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 91884 42 ) N ;
    - scan_in[18] + NET scan_in[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 96732 42 ) N ;
    - scan_in[19] + NET scan_in[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 101580 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 14268 42 ) N ;
    - scan_in[20] + NET scan_in[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 106428 42 ) N ;
    - scan_in[21] + NET scan_in[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 111276 42 ) N ;
    - scan_in[22] + NET scan_in[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 116172 42 ) N ;
    - scan_in[23] + NET scan_in[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 121020 42 ) N ;
    - scan_in[24] + NET scan_in[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 125868 42 ) N ;
    - scan_in[25] + NET scan_in[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 130716 42 ) N ;
    - scan_in[26] + NET scan_in[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 135564 42 ) N ;
    - scan_in[27] + NET scan_in[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 140412 42 ) N ;
    - scan_in[28] + NET scan_in[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 145260 42 ) N ;
    - scan_in[29] + NET scan_in[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 150108 42 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 19116 42 ) N ;
    - scan_in[30] + NET scan_in[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 154956 42 ) N ;
    - scan_in[31] + NET scan_in[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 159804 42 ) N ;
    - scan_in[32] + NET scan_in[32] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 164652 42 ) N ;
    - scan_in[33] + NET scan_in[33] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 169500 42 ) N ;
    - scan_in[34] + NET scan_in[34] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 174396 42 ) N ;
    - scan_in[35] + NET scan_in[35] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 179244 42 ) N ;
    - scan_in[36] + NET scan_in[36] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 184092 42 ) N ;
    - scan_in[37] + NET scan_in[37] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 188940 42 ) N ;
    - scan_in[38] + NET scan_in[38] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 193788 42 ) N ;
    - scan_in[39] + NET scan_in[39] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 198636 42 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 23964 42 ) N ;
    - scan_in[40] + NET scan_in[40] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 203484 42 ) N ;
    - scan_in[41] + NET scan_in[41] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 208332 42 ) N ;
    - scan_in[42] + NET scan_in[42] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 213180 42 ) N ;
    - scan_in[43] + NET scan_in[43] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 218028 42 ) N ;
    - scan_in[44] + NET scan_in[44] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 222876 42 ) N ;
    - scan_in[45] + NET scan_in[45] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 227772 42 ) N ;
    - scan_in[46] + NET scan_in[46] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 232620 42 ) N ;
    - scan_in[47] + NET scan_in[47] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 237468 42 ) N ;
    - scan_in[48] + NET scan_in[48] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 242316 42 ) N ;
    - scan_in[49] + NET scan_in[49] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 247164 42 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 28812 42 ) N ;
    - scan_in[50] + NET scan_in[50] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 252012 42 ) N ;
    - scan_in[51] + NET scan_in[51] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 256860 42 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 33660 42 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 38508 42 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 43356 42 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 48204 42 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 53052 42 ) N ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 134736 35 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 10576 35 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 59152 35 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 63952 35 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 68816 35 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 73680 35 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 78544 35 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 83408 35 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 88208 35 ) N ;
    - scan_out[17] + NET scan_out[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 93072 35 ) N ;
    - scan_out[18] + NET scan_out[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 97936 35 ) N ;
    - scan_out[19] + NET scan_out[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 102800 35 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 15440 35 ) N ;
    - scan_out[20] + NET scan_out[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 107664 35 ) N ;
    - scan_out[21] + NET scan_out[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 112528 35 ) N ;
    - scan_out[22] + NET scan_out[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 117328 35 ) N ;
    - scan_out[23] + NET scan_out[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 122192 35 ) N ;
    - scan_out[24] + NET scan_out[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 127056 35 ) N ;
    - scan_out[25] + NET scan_out[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 131920 35 ) N ;
    - scan_out[26] + NET scan_out[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 136784 35 ) N ;
    - scan_out[27] + NET scan_out[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 141584 35 ) N ;
    - scan_out[28] + NET scan_out[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 146448 35 ) N ;
    - scan_out[29] + NET scan_out[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 151312 35 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 20304 35 ) N ;
    - scan_out[30] + NET scan_out[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 156176 35 ) N ;
    - scan_out[31] + NET scan_out[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 161040 35 ) N ;
    - scan_out[32] + NET scan_out[32] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 165840 35 ) N ;
    - scan_out[33] + NET scan_out[33] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 170704 35 ) N ;
    - scan_out[34] + NET scan_out[34] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 175568 35 ) N ;
    - scan_out[35] + NET scan_out[35] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 180432 35 ) N ;
    - scan_out[36] + NET scan_out[36] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 185296 35 ) N ;
    - scan_out[37] + NET scan_out[37] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 190160 35 ) N ;
    - scan_out[38] + NET scan_out[38] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 194960 35 ) N ;
    - scan_out[39] + NET scan_out[39] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 199824 35 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 25168 35 ) N ;
    - scan_out[40] + NET scan_out[40] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 204688 35 ) N ;
    - scan_out[41] + NET scan_out[41] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 209552 35 ) N ;
    - scan_out[42] + NET scan_out[42] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 214416 35 ) N ;
    - scan_out[43] + NET scan_out[43] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 219216 35 ) N ;
    - scan_out[44] + NET scan_out[44] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 224080 35 ) N ;
    - scan_out[45] + NET scan_out[45] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 228944 35 ) N ;
    - scan_out[46] + NET scan_out[46] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 233808 35 ) N ;
    - scan_out[47] + NET scan_out[47] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 238672 35 ) N ;
    - scan_out[48] + NET scan_out[48] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 243536 35 ) N ;
    - scan_out[49] + NET scan_out[49] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 248336 35 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 30032 35 ) N ;
    - scan_out[50] + NET scan_out[50] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 253200 35 ) N ;
    - scan_out[51] + NET scan_out[51] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 258064 35 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 34832 35 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 39696 35 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 44560 35 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 49424 35 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 54288 35 ) N ;
END PINS
BLOCKAGES 10 ;
    - PLACEMENT RECT ( 7460 77760 ) ( 24180 82080 ) ;
    - PLACEMENT RECT ( 7460 103680 ) ( 24180 108000 ) ;
    - PLACEMENT RECT ( 7460 129600 ) ( 24180 133920 ) ;
    - PLACEMENT RECT ( 140545 97680 ) ( 169805 114000 ) ;
    - PLACEMENT RECT ( 140545 103680 ) ( 155175 108000 ) ;
    - PLACEMENT RECT ( 155175 103680 ) ( 169805 108000 ) ;
    - PLACEMENT RECT ( 172459 77760 ) ( 189179 82080 ) ;
    - PLACEMENT RECT ( 172459 103680 ) ( 189179 108000 ) ;
    - PLACEMENT RECT ( 172459 129600 ) ( 189179 133920 ) ;
    - PLACEMENT RECT ( 251540 103680 ) ( 259900 108000 ) ;
END BLOCKAGES
NETS 156 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_stage0_q SI ) + USE SIGNAL ;
    - chain0_link ( chain0_stage0_q QN ) ( chain0_stage1_q SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain0_stage1_q QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_stage0_q SI ) + USE SIGNAL ;
    - chain1_link ( chain1_stage0_q QN ) ( chain1_stage1_q SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( chain1_stage1_q QN ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain2_stage0_q SI ) + USE SIGNAL ;
    - chain2_link ( chain2_stage0_q QN ) ( chain2_stage1_q SI ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( chain2_stage1_q QN ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain3_stage0_q SI ) + USE SIGNAL ;
    - chain3_link ( chain3_stage0_q QN ) ( chain3_stage1_q SI ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( chain3_stage1_q QN ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( chain4_stage0_q SI ) + USE SIGNAL ;
    - chain4_link ( chain4_stage0_q QN ) ( chain4_stage1_q SI ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( chain4_stage1_q QN ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( chain5_stage0_q SI ) + USE SIGNAL ;
    - chain5_link ( chain5_stage0_q QN ) ( chain5_stage1_q SI ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( chain5_stage1_q QN ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( chain6_stage0_q SI ) + USE SIGNAL ;
    - chain6_link ( chain6_stage0_q QN ) ( chain6_stage1_q SI ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( chain6_stage1_q QN ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( chain7_stage0_q SI ) + USE SIGNAL ;
    - chain7_link ( chain7_stage0_q QN ) ( chain7_stage1_q SI ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( chain7_stage1_q QN ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( chain8_stage0_q SI ) + USE SIGNAL ;
    - chain8_link ( chain8_stage0_q QN ) ( chain8_stage1_q SI ) + USE SIGNAL ;
    - scan_out[8] ( PIN scan_out[8] ) ( chain8_stage1_q QN ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( chain9_stage0_q SI ) + USE SIGNAL ;
    - chain9_link ( chain9_stage0_q QN ) ( chain9_stage1_q SI ) + USE SIGNAL ;
    - scan_out[9] ( PIN scan_out[9] ) ( chain9_stage1_q QN ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( chain10_stage0_q SI ) + USE SIGNAL ;
    - chain10_link ( chain10_stage0_q QN ) ( chain10_stage1_q SI ) + USE SIGNAL ;
    - scan_out[10] ( PIN scan_out[10] ) ( chain10_stage1_q QN ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( chain11_stage0_q SI ) + USE SIGNAL ;
    - chain11_link ( chain11_stage0_q QN ) ( chain11_stage1_q SI ) + USE SIGNAL ;
    - scan_out[11] ( PIN scan_out[11] ) ( chain11_stage1_q QN ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( chain12_stage0_q SI ) + USE SIGNAL ;
    - chain12_link ( chain12_stage0_q QN ) ( chain12_stage1_q SI ) + USE SIGNAL ;
    - scan_out[12] ( PIN scan_out[12] ) ( chain12_stage1_q QN ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( chain13_stage0_q SI ) + USE SIGNAL ;
    - chain13_link ( chain13_stage0_q QN ) ( chain13_stage1_q SI ) + USE SIGNAL ;
    - scan_out[13] ( PIN scan_out[13] ) ( chain13_stage1_q QN ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( chain14_stage0_q SI ) + USE SIGNAL ;
    - chain14_link ( chain14_stage0_q QN ) ( chain14_stage1_q SI ) + USE SIGNAL ;
    - scan_out[14] ( PIN scan_out[14] ) ( chain14_stage1_q QN ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( chain15_stage0_q SI ) + USE SIGNAL ;
    - chain15_link ( chain15_stage0_q QN ) ( chain15_stage1_q SI ) + USE SIGNAL ;
    - scan_out[15] ( PIN scan_out[15] ) ( chain15_stage1_q QN ) + USE SIGNAL ;
    - scan_in[16] ( PIN scan_in[16] ) ( chain16_stage0_q SI ) + USE SIGNAL ;
    - chain16_link ( chain16_stage0_q QN ) ( chain16_stage1_q SI ) + USE SIGNAL ;
    - scan_out[16] ( PIN scan_out[16] ) ( chain16_stage1_q QN ) + USE SIGNAL ;
    - scan_in[17] ( PIN scan_in[17] ) ( chain17_stage0_q SI ) + USE SIGNAL ;
    - chain17_link ( chain17_stage0_q QN ) ( chain17_stage1_q SI ) + USE SIGNAL ;
    - scan_out[17] ( PIN scan_out[17] ) ( chain17_stage1_q QN ) + USE SIGNAL ;
    - scan_in[18] ( PIN scan_in[18] ) ( chain18_stage0_q SI ) + USE SIGNAL ;
    - chain18_link ( chain18_stage0_q QN ) ( chain18_stage1_q SI ) + USE SIGNAL ;
    - scan_out[18] ( PIN scan_out[18] ) ( chain18_stage1_q QN ) + USE SIGNAL ;
    - scan_in[19] ( PIN scan_in[19] ) ( chain19_stage0_q SI ) + USE SIGNAL ;
    - chain19_link ( chain19_stage0_q QN ) ( chain19_stage1_q SI ) + USE SIGNAL ;
    - scan_out[19] ( PIN scan_out[19] ) ( chain19_stage1_q QN ) + USE SIGNAL ;
    - scan_in[20] ( PIN scan_in[20] ) ( chain20_stage0_q SI ) + USE SIGNAL ;
    - chain20_link ( chain20_stage0_q QN ) ( chain20_stage1_q SI ) + USE SIGNAL ;
    - scan_out[20] ( PIN scan_out[20] ) ( chain20_stage1_q QN ) + USE SIGNAL ;
    - scan_in[21] ( PIN scan_in[21] ) ( chain21_stage0_q SI ) + USE SIGNAL ;
    - chain21_link ( chain21_stage0_q QN ) ( chain21_stage1_q SI ) + USE SIGNAL ;
    - scan_out[21] ( PIN scan_out[21] ) ( chain21_stage1_q QN ) + USE SIGNAL ;
    - scan_in[22] ( PIN scan_in[22] ) ( chain22_stage0_q SI ) + USE SIGNAL ;
    - chain22_link ( chain22_stage0_q QN ) ( chain22_stage1_q SI ) + USE SIGNAL ;
    - scan_out[22] ( PIN scan_out[22] ) ( chain22_stage1_q QN ) + USE SIGNAL ;
    - scan_in[23] ( PIN scan_in[23] ) ( chain23_stage0_q SI ) + USE SIGNAL ;
    - chain23_link ( chain23_stage0_q QN ) ( chain23_stage1_q SI ) + USE SIGNAL ;
    - scan_out[23] ( PIN scan_out[23] ) ( chain23_stage1_q QN ) + USE SIGNAL ;
    - scan_in[24] ( PIN scan_in[24] ) ( chain24_stage0_q SI ) + USE SIGNAL ;
    - chain24_link ( chain24_stage0_q QN ) ( chain24_stage1_q SI ) + USE SIGNAL ;
    - scan_out[24] ( PIN scan_out[24] ) ( chain24_stage1_q QN ) + USE SIGNAL ;
    - scan_in[25] ( PIN scan_in[25] ) ( chain25_stage0_q SI ) + USE SIGNAL ;
    - chain25_link ( chain25_stage0_q QN ) ( chain25_stage1_q SI ) + USE SIGNAL ;
    - scan_out[25] ( PIN scan_out[25] ) ( chain25_stage1_q QN ) + USE SIGNAL ;
    - scan_in[26] ( PIN scan_in[26] ) ( chain26_stage0_q SI ) + USE SIGNAL ;
    - chain26_link ( chain26_stage0_q QN ) ( chain26_stage1_q SI ) + USE SIGNAL ;
    - scan_out[26] ( PIN scan_out[26] ) ( chain26_stage1_q QN ) + USE SIGNAL ;
    - scan_in[27] ( PIN scan_in[27] ) ( chain27_stage0_q SI ) + USE SIGNAL ;
    - chain27_link ( chain27_stage0_q QN ) ( chain27_stage1_q SI ) + USE SIGNAL ;
    - scan_out[27] ( PIN scan_out[27] ) ( chain27_stage1_q QN ) + USE SIGNAL ;
    - scan_in[28] ( PIN scan_in[28] ) ( chain28_stage0_q SI ) + USE SIGNAL ;
    - chain28_link ( chain28_stage0_q QN ) ( chain28_stage1_q SI ) + USE SIGNAL ;
    - scan_out[28] ( PIN scan_out[28] ) ( chain28_stage1_q QN ) + USE SIGNAL ;
    - scan_in[29] ( PIN scan_in[29] ) ( chain29_stage0_q SI ) + USE SIGNAL ;
    - chain29_link ( chain29_stage0_q QN ) ( chain29_stage1_q SI ) + USE SIGNAL ;
    - scan_out[29] ( PIN scan_out[29] ) ( chain29_stage1_q QN ) + USE SIGNAL ;
    - scan_in[30] ( PIN scan_in[30] ) ( chain30_stage0_q SI ) + USE SIGNAL ;
    - chain30_link ( chain30_stage0_q QN ) ( chain30_stage1_q SI ) + USE SIGNAL ;
    - scan_out[30] ( PIN scan_out[30] ) ( chain30_stage1_q QN ) + USE SIGNAL ;
    - scan_in[31] ( PIN scan_in[31] ) ( chain31_stage0_q SI ) + USE SIGNAL ;
    - chain31_link ( chain31_stage0_q QN ) ( chain31_stage1_q SI ) + USE SIGNAL ;
    - scan_out[31] ( PIN scan_out[31] ) ( chain31_stage1_q QN ) + USE SIGNAL ;
    - scan_in[32] ( PIN scan_in[32] ) ( chain32_stage0_q SI ) + USE SIGNAL ;
    - chain32_link ( chain32_stage0_q QN ) ( chain32_stage1_q SI ) + USE SIGNAL ;
    - scan_out[32] ( PIN scan_out[32] ) ( chain32_stage1_q QN ) + USE SIGNAL ;
    - scan_in[33] ( PIN scan_in[33] ) ( chain33_stage0_q SI ) + USE SIGNAL ;
    - chain33_link ( chain33_stage0_q QN ) ( chain33_stage1_q SI ) + USE SIGNAL ;
    - scan_out[33] ( PIN scan_out[33] ) ( chain33_stage1_q QN ) + USE SIGNAL ;
    - scan_in[34] ( PIN scan_in[34] ) ( chain34_stage0_q SI ) + USE SIGNAL ;
    - chain34_link ( chain34_stage0_q QN ) ( chain34_stage1_q SI ) + USE SIGNAL ;
    - scan_out[34] ( PIN scan_out[34] ) ( chain34_stage1_q QN ) + USE SIGNAL ;
    - scan_in[35] ( PIN scan_in[35] ) ( chain35_stage0_q SI ) + USE SIGNAL ;
    - chain35_link ( chain35_stage0_q QN ) ( chain35_stage1_q SI ) + USE SIGNAL ;
    - scan_out[35] ( PIN scan_out[35] ) ( chain35_stage1_q QN ) + USE SIGNAL ;
    - scan_in[36] ( PIN scan_in[36] ) ( chain36_stage0_q SI ) + USE SIGNAL ;
    - chain36_link ( chain36_stage0_q QN ) ( chain36_stage1_q SI ) + USE SIGNAL ;
    - scan_out[36] ( PIN scan_out[36] ) ( chain36_stage1_q QN ) + USE SIGNAL ;
    - scan_in[37] ( PIN scan_in[37] ) ( chain37_stage0_q SI ) + USE SIGNAL ;
    - chain37_link ( chain37_stage0_q QN ) ( chain37_stage1_q SI ) + USE SIGNAL ;
    - scan_out[37] ( PIN scan_out[37] ) ( chain37_stage1_q QN ) + USE SIGNAL ;
    - scan_in[38] ( PIN scan_in[38] ) ( chain38_stage0_q SI ) + USE SIGNAL ;
    - chain38_link ( chain38_stage0_q QN ) ( chain38_stage1_q SI ) + USE SIGNAL ;
    - scan_out[38] ( PIN scan_out[38] ) ( chain38_stage1_q QN ) + USE SIGNAL ;
    - scan_in[39] ( PIN scan_in[39] ) ( chain39_stage0_q SI ) + USE SIGNAL ;
    - chain39_link ( chain39_stage0_q QN ) ( chain39_stage1_q SI ) + USE SIGNAL ;
    - scan_out[39] ( PIN scan_out[39] ) ( chain39_stage1_q QN ) + USE SIGNAL ;
    - scan_in[40] ( PIN scan_in[40] ) ( chain40_stage0_q SI ) + USE SIGNAL ;
    - chain40_link ( chain40_stage0_q QN ) ( chain40_stage1_q SI ) + USE SIGNAL ;
    - scan_out[40] ( PIN scan_out[40] ) ( chain40_stage1_q QN ) + USE SIGNAL ;
    - scan_in[41] ( PIN scan_in[41] ) ( chain41_stage0_q SI ) + USE SIGNAL ;
    - chain41_link ( chain41_stage0_q QN ) ( chain41_stage1_q SI ) + USE SIGNAL ;
    - scan_out[41] ( PIN scan_out[41] ) ( chain41_stage1_q QN ) + USE SIGNAL ;
    - scan_in[42] ( PIN scan_in[42] ) ( chain42_stage0_q SI ) + USE SIGNAL ;
    - chain42_link ( chain42_stage0_q QN ) ( chain42_stage1_q SI ) + USE SIGNAL ;
    - scan_out[42] ( PIN scan_out[42] ) ( chain42_stage1_q QN ) + USE SIGNAL ;
    - scan_in[43] ( PIN scan_in[43] ) ( chain43_stage0_q SI ) + USE SIGNAL ;
    - chain43_link ( chain43_stage0_q QN ) ( chain43_stage1_q SI ) + USE SIGNAL ;
    - scan_out[43] ( PIN scan_out[43] ) ( chain43_stage1_q QN ) + USE SIGNAL ;
    - scan_in[44] ( PIN scan_in[44] ) ( chain44_stage0_q SI ) + USE SIGNAL ;
    - chain44_link ( chain44_stage0_q QN ) ( chain44_stage1_q SI ) + USE SIGNAL ;
    - scan_out[44] ( PIN scan_out[44] ) ( chain44_stage1_q QN ) + USE SIGNAL ;
    - scan_in[45] ( PIN scan_in[45] ) ( chain45_stage0_q SI ) + USE SIGNAL ;
    - chain45_link ( chain45_stage0_q QN ) ( chain45_stage1_q SI ) + USE SIGNAL ;
    - scan_out[45] ( PIN scan_out[45] ) ( chain45_stage1_q QN ) + USE SIGNAL ;
    - scan_in[46] ( PIN scan_in[46] ) ( chain46_stage0_q SI ) + USE SIGNAL ;
    - chain46_link ( chain46_stage0_q QN ) ( chain46_stage1_q SI ) + USE SIGNAL ;
    - scan_out[46] ( PIN scan_out[46] ) ( chain46_stage1_q QN ) + USE SIGNAL ;
    - scan_in[47] ( PIN scan_in[47] ) ( chain47_stage0_q SI ) + USE SIGNAL ;
    - chain47_link ( chain47_stage0_q QN ) ( chain47_stage1_q SI ) + USE SIGNAL ;
    - scan_out[47] ( PIN scan_out[47] ) ( chain47_stage1_q QN ) + USE SIGNAL ;
    - scan_in[48] ( PIN scan_in[48] ) ( chain48_stage0_q SI ) + USE SIGNAL ;
    - chain48_link ( chain48_stage0_q QN ) ( chain48_stage1_q SI ) + USE SIGNAL ;
    - scan_out[48] ( PIN scan_out[48] ) ( chain48_stage1_q QN ) + USE SIGNAL ;
    - scan_in[49] ( PIN scan_in[49] ) ( chain49_stage0_q SI ) + USE SIGNAL ;
    - chain49_link ( chain49_stage0_q QN ) ( chain49_stage1_q SI ) + USE SIGNAL ;
    - scan_out[49] ( PIN scan_out[49] ) ( chain49_stage1_q QN ) + USE SIGNAL ;
    - scan_in[50] ( PIN scan_in[50] ) ( chain50_stage0_q SI ) + USE SIGNAL ;
    - chain50_link ( chain50_stage0_q QN ) ( chain50_stage1_q SI ) + USE SIGNAL ;
    - scan_out[50] ( PIN scan_out[50] ) ( chain50_stage1_q QN ) + USE SIGNAL ;
    - scan_in[51] ( PIN scan_in[51] ) ( chain51_stage0_q SI ) + USE SIGNAL ;
    - chain51_link ( chain51_stage0_q QN ) ( chain51_stage1_q SI ) + USE SIGNAL ;
    - scan_out[51] ( PIN scan_out[51] ) ( chain51_stage1_q QN ) + USE SIGNAL ;
END NETS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bbrx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 214326 169290 ) ;
ROW ROW_1_1 asap7sc7p5t 2160 2430 FS DO 2862 BY 1 STEP 54 0 ;
ROW ROW_216_3 asap7sc7p5t 150930 60480 N DO 726 BY 1 STEP 54 0 ;
ROW ROW_610_3 asap7sc7p5t 194184 166860 N DO 333 BY 1 STEP 54 0 ;
COMPONENTS 102 ;
    - u_combiner.u_channel_ram0.u_macro fakeram_256x64 + FIXED ( 158720 125088 ) N ;
    - u_combiner.u_channel_ram1.u_macro fakeram_256x64 + FIXED ( 175440 125088 ) FN ;
    - u_combiner.u_channel_ram2.u_macro fakeram_256x64 + FIXED ( 158720 2160 ) N ;
    - u_combiner.u_channel_ram3.u_macro fakeram_256x64 + FIXED ( 175440 2160 ) FN ;
    - u_deinterleaver.u_block_ram0.u_macro fakeregfile_128x64 + FIXED ( 192160 86784 ) FN ;
    - u_deinterleaver.u_block_ram1.u_macro fakeregfile_128x64 + FIXED ( 192160 48864 ) FN ;
    - u_fft.u_stage_ram0.u_macro fakeram7_64x28 + FIXED ( 92370 86784 ) N ;
    - u_fft.u_stage_ram1.u_macro fakeram7_64x28 + FIXED ( 92370 76464 ) N ;
    - u_fft.u_stage_ram2.u_macro fakeram7_64x28 + FIXED ( 111320 86784 ) FN ;
    - u_fft.u_stage_ram3.u_macro fakeram7_64x28 + FIXED ( 111320 76464 ) FN ;
    - u_raw_ram0.u_macro fakeram7_128x64 + FIXED ( 16160 112704 ) FN ;
    - u_raw_ram1.u_macro fakeram7_128x64 + FIXED ( 16160 86784 ) FN ;
    - u_raw_ram2.u_macro fakeram7_128x64 + FIXED ( 16160 60864 ) FN ;
    - u_raw_ram3.u_macro fakeram7_128x64 + FIXED ( 16160 34944 ) FN ;
    - u_spectrum_ram0.u_macro fakeram7_128x64 + FIXED ( 132160 112704 ) FN ;
    - u_spectrum_ram1.u_macro fakeram7_128x64 + FIXED ( 132160 86784 ) FN ;
    - u_spectrum_ram2.u_macro fakeram7_128x64 + FIXED ( 132160 60864 ) FN ;
    - u_spectrum_ram3.u_macro fakeram7_128x64 + FIXED ( 132160 34944 ) FN ;
    - PHY_EDGE_ROW_0_1_Left_1221 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 2160 2160 ) N ;
    - PHY_EDGE_ROW_0_1_Right_113 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 156600 2160 ) FN ;
    - PHY_EDGE_ROW_0_3_Left_3189 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 194184 2160 ) N ;
    - PHY_EDGE_ROW_0_3_Right_3354 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 212058 2160 ) FN ;
    - chain0_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 10000 20000 ) N ;
    - chain0_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 10000 155000 ) N ;
    - chain1_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 14980 20000 ) N ;
    - chain1_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 14980 155000 ) N ;
    - chain2_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 19960 20000 ) N ;
    - chain2_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 19960 155000 ) N ;
    - chain3_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 24940 20000 ) N ;
    - chain3_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 24940 155000 ) N ;
    - chain4_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 29920 20000 ) N ;
    - chain4_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 29920 155000 ) N ;
    - chain5_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 34900 20000 ) N ;
    - chain5_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 34900 155000 ) N ;
    - chain6_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 39880 20000 ) N ;
    - chain6_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 39880 155000 ) N ;
    - chain7_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 44860 20000 ) N ;
    - chain7_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 44860 155000 ) N ;
    - chain8_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 49840 20000 ) N ;
    - chain8_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 49840 155000 ) N ;
    - chain9_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 54820 20000 ) N ;
    - chain9_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 54820 155000 ) N ;
    - chain10_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 59800 20000 ) N ;
    - chain10_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 59800 155000 ) N ;
    - chain11_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 64780 20000 ) N ;
    - chain11_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 64780 155000 ) N ;
    - chain12_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 69760 20000 ) N ;
    - chain12_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 69760 155000 ) N ;
    - chain13_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 74740 20000 ) N ;
    - chain13_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 74740 155000 ) N ;
    - chain14_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 79720 20000 ) N ;
    - chain14_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 79720 155000 ) N ;
    - chain15_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 84700 20000 ) N ;
    - chain15_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 84700 155000 ) N ;
    - chain16_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 89680 20000 ) N ;
    - chain16_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 89680 155000 ) N ;
    - chain17_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 94660 20000 ) N ;
    - chain17_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 94660 155000 ) N ;
    - chain18_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 99640 20000 ) N ;
    - chain18_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 99640 155000 ) N ;
    - chain19_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 104620 20000 ) N ;
    - chain19_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 104620 155000 ) N ;
    - chain20_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 109600 20000 ) N ;
    - chain20_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 109600 155000 ) N ;
    - chain21_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 114580 20000 ) N ;
    - chain21_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 114580 155000 ) N ;
    - chain22_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 119560 20000 ) N ;
    - chain22_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 119560 155000 ) N ;
    - chain23_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 124540 20000 ) N ;
    - chain23_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 124540 155000 ) N ;
    - chain24_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 129520 20000 ) N ;
    - chain24_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 129520 155000 ) N ;
    - chain25_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 134500 20000 ) N ;
    - chain25_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 134500 155000 ) N ;
    - chain26_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 139480 20000 ) N ;
    - chain26_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 139480 155000 ) N ;
    - chain27_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 144460 20000 ) N ;
    - chain27_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 144460 155000 ) N ;
    - chain28_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 149440 20000 ) N ;
    - chain28_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 149440 155000 ) N ;
    - chain29_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 154420 20000 ) N ;
    - chain29_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 154420 155000 ) N ;
    - chain30_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 159400 50000 ) N ;
    - chain30_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 159400 120000 ) N ;
    - chain31_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 164380 50000 ) N ;
    - chain31_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 164380 120000 ) N ;
    - chain32_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 169360 50000 ) N ;
    - chain32_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 169360 120000 ) N ;
    - chain33_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 174340 50000 ) N ;
    - chain33_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 174340 120000 ) N ;
    - chain34_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 179320 50000 ) N ;
    - chain34_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 179320 120000 ) N ;
    - chain35_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 184300 50000 ) N ;
    - chain35_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 184300 120000 ) N ;
    - chain36_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 186280 50000 ) N ;
    - chain36_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 186280 120000 ) N ;
    - chain37_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 197260 20000 ) N ;
    - chain37_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 197260 155000 ) N ;
    - chain38_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 199240 20000 ) N ;
    - chain38_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 199240 155000 ) N ;
    - chain39_stage0_q SDFHx1_ASAP7_75t_R + PLACED ( 204220 20000 ) N ;
    - chain39_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 204220 155000 ) N ;
END COMPONENTS
PINS 98 ;
    - afe_gain[0] + NET afe_gain[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 5292 ) N ;
    - afe_sample[0] + NET afe_sample[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 165264 ) N ;
    - afe_sample[511] + NET afe_sample[511] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 24012 ) N ;
    - apb_prdata[0] + NET apb_prdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 111180 169248 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 76496 169255 ) N ;
    - clk_1056 + NET clk_1056 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 105168 169255 ) N ;
    - clk_528 + NET clk_528 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 106192 169255 ) N ;
    - clk_66 + NET clk_66 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 108176 169255 ) N ;
    - clk_apb + NET clk_apb + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 109136 169255 ) N ;
    - clk_scan + NET clk_scan + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 107152 169255 ) N ;
    - dec_data[0] + NET dec_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 214284 66636 ) N ;
    - dec_ready + NET dec_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 214284 83820 ) N ;
    - rst_afe_n + NET rst_afe_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 102156 169248 ) N ;
    - rst_apb_n + NET rst_apb_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 102800 169255 ) N ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 103500 169248 ) N ;
    - rst_dec_n + NET rst_dec_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 104144 169255 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 106140 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 9420 42 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 59244 42 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 64188 42 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 69180 42 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 74172 42 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 79164 42 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 84156 42 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 89100 42 ) N ;
    - scan_in[17] + NET scan_in[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 94092 42 ) N ;
    - scan_in[18] + NET scan_in[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 99084 42 ) N ;
    - scan_in[19] + NET scan_in[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 104076 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 14364 42 ) N ;
    - scan_in[20] + NET scan_in[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 109068 42 ) N ;
    - scan_in[21] + NET scan_in[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 114060 42 ) N ;
    - scan_in[22] + NET scan_in[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 119004 42 ) N ;
    - scan_in[23] + NET scan_in[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 123996 42 ) N ;
    - scan_in[24] + NET scan_in[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 128988 42 ) N ;
    - scan_in[25] + NET scan_in[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 133980 42 ) N ;
    - scan_in[26] + NET scan_in[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 138972 42 ) N ;
    - scan_in[27] + NET scan_in[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 143916 42 ) N ;
    - scan_in[28] + NET scan_in[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 148908 42 ) N ;
    - scan_in[29] + NET scan_in[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 153900 42 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 19356 42 ) N ;
    - scan_in[30] + NET scan_in[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 158892 42 ) N ;
    - scan_in[31] + NET scan_in[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 163884 42 ) N ;
    - scan_in[32] + NET scan_in[32] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 168828 42 ) N ;
    - scan_in[33] + NET scan_in[33] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 173820 42 ) N ;
    - scan_in[34] + NET scan_in[34] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 178812 42 ) N ;
    - scan_in[35] + NET scan_in[35] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 183804 42 ) N ;
    - scan_in[36] + NET scan_in[36] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 188796 42 ) N ;
    - scan_in[37] + NET scan_in[37] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 193740 42 ) N ;
    - scan_in[38] + NET scan_in[38] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 198732 42 ) N ;
    - scan_in[39] + NET scan_in[39] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 203724 42 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 24348 42 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 29340 42 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 34332 42 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 39276 42 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 44268 42 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 49260 42 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 54252 42 ) N ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 108176 35 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 10576 35 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 60432 35 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 65424 35 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 70416 35 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 75344 35 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 80336 35 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 85328 35 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 90320 35 ) N ;
    - scan_out[17] + NET scan_out[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 95312 35 ) N ;
    - scan_out[18] + NET scan_out[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 100304 35 ) N ;
    - scan_out[19] + NET scan_out[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 105296 35 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 15568 35 ) N ;
    - scan_out[20] + NET scan_out[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 110224 35 ) N ;
    - scan_out[21] + NET scan_out[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 115216 35 ) N ;
    - scan_out[22] + NET scan_out[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 120208 35 ) N ;
    - scan_out[23] + NET scan_out[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 125200 35 ) N ;
    - scan_out[24] + NET scan_out[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 130192 35 ) N ;
    - scan_out[25] + NET scan_out[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 135184 35 ) N ;
    - scan_out[26] + NET scan_out[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 140176 35 ) N ;
    - scan_out[27] + NET scan_out[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 145104 35 ) N ;
    - scan_out[28] + NET scan_out[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 150096 35 ) N ;
    - scan_out[29] + NET scan_out[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 155088 35 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 20560 35 ) N ;
    - scan_out[30] + NET scan_out[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 160080 35 ) N ;
    - scan_out[31] + NET scan_out[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 165072 35 ) N ;
    - scan_out[32] + NET scan_out[32] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 170064 35 ) N ;
    - scan_out[33] + NET scan_out[33] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 175056 35 ) N ;
    - scan_out[34] + NET scan_out[34] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 179984 35 ) N ;
    - scan_out[35] + NET scan_out[35] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 184976 35 ) N ;
    - scan_out[36] + NET scan_out[36] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 189968 35 ) N ;
    - scan_out[37] + NET scan_out[37] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 194960 35 ) N ;
    - scan_out[38] + NET scan_out[38] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 199952 35 ) N ;
    - scan_out[39] + NET scan_out[39] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 204944 35 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 25552 35 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 30544 35 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 35536 35 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 40528 35 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 45456 35 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 50448 35 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 55440 35 ) N ;
END PINS
BLOCKAGES 10 ;
    - PLACEMENT RECT ( 16160 56544 ) ( 32880 60864 ) ;
    - PLACEMENT RECT ( 16160 82464 ) ( 32880 86784 ) ;
    - PLACEMENT RECT ( 16160 108384 ) ( 32880 112704 ) ;
    - PLACEMENT RECT ( 92370 76464 ) ( 125950 92784 ) ;
    - PLACEMENT RECT ( 92370 82464 ) ( 107000 86784 ) ;
    - PLACEMENT RECT ( 111320 82464 ) ( 125950 86784 ) ;
    - PLACEMENT RECT ( 132160 56544 ) ( 148880 60864 ) ;
    - PLACEMENT RECT ( 132160 82464 ) ( 148880 86784 ) ;
    - PLACEMENT RECT ( 132160 108384 ) ( 148880 112704 ) ;
    - PLACEMENT RECT ( 192160 82464 ) ( 200520 86784 ) ;
END BLOCKAGES
NETS 121 ;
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
    - clk_1056 ( PIN clk_1056 ) ( chain0_stage0_q CLK ) ( chain0_stage1_q CLK ) ( chain1_stage0_q CLK ) ( chain1_stage1_q CLK ) ( chain2_stage0_q CLK ) ( chain2_stage1_q CLK ) ( chain3_stage0_q CLK ) ( chain3_stage1_q CLK ) ( chain4_stage0_q CLK ) ( chain4_stage1_q CLK ) ( chain5_stage0_q CLK ) ( chain5_stage1_q CLK ) ( chain6_stage0_q CLK ) ( chain6_stage1_q CLK ) ( chain7_stage0_q CLK ) ( chain7_stage1_q CLK ) ( chain8_stage0_q CLK ) ( chain8_stage1_q CLK ) ( chain9_stage0_q CLK ) ( chain9_stage1_q CLK ) ( chain10_stage0_q CLK ) ( chain10_stage1_q CLK ) ( chain11_stage0_q CLK ) ( chain11_stage1_q CLK ) ( chain12_stage0_q CLK ) ( chain12_stage1_q CLK ) ( chain13_stage0_q CLK ) ( chain13_stage1_q CLK ) ( chain14_stage0_q CLK ) ( chain14_stage1_q CLK ) ( chain15_stage0_q CLK ) ( chain15_stage1_q CLK ) ( chain16_stage0_q CLK ) ( chain16_stage1_q CLK ) ( chain17_stage0_q CLK ) ( chain17_stage1_q CLK ) ( chain18_stage0_q CLK ) ( chain18_stage1_q CLK ) ( chain19_stage0_q CLK ) ( chain19_stage1_q CLK ) ( chain20_stage0_q CLK ) ( chain20_stage1_q CLK ) ( chain21_stage0_q CLK ) ( chain21_stage1_q CLK ) ( chain22_stage0_q CLK ) ( chain22_stage1_q CLK ) ( chain23_stage0_q CLK ) ( chain23_stage1_q CLK ) ( chain24_stage0_q CLK ) ( chain24_stage1_q CLK ) ( chain25_stage0_q CLK ) ( chain25_stage1_q CLK ) ( chain26_stage0_q CLK ) ( chain26_stage1_q CLK ) ( chain27_stage0_q CLK ) ( chain27_stage1_q CLK ) ( chain28_stage0_q CLK ) ( chain28_stage1_q CLK ) ( chain29_stage0_q CLK ) ( chain29_stage1_q CLK ) ( chain30_stage0_q CLK ) ( chain30_stage1_q CLK ) ( chain31_stage0_q CLK ) ( chain31_stage1_q CLK ) ( chain32_stage0_q CLK ) ( chain32_stage1_q CLK ) ( chain33_stage0_q CLK ) ( chain33_stage1_q CLK ) ( chain34_stage0_q CLK ) ( chain34_stage1_q CLK ) ( chain35_stage0_q CLK ) ( chain35_stage1_q CLK ) ( chain36_stage0_q CLK ) ( chain36_stage1_q CLK ) ( chain37_stage0_q CLK ) ( chain37_stage1_q CLK ) ( chain38_stage0_q CLK ) ( chain38_stage1_q CLK ) ( chain39_stage0_q CLK ) ( chain39_stage1_q CLK ) + USE CLOCK ;
END NETS
END DESIGN

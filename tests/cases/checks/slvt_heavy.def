# ============================================================================
# slvt_heavy.def   Ten logic cells, three of them SLVT, among taps and fill
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 31 ;
    - g1 NAND2xp5_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - g2 NOR2xp33_ASAP7_75t_R + PLACED ( 1540 1080 ) N ;
    - g3 INVx1_ASAP7_75t_R + PLACED ( 2080 1080 ) N ;
    - g4 AND2x2_ASAP7_75t_L + PLACED ( 2620 1080 ) N ;
    - g5 OR2x2_ASAP7_75t_L + PLACED ( 3160 1080 ) N ;
    - g6 XOR2xp5_ASAP7_75t_SL + PLACED ( 3700 1080 ) N ;
    - g7 BUFx2_ASAP7_75t_R + PLACED ( 4240 1080 ) N ;
    - g8 INVx2_ASAP7_75t_SL + PLACED ( 4780 1080 ) N ;
    - g9 INVx2_ASAP7_75t_SL + PLACED ( 5320 1080 ) N ;
    - g10 BUFx4_ASAP7_75t_R + PLACED ( 5860 1080 ) N ;
    - tap0 TAPCELL_ASAP7_75t_R + PLACED ( 6400 1080 ) N ;
    - tap1 TAPCELL_ASAP7_75t_R + PLACED ( 6940 1080 ) N ;
    - tap2 TAPCELL_ASAP7_75t_R + PLACED ( 7480 1080 ) N ;
    - tap3 TAPCELL_ASAP7_75t_R + PLACED ( 8020 1080 ) N ;
    - fill0 FILLER_ASAP7_75t_R + PLACED ( 8560 1080 ) N ;
    - fill1 FILLER_ASAP7_75t_R + PLACED ( 9100 1080 ) N ;
    - fill2 FILLER_ASAP7_75t_R + PLACED ( 9640 1080 ) N ;
    - fill3 FILLER_ASAP7_75t_R + PLACED ( 10180 1080 ) N ;
    - fill4 FILLER_ASAP7_75t_R + PLACED ( 10720 1080 ) N ;
    - fill5 FILLER_ASAP7_75t_R + PLACED ( 11260 1080 ) N ;
    - fill6 FILLER_ASAP7_75t_R + PLACED ( 11800 1080 ) N ;
    - fill7 FILLER_ASAP7_75t_R + PLACED ( 12340 1080 ) N ;
    - fill8 FILLER_ASAP7_75t_R + PLACED ( 12880 1080 ) N ;
    - fill9 FILLER_ASAP7_75t_R + PLACED ( 13420 1080 ) N ;
    - fill10 FILLER_ASAP7_75t_R + PLACED ( 13960 1080 ) N ;
    - fill11 FILLER_ASAP7_75t_R + PLACED ( 14500 1080 ) N ;
    - decap0 DECAPx4_ASAP7_75t_R + PLACED ( 15040 1080 ) N ;
    - decap1 DECAPx4_ASAP7_75t_R + PLACED ( 15580 1080 ) N ;
    - decap2 DECAPx4_ASAP7_75t_R + PLACED ( 16120 1080 ) N ;
    - decap3 DECAPx4_ASAP7_75t_R + PLACED ( 16660 1080 ) N ;
    - u_raw_ram0.u_macro fakeram7_128x64 + PLACED ( 17200 1080 ) N ;
END COMPONENTS
END DESIGN

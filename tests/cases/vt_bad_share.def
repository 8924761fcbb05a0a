# =============================================================================
# vt_bad_share.def
# Three SLVT cells of seven
# =============================================================================
# expect: share
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dfse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 10 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - fill_0 FILLERxp5_ASAP7_75t_R + PLACED ( 1270 1080 ) N ;
    - u_mem fakeram7_256x32 + PLACED ( 1540 1080 ) N ;
    - u_a NAND2xp5_ASAP7_75t_L + PLACED ( 1810 1080 ) N ;
    - u_b INVx1_ASAP7_75t_L + PLACED ( 2080 1080 ) N ;
    - u_c BUFx2_ASAP7_75t_SL + PLACED ( 2350 1080 ) N ;
    - u_d AO21x1_ASAP7_75t_L + PLACED ( 2620 1080 ) N ;
    - u_e DFFHQNx1_ASAP7_75t_L + PLACED ( 2890 1080 ) N ;
    - u_f INVx1_ASAP7_75t_SL + PLACED ( 3160 1080 ) N ;
    - u_g AND2x2_ASAP7_75t_SL + PLACED ( 3430 1080 ) N ;
END COMPONENTS
END DESIGN

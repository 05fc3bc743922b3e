VERSION 5.8 ;
DESIGN slvt_share_over ;
UNITS DISTANCES MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
# A layout of three SLVT cells and one LVT cell beside taps, fill and a memory,
# whose SLVT share (75%) breaks the 28% limit: check-slvt-broken needs the check to fail
COMPONENTS 7 ;
    - u0 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u1 NAND2xp5_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - u2 BUFx2_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
    - u3 INVx1_ASAP7_75t_L + PLACED ( 3000 0 ) N ;
    - tap0 TAPCELL_ASAP7_75t_R + FIXED ( 4000 0 ) N ;
    - fill0 FILLERxp5_ASAP7_75t_R + PLACED ( 5000 0 ) N ;
    - mem0 fakeram_256x128 + FIXED ( 10000 10000 ) N ;
END COMPONENTS
END DESIGN

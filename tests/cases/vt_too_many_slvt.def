# ed_lane layout with too many SLVT cells for scripts/check_vt.tcl: 4 of its 10 standard cells are SLVT (40%).
# With its taps, fill and decap counted as cells the share would fall to 4 of 15 (26.7%), under the 32% limit.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ed_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2160 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 180 BY 1 STEP 54 0 ;
COMPONENTS 15 ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 540 540 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + PLACED ( 540 810 ) FS ;
    - slvt_0 BUFx2_ASAP7_75t_SL + PLACED ( 1080 540 ) N ;
    - slvt_1 INVx1_ASAP7_75t_SL + PLACED ( 2160 540 ) N ;
    - slvt_2 NAND2x1_ASAP7_75t_SL + PLACED ( 3240 540 ) N ;
    - slvt_3 SDFHx1_ASAP7_75t_SL + PLACED ( 4320 540 ) N ;
    - lvt_0 BUFx2_ASAP7_75t_L + PLACED ( 1080 810 ) FS ;
    - lvt_1 INVx1_ASAP7_75t_L + PLACED ( 2160 810 ) FS ;
    - lvt_2 AO22x1_ASAP7_75t_L + PLACED ( 3240 810 ) FS ;
    - rvt_0 NOR2x1_ASAP7_75t_R + PLACED ( 4320 810 ) FS ;
    - rvt_1 XOR2x1_ASAP7_75t_R + PLACED ( 5400 810 ) FS ;
    - rvt_2 TIEHIx1_ASAP7_75t_R + PLACED ( 6480 810 ) FS ;
    - decap_0 DECAPx1_ASAP7_75t_R + PLACED ( 8640 540 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 9720 540 ) N ;
    - fill_1 FILLERxp5_ASAP7_75t_R + PLACED ( 9720 810 ) FS ;
END COMPONENTS
END DESIGN

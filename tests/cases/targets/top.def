VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN galatea_pre ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 233820 648270 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 4000 BY 1 STEP 54 0 ;
COMPONENTS 32 ;
    - _00000_ BUFx2_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - _00001_ BUFx2_ASAP7_75t_R + PLACED ( 2500 1080 ) N ;
    - _00002_ BUFx2_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - _00003_ BUFx2_ASAP7_75t_R + PLACED ( 3500 1080 ) N ;
    - _00004_ BUFx2_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - _00005_ BUFx2_ASAP7_75t_R + PLACED ( 4500 1080 ) N ;
    - _00006_ BUFx2_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - _00007_ BUFx2_ASAP7_75t_R + PLACED ( 5500 1080 ) N ;
    - _00008_ BUFx2_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
    - _00009_ BUFx2_ASAP7_75t_R + PLACED ( 6500 1080 ) N ;
    - _00010_ BUFx2_ASAP7_75t_R + PLACED ( 7000 1080 ) N ;
    - _00011_ BUFx2_ASAP7_75t_R + PLACED ( 7500 1080 ) N ;
    - _00012_ BUFx2_ASAP7_75t_R + PLACED ( 8000 1080 ) N ;
    - _00013_ BUFx2_ASAP7_75t_R + PLACED ( 8500 1080 ) N ;
    - _00014_ BUFx2_ASAP7_75t_R + PLACED ( 9000 1080 ) N ;
    - _00015_ BUFx2_ASAP7_75t_R + PLACED ( 9500 1080 ) N ;
    - _00016_ BUFx2_ASAP7_75t_R + PLACED ( 10000 1080 ) N ;
    - _00017_ BUFx2_ASAP7_75t_R + PLACED ( 10500 1080 ) N ;
    - _00018_ BUFx2_ASAP7_75t_R + PLACED ( 11000 1080 ) N ;
    - _00019_ BUFx2_ASAP7_75t_R + PLACED ( 11500 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 20000 1350 ) FS ;
    - _00100_ BUFx2_ASAP7_75t_SL + PLACED ( 21000 1350 ) FS ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 30000 1080 ) N ;
    - u_slice_0 pre_slice + PLACED ( 0 20160 ) N ;
    - u_slice_1 pre_slice + PLACED ( 136914 20160 ) FN ;
    - u_slice_2 pre_slice + PLACED ( 0 179136 ) N ;
    - u_slice_3 pre_slice + PLACED ( 136914 179136 ) FN ;
    - u_slice_4 pre_slice + PLACED ( 0 338112 ) N ;
    - u_slice_5 pre_slice + PLACED ( 136914 338112 ) FN ;
    - u_slice_6 pre_slice + PLACED ( 0 497088 ) N ;
    - u_slice_7 pre_slice + PLACED ( 136914 497088 ) FN ;
END COMPONENTS
END DESIGN

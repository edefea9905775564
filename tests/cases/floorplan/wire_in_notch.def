VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fbs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 170100 141750 ) ;
ROW ROW_0 asap7sc7p5t 1350 1350 N DO 3100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1350 1620 FS DO 3100 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - u_fb.u_bank0.u_mem fakeram_256x64 + FIXED ( 1350 71280 ) FN ;
    - u_fb.u_bank1.u_mem fakeram_256x64 + FIXED ( 1350 28080 ) FN ;
    - u_fb.u_bank2.u_mem fakeram_256x64 + FIXED ( 34290 71280 ) FN ;
    - u_fb.u_bank3.u_mem fakeram_256x64 + FIXED ( 34290 28080 ) FN ;
    - u_pt.u_way1.u_mem fakeregfile_128x64 + FIXED ( 92340 41040 ) N ;
    - u_pt.u_way2.u_mem fakeregfile_128x64 + FIXED ( 67770 75600 ) FN ;
    - u_pt.u_way3.u_mem fakeregfile_128x64 + FIXED ( 67770 41040 ) FN ;
    - u_ms.u_dq_lo.u_mem fakeregfile_128x64 + FIXED ( 103410 12960 ) FN ;
    - u_ms.u_dq_hi.u_mem fakeregfile_128x64 + FIXED ( 127980 12960 ) N ;
    - u_ms.u_trk.u_mem fakeram_256x64 + FIXED ( 152010 12960 ) N ;
    - tap TAPCELL_ASAP7_75t_L + FIXED ( 1350 1350 ) N ;
END COMPONENTS
PINS 2 ;
    - fi_valid[0] + NET fi_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 200 )
        + PLACED ( 20012 0 ) N ;
    - md_valid + NET md_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 0 12 )
        + PLACED ( 102060 100012 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 102060 78030 ) ( 170100 141750 ) ;
END BLOCKAGES
NETS 2 ;
    - fi_valid[0] ( PIN fi_valid[0] ) + USE SIGNAL
      + ROUTED M5 ( 20012 0 ) ( * 120000 )
      NEW M4 ( 20012 120000 ) ( 150000 * ) ;
    - md_valid ( PIN md_valid ) + USE SIGNAL ;
END NETS
END DESIGN

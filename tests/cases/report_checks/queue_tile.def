VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN queue_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 22194 22410 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 371 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 1080 21060 N DO 371 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
- u_sram case_sram + PLACED ( 3780 3780 ) N ;
- cell0 INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
- cell1 INVx1_ASAP7_75t_R + PLACED ( 1620 1080 ) N ;
- cell2 INVx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
- cell3 INVx1_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
- cell4 INVx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
- cell5 INVx1_ASAP7_75t_R + PLACED ( 3780 1080 ) N ;
- cell6 INVx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
- cell7 INVx1_ASAP7_75t_R + PLACED ( 4860 1080 ) N ;
- cell8 INVx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
- cell9 INVx1_ASAP7_75t_R + PLACED ( 5940 1080 ) N ;
END COMPONENTS
END DESIGN

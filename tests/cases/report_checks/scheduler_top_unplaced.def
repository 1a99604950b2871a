VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scheduler_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 185544 369360 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3396 BY 1 STEP 54 0 ;
ROW ROW_1359 asap7sc7p5t 1080 368010 FS DO 3396 BY 1 STEP 54 0 ;
COMPONENTS 45 ;
- u_queue_tile0 queue_tile + PLACED ( 11080 215990 ) N ;
- u_queue_tile1 queue_tile + PLACED ( 11080 65700 ) N ;
- u_queue_tile2 queue_tile + PLACED ( 115010 215990 ) FN ;
- u_queue_tile3 queue_tile + PLACED ( 115010 65700 ) FN ;
- u_retire retire_unit + PLACED ( 12150 11080 ) N ;
- cell0 INVx1_ASAP7_75t_R ;
- cell1 INVx1_ASAP7_75t_R ;
- cell2 INVx1_ASAP7_75t_R ;
- cell3 INVx1_ASAP7_75t_R ;
- cell4 INVx1_ASAP7_75t_R ;
- cell5 INVx1_ASAP7_75t_R ;
- cell6 INVx1_ASAP7_75t_R ;
- cell7 INVx1_ASAP7_75t_R ;
- cell8 INVx1_ASAP7_75t_R ;
- cell9 INVx1_ASAP7_75t_R ;
- cell10 INVx1_ASAP7_75t_R ;
- cell11 INVx1_ASAP7_75t_R ;
- cell12 INVx1_ASAP7_75t_R ;
- cell13 INVx1_ASAP7_75t_R ;
- cell14 INVx1_ASAP7_75t_R ;
- cell15 INVx1_ASAP7_75t_R ;
- cell16 INVx1_ASAP7_75t_R ;
- cell17 INVx1_ASAP7_75t_R ;
- cell18 INVx1_ASAP7_75t_R ;
- cell19 INVx1_ASAP7_75t_R ;
- cell20 INVx1_ASAP7_75t_R ;
- cell21 INVx1_ASAP7_75t_R ;
- cell22 INVx1_ASAP7_75t_R ;
- cell23 INVx1_ASAP7_75t_R ;
- cell24 INVx1_ASAP7_75t_R ;
- cell25 INVx1_ASAP7_75t_R ;
- cell26 INVx1_ASAP7_75t_R ;
- cell27 INVx1_ASAP7_75t_R ;
- cell28 INVx1_ASAP7_75t_R ;
- cell29 INVx1_ASAP7_75t_R ;
- cell30 INVx1_ASAP7_75t_R ;
- cell31 INVx1_ASAP7_75t_R ;
- cell32 INVx1_ASAP7_75t_R ;
- cell33 INVx1_ASAP7_75t_R ;
- cell34 INVx1_ASAP7_75t_R ;
- cell35 INVx1_ASAP7_75t_R ;
- cell36 INVx1_ASAP7_75t_R ;
- cell37 INVx1_ASAP7_75t_R ;
- cell38 INVx1_ASAP7_75t_R ;
- cell39 INVx1_ASAP7_75t_R ;
END COMPONENTS
END DESIGN

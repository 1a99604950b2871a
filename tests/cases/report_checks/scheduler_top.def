VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scheduler_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 185544 369360 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3396 BY 1 STEP 54 0 ;
ROW ROW_1359 asap7sc7p5t 1080 368010 FS DO 3396 BY 1 STEP 54 0 ;
COMPONENTS 87 ;
- u_queue_tile0 queue_tile + PLACED ( 11080 215990 ) N ;
- u_queue_tile1 queue_tile + PLACED ( 11080 65700 ) N ;
- u_queue_tile2 queue_tile + PLACED ( 115010 215990 ) FN ;
- u_queue_tile3 queue_tile + PLACED ( 115010 65700 ) FN ;
- u_retire retire_unit + PLACED ( 12150 11080 ) N ;
- cell0 INVx1_ASAP7_75t_R + PLACED ( 90072 151080 ) N ;
- cell1 INVx1_ASAP7_75t_R + PLACED ( 90612 151080 ) N ;
- cell2 INVx1_ASAP7_75t_R + PLACED ( 91152 151080 ) N ;
- cell3 INVx1_ASAP7_75t_R + PLACED ( 91692 151080 ) N ;
- cell4 INVx1_ASAP7_75t_R + PLACED ( 92232 151080 ) N ;
- cell5 INVx1_ASAP7_75t_R + PLACED ( 92772 151080 ) N ;
- cell6 INVx1_ASAP7_75t_R + PLACED ( 93312 151080 ) N ;
- cell7 INVx1_ASAP7_75t_R + PLACED ( 93852 151080 ) N ;
- cell8 INVx1_ASAP7_75t_R + PLACED ( 94392 151080 ) N ;
- cell9 INVx1_ASAP7_75t_R + PLACED ( 94932 151080 ) N ;
- cell10 INVx1_ASAP7_75t_R + PLACED ( 90072 151350 ) N ;
- cell11 INVx1_ASAP7_75t_R + PLACED ( 90612 151350 ) N ;
- cell12 INVx1_ASAP7_75t_R + PLACED ( 91152 151350 ) N ;
- cell13 INVx1_ASAP7_75t_R + PLACED ( 91692 151350 ) N ;
- cell14 INVx1_ASAP7_75t_R + PLACED ( 92232 151350 ) N ;
- cell15 INVx1_ASAP7_75t_R + PLACED ( 92772 151350 ) N ;
- cell16 INVx1_ASAP7_75t_R + PLACED ( 93312 151350 ) N ;
- cell17 INVx1_ASAP7_75t_R + PLACED ( 93852 151350 ) N ;
- cell18 INVx1_ASAP7_75t_R + PLACED ( 94392 151350 ) N ;
- cell19 INVx1_ASAP7_75t_R + PLACED ( 94932 151350 ) N ;
- cell20 INVx1_ASAP7_75t_R + PLACED ( 90072 151620 ) N ;
- cell21 INVx1_ASAP7_75t_R + PLACED ( 90612 151620 ) N ;
- cell22 INVx1_ASAP7_75t_R + PLACED ( 91152 151620 ) N ;
- cell23 INVx1_ASAP7_75t_R + PLACED ( 91692 151620 ) N ;
- cell24 INVx1_ASAP7_75t_R + PLACED ( 92232 151620 ) N ;
- cell25 INVx1_ASAP7_75t_R + PLACED ( 92772 151620 ) N ;
- cell26 INVx1_ASAP7_75t_R + PLACED ( 93312 151620 ) N ;
- cell27 INVx1_ASAP7_75t_R + PLACED ( 93852 151620 ) N ;
- cell28 INVx1_ASAP7_75t_R + PLACED ( 94392 151620 ) N ;
- cell29 INVx1_ASAP7_75t_R + PLACED ( 94932 151620 ) N ;
- cell30 INVx1_ASAP7_75t_R + PLACED ( 90072 151890 ) N ;
- cell31 INVx1_ASAP7_75t_R + PLACED ( 90612 151890 ) N ;
- cell32 INVx1_ASAP7_75t_R + PLACED ( 91152 151890 ) N ;
- cell33 INVx1_ASAP7_75t_R + PLACED ( 91692 151890 ) N ;
- cell34 INVx1_ASAP7_75t_R + PLACED ( 92232 151890 ) N ;
- cell35 INVx1_ASAP7_75t_R + PLACED ( 92772 151890 ) N ;
- cell36 INVx1_ASAP7_75t_R + PLACED ( 93312 151890 ) N ;
- cell37 INVx1_ASAP7_75t_R + PLACED ( 93852 151890 ) N ;
- cell38 INVx1_ASAP7_75t_R + PLACED ( 94392 151890 ) N ;
- cell39 INVx1_ASAP7_75t_R + PLACED ( 94932 151890 ) N ;
- upper0 INVx1_ASAP7_75t_R + PLACED ( 90072 301080 ) N ;
- upper1 INVx1_ASAP7_75t_R + PLACED ( 90612 301080 ) N ;
- upper2 INVx1_ASAP7_75t_R + PLACED ( 91152 301080 ) N ;
- upper3 INVx1_ASAP7_75t_R + PLACED ( 91692 301080 ) N ;
- upper4 INVx1_ASAP7_75t_R + PLACED ( 92232 301080 ) N ;
- upper5 INVx1_ASAP7_75t_R + PLACED ( 92772 301080 ) N ;
- upper6 INVx1_ASAP7_75t_R + PLACED ( 93312 301080 ) N ;
- upper7 INVx1_ASAP7_75t_R + PLACED ( 93852 301080 ) N ;
- upper8 INVx1_ASAP7_75t_R + PLACED ( 94392 301080 ) N ;
- upper9 INVx1_ASAP7_75t_R + PLACED ( 94932 301080 ) N ;
- upper10 INVx1_ASAP7_75t_R + PLACED ( 90072 301350 ) N ;
- upper11 INVx1_ASAP7_75t_R + PLACED ( 90612 301350 ) N ;
- upper12 INVx1_ASAP7_75t_R + PLACED ( 91152 301350 ) N ;
- upper13 INVx1_ASAP7_75t_R + PLACED ( 91692 301350 ) N ;
- upper14 INVx1_ASAP7_75t_R + PLACED ( 92232 301350 ) N ;
- upper15 INVx1_ASAP7_75t_R + PLACED ( 92772 301350 ) N ;
- upper16 INVx1_ASAP7_75t_R + PLACED ( 93312 301350 ) N ;
- upper17 INVx1_ASAP7_75t_R + PLACED ( 93852 301350 ) N ;
- upper18 INVx1_ASAP7_75t_R + PLACED ( 94392 301350 ) N ;
- upper19 INVx1_ASAP7_75t_R + PLACED ( 94932 301350 ) N ;
- upper20 INVx1_ASAP7_75t_R + PLACED ( 90072 301620 ) N ;
- upper21 INVx1_ASAP7_75t_R + PLACED ( 90612 301620 ) N ;
- upper22 INVx1_ASAP7_75t_R + PLACED ( 91152 301620 ) N ;
- upper23 INVx1_ASAP7_75t_R + PLACED ( 91692 301620 ) N ;
- upper24 INVx1_ASAP7_75t_R + PLACED ( 92232 301620 ) N ;
- upper25 INVx1_ASAP7_75t_R + PLACED ( 92772 301620 ) N ;
- upper26 INVx1_ASAP7_75t_R + PLACED ( 93312 301620 ) N ;
- upper27 INVx1_ASAP7_75t_R + PLACED ( 93852 301620 ) N ;
- upper28 INVx1_ASAP7_75t_R + PLACED ( 94392 301620 ) N ;
- upper29 INVx1_ASAP7_75t_R + PLACED ( 94932 301620 ) N ;
- upper30 INVx1_ASAP7_75t_R + PLACED ( 90072 301890 ) N ;
- upper31 INVx1_ASAP7_75t_R + PLACED ( 90612 301890 ) N ;
- upper32 INVx1_ASAP7_75t_R + PLACED ( 91152 301890 ) N ;
- upper33 INVx1_ASAP7_75t_R + PLACED ( 91692 301890 ) N ;
- upper34 INVx1_ASAP7_75t_R + PLACED ( 92232 301890 ) N ;
- upper35 INVx1_ASAP7_75t_R + PLACED ( 92772 301890 ) N ;
- upper36 INVx1_ASAP7_75t_R + PLACED ( 93312 301890 ) N ;
- upper37 INVx1_ASAP7_75t_R + PLACED ( 93852 301890 ) N ;
- upper38 INVx1_ASAP7_75t_R + PLACED ( 94392 301890 ) N ;
- upper39 INVx1_ASAP7_75t_R + PLACED ( 94932 301890 ) N ;
- input0 BUFx2_ASAP7_75t_R + PLACED ( 1620 201080 ) N ;
- input1 BUFx2_ASAP7_75t_R + PLACED ( 1620 201350 ) N ;
END COMPONENTS
END DESIGN

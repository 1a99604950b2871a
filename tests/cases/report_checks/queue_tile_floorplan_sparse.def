VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN queue_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 42174 42120 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 741 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 1080 40770 FS DO 741 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
- u_sram case_sram ;
- cell0 DFFHQNx1_ASAP7_75t_R ;
- cell1 DFFHQNx1_ASAP7_75t_R ;
- cell2 DFFHQNx1_ASAP7_75t_R ;
- cell3 DFFHQNx1_ASAP7_75t_R ;
- cell4 DFFHQNx1_ASAP7_75t_R ;
- cell5 DFFHQNx1_ASAP7_75t_R ;
- cell6 DFFHQNx1_ASAP7_75t_R ;
- cell7 DFFHQNx1_ASAP7_75t_R ;
- cell8 DFFHQNx1_ASAP7_75t_R ;
- cell9 DFFHQNx1_ASAP7_75t_R ;
END COMPONENTS
END DESIGN

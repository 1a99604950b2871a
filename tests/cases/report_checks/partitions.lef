VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO queue_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 59.454 BY 142.29 ;
  SYMMETRY X Y ;
END queue_tile

MACRO retire_unit
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 161.19 BY 46.17 ;
  SYMMETRY X Y ;
END retire_unit

MACRO case_sram
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 14.58 BY 14.85 ;
  SYMMETRY X Y ;
END case_sram

END LIBRARY

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO cmu_partition
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 124.000 BY 210.000 ;
END cmu_partition

END LIBRARY

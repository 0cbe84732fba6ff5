VERSION 5.7 ;
BUSBITCHARS "[]" ;
MACRO test_block
  CLASS BLOCK ;
  SIZE 8.000 BY 20.000 ;
END test_block
END LIBRARY

VERSION 5.8 ;
MACRO fakeram_mini
  CLASS BLOCK ;
  SIZE 2.16 BY 1.08 ;
END fakeram_mini
END LIBRARY

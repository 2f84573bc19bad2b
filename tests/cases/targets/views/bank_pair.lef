VERSION 5.8 ;
MACRO bank_pair
  CLASS BLOCK ;
  SIZE 6.696 BY 2.16 ;
END bank_pair
END LIBRARY

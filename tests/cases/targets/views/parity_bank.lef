VERSION 5.8 ;
MACRO parity_bank
  CLASS BLOCK ;
  SIZE 2.16 BY 4.86 ;
END parity_bank
END LIBRARY

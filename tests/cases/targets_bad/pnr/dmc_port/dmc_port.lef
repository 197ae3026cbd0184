VERSION 5.8 ;
MACRO dmc_port
  CLASS BLOCK ;
  SIZE 158.544 BY 101.52 ;
END dmc_port
END LIBRARY

VERSION 5.8 ;
MACRO dmc_channel
  CLASS BLOCK ;
  SIZE 112.752 BY 101.52 ;
END dmc_channel
END LIBRARY

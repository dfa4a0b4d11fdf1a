VERSION 5.8 ;
MACRO ttd_channel
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 2882.4 BY 472.5 ;
END ttd_channel
END LIBRARY

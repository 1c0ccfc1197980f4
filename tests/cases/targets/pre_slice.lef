VERSION 5.8 ;
MACRO pre_slice
  CLASS BLOCK ;
  SIZE 96.906 BY 150.93 ;
END pre_slice
END LIBRARY

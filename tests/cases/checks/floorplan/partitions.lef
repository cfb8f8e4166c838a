VERSION 5.8 ;
MACRO wgu_tile
  CLASS BLOCK ;
  SIZE 156.0 BY 150.0 ;
END wgu_tile
MACRO wgu_store
  CLASS BLOCK ;
  SIZE 160.0 BY 300.0 ;
END wgu_store
END LIBRARY

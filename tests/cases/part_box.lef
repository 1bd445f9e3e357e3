VERSION 5.8 ;
MACRO rsd_part
  CLASS BLOCK ;
  SIZE 745.92 BY 2491.02 ;
END rsd_part
END LIBRARY

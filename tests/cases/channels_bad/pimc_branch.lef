VERSION 5.8 ;
MACRO pimc_branch
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 1441.44 BY 1014.72 ;
END pimc_branch
END LIBRARY

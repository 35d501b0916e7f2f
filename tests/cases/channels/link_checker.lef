# Outline of the partition's abstract
MACRO link_checker
  CLASS BLOCK ;
  SIZE 125.928 BY 163.109 ;
END link_checker

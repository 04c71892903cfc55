# Abstract of the cone patch test's macro: pin directions only
MACRO BLOCKx1
  PIN clk
    DIRECTION INPUT ;
  END clk
  PIN data[1]
    DIRECTION INPUT ;
  END data[1]
  PIN data[0]
    DIRECTION INPUT ;
  END data[0]
  PIN out
    DIRECTION OUTPUT ;
  END out
END BLOCKx1

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN warminster_acq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3231240 2154600 ) ;
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -4000 -5000 ) ( 4000 5000 )
        + FIXED ( 533060 2149600 ) N
      + PORT
        + LAYER TopMetal1 ( -4000 -5000 ) ( 4000 5000 )
        + FIXED ( 1610180 2149600 ) N
      + PORT
        + LAYER TopMetal1 ( -4000 -5000 ) ( 4000 5000 )
        + FIXED ( 2687300 2149600 ) N
      + PORT
        + LAYER TopMetal1 ( -4000 -5000 ) ( 4000 5000 )
        + FIXED ( 802340 5000 ) N
      + PORT
        + LAYER TopMetal1 ( -4000 -5000 ) ( 4000 5000 )
        + FIXED ( 2418020 5000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -4000 -5000 ) ( 4000 5000 )
        + FIXED ( 544060 2149600 ) N
      + PORT
        + LAYER TopMetal1 ( -4000 -5000 ) ( 4000 5000 )
        + FIXED ( 1621180 2149600 ) N
      + PORT
        + LAYER TopMetal1 ( -4000 -5000 ) ( 4000 5000 )
        + FIXED ( 2698300 2149600 ) N
      + PORT
        + LAYER TopMetal1 ( -4000 -5000 ) ( 4000 5000 )
        + FIXED ( 813340 5000 ) N ;
END PINS
END DESIGN

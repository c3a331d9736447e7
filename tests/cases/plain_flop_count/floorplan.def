# Floorplan sized at 52% with each flop at its plain area (design review DR-12)
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN icc_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8208 8100 ) ;
END DESIGN

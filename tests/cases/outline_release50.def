# Die of release 5.0, 249.75 x 167.94 um, whose core alone is 3:2
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN daleth_bvh_large ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 249750 167940 ) ;
END DESIGN

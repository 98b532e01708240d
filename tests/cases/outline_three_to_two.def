# Die of 250.29 x 166.86 um, the largest 3:2 die on the 0.54 um grid within 42,000 um2
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN daleth_bvh_large ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 250290 166860 ) ;
END DESIGN

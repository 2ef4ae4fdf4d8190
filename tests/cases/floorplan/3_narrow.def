# Partition outline 108.00 x 116.91 um: wider than 0.75 x height + 15 um (the bound for an 80 um spine),
# narrower than the 112.41 um that the top's shape needs with its 100 um spine, 2.16 um edge band,
# channels of at most 12 um and 1.5:1
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lbank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 108000 116910 ) ;
ROW row_0 asap7sc7p5t 1080 1080 N DO 1960 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 1080 1350 FS DO 1960 BY 1 STEP 54 0 ;
END DESIGN

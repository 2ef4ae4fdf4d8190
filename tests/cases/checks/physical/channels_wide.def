# Top with a 15 um channel between u_bank1 and u_bank2
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN channels_wide ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 435000 300000 ) ;
COMPONENTS 8 ;
- u_bank0 lbank + PLACED ( 5000 2000 ) N ;
- u_bank4 lbank + PLACED ( 5000 190000 ) FS ;
- u_bank1 lbank + PLACED ( 110000 2000 ) N ;
- u_bank5 lbank + PLACED ( 110000 190000 ) FS ;
- u_bank2 lbank + PLACED ( 225000 2000 ) N ;
- u_bank6 lbank + PLACED ( 225000 190000 ) FS ;
- u_bank3 lbank + PLACED ( 330000 2000 ) N ;
- u_bank7 lbank + PLACED ( 330000 190000 ) FS ;
END COMPONENTS
END DESIGN

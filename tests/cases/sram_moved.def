VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sram_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 90000 ) ;
COMPONENTS 2 ;
- u_west fakeram_256x128 + FIXED ( 2160 2160 ) N ;
- u_east fakeram_256x128 + FIXED ( 20054 2160 ) N ;
END COMPONENTS
END DESIGN

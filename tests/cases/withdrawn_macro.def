# ----------------------------------------------------------------------------
# withdrawn_macro.def : layout that still places a 256x128 macro
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN withdrawn_macro ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 100000 ) ;
COMPONENTS 1 ;
    - u_macro fakeram_256x128 + FIXED ( 10000 8000 ) N ;
END COMPONENTS
END DESIGN

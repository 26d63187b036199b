VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mau_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 650000 210000 ) ;
COMPONENTS 4 ;
- u_stage0 mau_stage + FIXED ( 136080 1088 ) N ;
- u_stage1 mau_stage + FIXED ( 260616 1088 ) N ;
- u_stage2 mau_stage + FIXED ( 381144 1088 ) N ;
- u_stage3 mau_stage + FIXED ( 501672 2168 ) N ;
END COMPONENTS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN macro_faults ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
- u_bank0 fakeram_256x64 + FIXED ( 1080 2160 ) N ;
- u_bank1 fakeram_256x64 + FIXED ( 10800 2160 ) N ;
- u_bank2 fakeram_256x64 + FIXED ( 50000 30000 ) N ;
- u_buffer BUFx2_ASAP7_75t_R + PLACED ( 540 0 ) N ;
END COMPONENTS
PINS 1 ;
- clock + NET clock + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 1 ;
- clock ( PIN clock ) ( u_buffer A ) ( u_bank0 clk ) ( u_bank1 clk ) ( u_bank2 clk ) + USE SIGNAL ;
END NETS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_far ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 50000 ) ;
COMPONENTS 25 ;
- spare_00_INVx1_0 INVx1_ASAP7_75t_R + FIXED ( 5000 5130 ) N ;
- spare_00_INVx1_1 INVx1_ASAP7_75t_R + FIXED ( 6000 5130 ) N ;
- spare_00_BUFx2_0 BUFx2_ASAP7_75t_R + FIXED ( 7000 5130 ) N ;
- spare_00_BUFx4_0 BUFx4_ASAP7_75t_R + FIXED ( 8000 5130 ) N ;
- spare_00_NAND2x1_0 NAND2x1_ASAP7_75t_R + FIXED ( 9000 5130 ) N ;
- spare_00_NAND2x1_1 NAND2x1_ASAP7_75t_R + FIXED ( 10000 5130 ) N ;
- spare_00_NOR2x1_0 NOR2x1_ASAP7_75t_R + FIXED ( 11000 5130 ) N ;
- spare_00_NOR2x1_1 NOR2x1_ASAP7_75t_R + FIXED ( 12000 5130 ) N ;
- spare_00_AND2x2_0 AND2x2_ASAP7_75t_R + FIXED ( 13000 5130 ) N ;
- spare_00_AOI21x1_0 AOI21x1_ASAP7_75t_R + FIXED ( 14000 5130 ) N ;
- spare_00_OAI21x1_0 OAI21x1_ASAP7_75t_R + FIXED ( 15000 5130 ) N ;
- spare_00_AO22x1_0 AO22x1_ASAP7_75t_R + FIXED ( 16000 5130 ) N ;
- spare_00_XOR2x2_0 XOR2x2_ASAP7_75t_R + FIXED ( 17000 5130 ) N ;
- spare_00_SDFHx1_0 SDFHx1_ASAP7_75t_R + FIXED ( 18000 5130 ) N ;
- spare_00_SDFHx1_1 SDFHx1_ASAP7_75t_R + FIXED ( 19000 5130 ) N ;
- spare_00_TIEHIx1_0 TIEHIx1_ASAP7_75t_R + FIXED ( 20000 5130 ) N ;
- spare_00_TIELOx1_0 TIELOx1_ASAP7_75t_R + FIXED ( 21000 5130 ) N ;
- u_logic0 NAND2x1_ASAP7_75t_R + PLACED ( 10000 5130 ) N ;
- u_logic1 NAND2x1_ASAP7_75t_R + PLACED ( 18000 10530 ) N ;
- u_logic2 NAND2x1_ASAP7_75t_R + PLACED ( 26000 15930 ) N ;
- u_logic3 NAND2x1_ASAP7_75t_R + PLACED ( 34000 21330 ) N ;
- u_logic4 NAND2x1_ASAP7_75t_R + PLACED ( 42000 26730 ) N ;
- u_logic5 NAND2x1_ASAP7_75t_R + PLACED ( 50000 32130 ) N ;
- u_logic6 NAND2x1_ASAP7_75t_R + PLACED ( 58000 37530 ) N ;
- u_logic7 NAND2x1_ASAP7_75t_R + PLACED ( 66000 42930 ) N ;
END COMPONENTS
END DESIGN

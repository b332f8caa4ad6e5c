# Small core with its one spare group in the south-west corner
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN corwen_sch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 43200 2160 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 800 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
- spare_0_nand2 NAND2x1_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
- spare_0_nor2 NOR2x1_ASAP7_75t_R + PLACED ( 2080 0 ) N ;
- spare_0_xor2 XOR2x1_ASAP7_75t_R + PLACED ( 3160 0 ) N ;
- spare_0_inv INVx1_ASAP7_75t_R + PLACED ( 4240 0 ) N ;
- spare_0_ao22 AO22x1_ASAP7_75t_R + PLACED ( 5320 0 ) N ;
- spare_0_sdfh SDFHx1_ASAP7_75t_R + PLACED ( 6400 0 ) N ;
- spare_0_tie TIELOx1_ASAP7_75t_R + PLACED ( 7480 0 ) N ;
- intake_buffer BUFx2_ASAP7_75t_R + PLACED ( 40000 1890 ) FS ;
- read_buffer BUFx2_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
- logic_north BUFx2_ASAP7_75t_R + PLACED ( 20000 1890 ) FS ;
- logic_middle BUFx2_ASAP7_75t_R + PLACED ( 25000 810 ) FS ;
END COMPONENTS
PINS 2 ;
- depart_valid + NET depart_valid + DIRECTION INPUT + USE SIGNAL ;
- hrdata[0] + NET hrdata[0] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 2 ;
- depart_valid ( PIN depart_valid ) ( intake_buffer A ) + USE SIGNAL ;
- hrdata[0] ( PIN hrdata[0] ) ( read_buffer Y ) + USE SIGNAL ;
END NETS
END DESIGN

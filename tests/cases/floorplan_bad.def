VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rescaler ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2400000 1200000 ) ;

ROW ROW_0 CoreSite 10080 11340 N DO 4000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 FS DO 4000 BY 1 STEP 480 0 ;

COMPONENTS 2 ;
- u_database.bank\[0\].u_sram_bank.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1000000 300000 ) W ;
- u_output_stage.px_valid_q sg13g2_dfrbpq_1 + PLACED ( 20160 11340 ) N ;
END COMPONENTS

PINS 2 ;
- px_valid + NET px_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal2 ( -100 -260 ) ( 100 260 )
    + PLACED ( 1200000 1199740 ) S ;
- clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal2 ( -100 -260 ) ( 100 260 )
    + PLACED ( 1100000 260 ) N ;
END PINS

NETS 2 ;
- px_valid ( PIN px_valid ) ( u_output_stage.px_valid_q Q ) ;
- clk_core ( PIN clk_core ) ( u_output_stage.px_valid_q CLK ) ;
END NETS

END DESIGN

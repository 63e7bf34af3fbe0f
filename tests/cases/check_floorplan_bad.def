VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN llr_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 330 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - core_mux AO22x2_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - port_mux AO22x2_ASAP7_75t_R + PLACED ( 9000 1080 ) N ;
    - first SDFHx1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - second SDFHx1_ASAP7_75t_R + PLACED ( 6000 1350 ) FS ;
    - out_buffer BUFx2_ASAP7_75t_R + PLACED ( 8000 1080 ) N ;
    - loose SDFHx1_ASAP7_75t_R + PLACED ( 12000 1080 ) N ;
    - fast_0 INVx1_ASAP7_75t_SL + PLACED ( 13000 1080 ) N ;
    - fast_1 INVx1_ASAP7_75t_SL + PLACED ( 13100 1080 ) N ;
    - fast_2 INVx1_ASAP7_75t_SL + PLACED ( 13200 1080 ) N ;
    - stray_memory fakeram7_256x32 + PLACED ( 14000 1080 ) N ;
END COMPONENTS
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -100 -100 ) ( 100 100 )
        + FIXED ( 10000 5000 ) N ;
    - pcs_tx_data[0] + NET pcs_tx_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3000 9958 ) N ;
    - scan_in0 + NET scan_in0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5000 9958 ) N ;
    - scan_out0 + NET scan_out0 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5100 9958 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5200 9958 ) N ;
END PINS
NETS 6 ;
    - scan_in0 ( PIN scan_in0 ) ( first SI ) + USE SIGNAL ;
    - chain_link ( first QN ) ( second SI ) + USE SIGNAL ;
    - chain_end ( second QN ) ( out_buffer A ) + USE SIGNAL ;
    - scan_out0 ( PIN scan_out0 ) ( out_buffer Y ) + USE SIGNAL ;
    - core_clock ( core_mux Y ) ( first CLK ) + USE CLOCK ;
    - port_clock ( port_mux Y ) ( second CLK ) ( loose CLK ) + USE CLOCK ;
END NETS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sucrose_cxe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100440 100440 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 1800 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 50220 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 24000 50220 N DO 400 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - ram_turned fakeram_256x64 + FIXED ( 5000 6000 ) E ;
    - file_inside fakeregfile_64x64 + FIXED ( 20000 50000 ) N ;
    - first SDFHx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - bus_flop SDFHx1_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
    - sync_first SDFHx1_ASAP7_75t_R + PLACED ( 6480 2160 ) N ;
    - sync_second DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 2160 ) N ;
    - stray SDFHx1_ASAP7_75t_R + PLACED ( 10800 2160 ) N ;
    - far_gate ICGx1_ASAP7_75t_R + PLACED ( 80028 80190 ) N ;
END COMPONENTS
PINS 8 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 0 ) + PLACED ( 10008 100440 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 0 ) + PLACED ( 12024 100440 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 0 ) + PLACED ( 14040 100440 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 0 ) + PLACED ( 16056 100440 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 0 ) + PLACED ( 18024 100440 ) N ;
    - scan_out[0] + NET meta + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 0 ) + PLACED ( 20040 100440 ) N ;
    - dma_rd_valid + NET dma_rd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M8 ( 0 -40 ) ( 200 40 ) + PLACED ( 0 40080 ) N ;
    - rx_data0[0] + NET rx_data0[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 200 12 ) + PLACED ( 0 60048 ) N ;
END PINS
NETS 10 ;
    - core_clk ( PIN core_clk ) ( first CLK ) ( sync_first CLK ) ( sync_second CLK ) ( stray CLK ) ;
    - hclk ( PIN hclk ) ( bus_flop CLK ) ;
    - scan_en ( PIN scan_en ) ( first SE ) ( bus_flop SE ) ( sync_first SE ) ( stray SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SI ) ;
    - first_out ( first QN ) ( bus_flop SI ) ( first D ) ;
    - bus_out ( bus_flop QN ) ( sync_first SI ) ( sync_first D ) ( bus_flop D ) ;
    - meta ( sync_first QN ) ( sync_second D ) ( PIN scan_out[0] ) ;
    - synced ( sync_second QN ) ( stray D ) ( stray SI ) ;
    - test_mode ( PIN test_mode ) ;
    - gated ( far_gate GCLK ) ( ram_turned clk ) ;
END NETS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bwr_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 203256 127440 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 3744 BY 1 STEP 54 0 ;
ROW ROW_467 asap7sc7p5t 540 126630 FS DO 3744 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - u_hold_buffer.g_row\[0\].g_column\[0\].u_sram.u_macro fakeregfile_64x64 + FIXED ( 146180 576 ) FN ;
    - u_hold_buffer.g_row\[0\].g_column\[1\].u_sram.u_macro fakeregfile_64x64 + FIXED ( 170808 576 ) N ;
    - u_hold_buffer.g_row\[0\].g_column\[2\].u_sram.u_macro fakeregfile_64x64 + FIXED ( 179168 576 ) FN ;
    - u_hold_buffer.g_row\[1\].g_column\[0\].u_sram.u_macro fakeregfile_64x64 + FIXED ( 146180 98880 ) FN ;
    - u_hold_buffer.g_row\[1\].g_column\[1\].u_sram.u_macro fakeregfile_64x64 + FIXED ( 170808 98880 ) N ;
    - u_hold_buffer.g_row\[1\].g_column\[2\].u_sram.u_macro fakeregfile_64x64 + FIXED ( 179168 98880 ) FN ;
    - u_meter.g_bank\[0\].u_bank.u_sram.u_macro fakeregfile_64x64 + FIXED ( 540 576 ) FN ;
    - u_meter.g_bank\[1\].u_bank.u_sram.u_macro fakeregfile_64x64 + FIXED ( 25168 576 ) FN ;
    - u_meter.g_bank\[2\].u_bank.u_sram.u_macro fakeregfile_64x64 + FIXED ( 33528 576 ) FN ;
    - u_meter.g_bank\[3\].u_bank.u_sram.u_macro fakeregfile_64x64 + FIXED ( 58156 576 ) N ;
    - u_meter.g_bank\[4\].u_bank.u_sram.u_macro fakeregfile_64x64 + FIXED ( 540 98880 ) FN ;
    - u_meter.g_bank\[5\].u_bank.u_sram.u_macro fakeregfile_64x64 + FIXED ( 25168 98880 ) N ;
    - u_meter.g_bank\[6\].u_bank.u_sram.u_macro fakeregfile_64x64 + FIXED ( 33528 98880 ) FN ;
    - u_meter.g_bank\[7\].u_bank.u_sram.u_macro fakeregfile_64x64 + FIXED ( 58156 98880 ) N ;
END COMPONENTS
PINS 5 ;
    - west_valid[0] + NET west_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 66060 ) N ;
    - east_valid[0] + NET east_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 203214 74892 ) N ;
    - grant_valid + NET grant_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 109068 42 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 95628 42 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 144108 42 ) N ;
END PINS
END DESIGN

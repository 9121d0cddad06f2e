VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bwr_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100800 63000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1866 BY 233 STEP 54 270 ;
COMPONENTS 32 ;
    - u_meter.g_bank\[0\].u_bank.u_sram.u_macro fakeregfile_64x64 + FIXED ( 540 540 ) FN ;
    - u_meter.g_bank\[1\].u_bank.u_sram.u_macro fakeregfile_64x64 + FIXED ( 9540 540 ) N ;
    - u_meter.g_bank\[2\].u_bank.u_sram.u_macro fakeregfile_64x64 + FIXED ( 18540 540 ) FN ;
    - u_meter.g_bank\[3\].u_bank.u_sram.u_macro fakeregfile_64x64 + FIXED ( 27540 540 ) N ;
    - u_meter.g_bank\[4\].u_bank.u_sram.u_macro fakeregfile_64x64 + FIXED ( 540 34000 ) FN ;
    - u_meter.g_bank\[5\].u_bank.u_sram.u_macro fakeregfile_64x64 + FIXED ( 9540 34000 ) N ;
    - u_meter.g_bank\[6\].u_bank.u_sram.u_macro fakeregfile_64x64 + FIXED ( 18540 34000 ) FN ;
    - u_meter.g_bank\[7\].u_bank.u_sram.u_macro fakeregfile_64x64 + FIXED ( 27540 34000 ) N ;
    - u_hold_buffer.g_row\[0\].g_column\[0\].u_sram.u_macro fakeregfile_64x64 + FIXED ( 64000 540 ) FN ;
    - u_hold_buffer.g_row\[0\].g_column\[1\].u_sram.u_macro fakeregfile_64x64 + FIXED ( 73000 540 ) N ;
    - u_hold_buffer.g_row\[0\].g_column\[2\].u_sram.u_macro fakeregfile_64x64 + FIXED ( 82000 540 ) FN ;
    - u_hold_buffer.g_row\[1\].g_column\[0\].u_sram.u_macro fakeregfile_64x64 + FIXED ( 64000 34000 ) N ;
    - u_hold_buffer.g_row\[1\].g_column\[1\].u_sram.u_macro fakeregfile_64x64 + FIXED ( 73000 34000 ) FN ;
    - u_hold_buffer.g_row\[1\].g_column\[2\].u_sram.u_macro fakeregfile_64x64 + FIXED ( 82000 34000 ) N ;
    - u_admit.pass_0 AO22x1_ASAP7_75t_SL + PLACED ( 44000 20250 ) N ;
    - u_admit.pass_1 AO22x1_ASAP7_75t_R + PLACED ( 45080 20250 ) N ;
    - u_admit.pass_2 OAI21xp5_ASAP7_75t_R + PLACED ( 46160 20250 ) N ;
    - u_admit.pass_3 INVx1_ASAP7_75t_SL + PLACED ( 47240 20250 ) N ;
    - u_admit.pass_4 NAND2xp5_ASAP7_75t_L + PLACED ( 48320 20250 ) N ;
    - u_admit.pass_5 NOR2xp33_ASAP7_75t_L + PLACED ( 49400 20250 ) N ;
    - u_admit.pass_6 BUFx2_ASAP7_75t_SL + PLACED ( 50480 20250 ) N ;
    - u_admit.pass_7 SDFHx1_ASAP7_75t_R + PLACED ( 51560 20250 ) N ;
    - u_admit.pass_8 SDFHx1_ASAP7_75t_R + PLACED ( 52640 20250 ) N ;
    - u_admit.pass_9 INVx2_ASAP7_75t_SL + PLACED ( 53720 20250 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_SL + PLACED ( 54800 20250 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_SL + PLACED ( 55880 20250 ) N ;
    - FILLER_2 FILLERxp5_ASAP7_75t_SL + PLACED ( 56960 20250 ) N ;
    - DECAP_0 DECAPx1_ASAP7_75t_SL + PLACED ( 58040 20250 ) N ;
    - DECAP_1 DECAPx2_ASAP7_75t_SL + PLACED ( 59120 20250 ) N ;
    - DECAP_2 DECAPx1_ASAP7_75t_SL + PLACED ( 60200 20250 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 61280 20250 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 62360 20250 ) N ;
END COMPONENTS
END DESIGN

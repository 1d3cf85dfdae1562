VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pdu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
ROW core_0 asap7sc7p5t 2160 2160 N DO 1000 BY 1 STEP 54 0 ;
ROW core_1 asap7sc7p5t 2160 6480 FS DO 1000 BY 1 STEP 54 0 ;
ROW core_2 asap7sc7p5t 2160 10800 N DO 1000 BY 1 STEP 54 0 ;
ROW core_3 asap7sc7p5t 2160 15120 FS DO 1000 BY 1 STEP 54 0 ;
ROW core_4 asap7sc7p5t 2160 19440 N DO 1000 BY 1 STEP 54 0 ;
ROW core_5 asap7sc7p5t 2160 23760 FS DO 1000 BY 1 STEP 54 0 ;
ROW core_6 asap7sc7p5t 2160 28080 N DO 1000 BY 1 STEP 54 0 ;
ROW core_7 asap7sc7p5t 2160 32400 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
- u_rf.s_r_h.u_macro fakeregfile_128x64 + PLACED ( 2160 2160 ) N ;
- u_rf.s_r_l.u_macro fakeregfile_128x64 + PLACED ( 20520 2160 ) N ;
- u_issue.valid_q DFFHQNx1_ASAP7_75t_R + PLACED ( 25000 25000 ) N ;
END COMPONENTS
PINS 3 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 20000 ) N ;
- issue_valid + NET issue_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 30000 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 40000 0 ) N ;
END PINS
NETS 3 ;
- clk ( PIN clk ) ( u_issue.valid_q CLK ) ;
- issue_valid ( PIN issue_valid ) ( u_issue.valid_q D ) ;
- scan_in[0] ( PIN scan_in[0] ) ;
END NETS
END DESIGN

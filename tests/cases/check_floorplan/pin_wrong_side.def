# ---------------------------------------------------------------------
# pin_wrong_side.def  Slice with a scan pin on the west edge
# ---------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pge_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50000 50000 ) ;
ROW ROW_0 asap7sc7p5t 20000 1080 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 20000 1350 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 20000 1620 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 20000 1890 FS DO 185 BY 1 STEP 54 0 ;
COMPONENTS 17 ;
- u_bucket_ram fakeram_256x64 + FIXED ( 1080 1080 ) FN ;
- u_core.state_q_0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 1080 ) N ;
- u_core.state_q_1 SDFHx1_ASAP7_75t_R + PLACED ( 21350 1080 ) N ;
- u_core.state_q_2 SDFHx1_ASAP7_75t_R + PLACED ( 22700 1080 ) N ;
- u_core.state_q_3 SDFHx1_ASAP7_75t_R + PLACED ( 24050 1080 ) N ;
- u_core.state_q_4 SDFHx1_ASAP7_75t_R + PLACED ( 25400 1080 ) N ;
- u_core.state_q_5 SDFHx1_ASAP7_75t_R + PLACED ( 26750 1080 ) N ;
- u_core.state_q_6 SDFHx1_ASAP7_75t_R + PLACED ( 28100 1080 ) N ;
- u_core.state_q_7 SDFHx1_ASAP7_75t_R + PLACED ( 20000 1350 ) FS ;
- u_core.state_q_8 SDFHx1_ASAP7_75t_R + PLACED ( 21350 1350 ) FS ;
- u_core.state_q_9 SDFHx1_ASAP7_75t_R + PLACED ( 22700 1350 ) FS ;
- u_core.state_q_10 SDFHx1_ASAP7_75t_R + PLACED ( 24050 1350 ) FS ;
- u_core.state_q_11 SDFHx1_ASAP7_75t_R + PLACED ( 25400 1350 ) FS ;
- u_core.state_q_12 SDFHx1_ASAP7_75t_R + PLACED ( 26750 1350 ) FS ;
- u_core.state_q_13 SDFHx1_ASAP7_75t_R + PLACED ( 28100 1350 ) FS ;
- u_core.state_q_14 SDFHx1_ASAP7_75t_R + PLACED ( 20000 1620 ) N ;
- u_core.state_q_15 SDFHx1_ASAP7_75t_R + PLACED ( 21350 1620 ) N ;
END COMPONENTS
PINS 18 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER M5 ( -12 -84 ) ( 12 0 ) + PLACED ( 2000 50000 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -84 ) ( 12 0 ) + PLACED ( 4000 50000 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -84 ) ( 12 0 ) + PLACED ( 6000 50000 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -84 ) ( 12 0 ) + PLACED ( 8000 50000 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -84 ) ( 12 0 ) + PLACED ( 10000 50000 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( 0 -12 ) ( 84 12 ) + PLACED ( 0 10000 ) N ;
- scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -84 ) ( 12 0 ) + PLACED ( 14000 50000 ) N ;
- scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -84 ) ( 12 0 ) + PLACED ( 16000 50000 ) N ;
- scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -84 ) ( 12 0 ) + PLACED ( 18000 50000 ) N ;
- scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -84 ) ( 12 0 ) + PLACED ( 20000 50000 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -84 -12 ) ( 0 12 ) + PLACED ( 50000 2000 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -84 -12 ) ( 0 12 ) + PLACED ( 50000 4000 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -84 -12 ) ( 0 12 ) + PLACED ( 50000 6000 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -84 -12 ) ( 0 12 ) + PLACED ( 50000 8000 ) N ;
- scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -84 -12 ) ( 0 12 ) + PLACED ( 50000 10000 ) N ;
- scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -84 -12 ) ( 0 12 ) + PLACED ( 50000 12000 ) N ;
- scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -84 -12 ) ( 0 12 ) + PLACED ( 50000 14000 ) N ;
- scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -84 -12 ) ( 0 12 ) + PLACED ( 50000 16000 ) N ;
END PINS
BLOCKAGES 5 ;
- PLACEMENT RECT ( 34500 30500 ) ( 50000 50000 ) ;
- LAYER M1 RECT ( 35500 31500 ) ( 50000 50000 ) ;
- LAYER M2 RECT ( 35500 31500 ) ( 50000 50000 ) ;
- LAYER M3 RECT ( 35500 31500 ) ( 50000 50000 ) ;
- LAYER M4 RECT ( 35500 31500 ) ( 50000 50000 ) ;
END BLOCKAGES
NETS 26 ;
- clk ( PIN clk ) ( u_core.state_q_0 CLK ) ( u_core.state_q_1 CLK ) ( u_core.state_q_2 CLK ) ( u_core.state_q_3 CLK ) ( u_core.state_q_4 CLK ) ( u_core.state_q_5 CLK ) ( u_core.state_q_6 CLK ) ( u_core.state_q_7 CLK ) ( u_core.state_q_8 CLK ) ( u_core.state_q_9 CLK ) ( u_core.state_q_10 CLK ) ( u_core.state_q_11 CLK ) ( u_core.state_q_12 CLK ) ( u_core.state_q_13 CLK ) ( u_core.state_q_14 CLK ) ( u_core.state_q_15 CLK ) ;
- scan_en ( PIN scan_en ) ( u_core.state_q_0 SE ) ( u_core.state_q_1 SE ) ( u_core.state_q_2 SE ) ( u_core.state_q_3 SE ) ( u_core.state_q_4 SE ) ( u_core.state_q_5 SE ) ( u_core.state_q_6 SE ) ( u_core.state_q_7 SE ) ( u_core.state_q_8 SE ) ( u_core.state_q_9 SE ) ( u_core.state_q_10 SE ) ( u_core.state_q_11 SE ) ( u_core.state_q_12 SE ) ( u_core.state_q_13 SE ) ( u_core.state_q_14 SE ) ( u_core.state_q_15 SE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( u_core.state_q_0 SI ) ;
- chain_0 ( u_core.state_q_0 QN ) ( u_core.state_q_1 SI ) ;
- scan_out[0] ( PIN scan_out[0] ) ( u_core.state_q_1 QN ) ;
- scan_in[1] ( PIN scan_in[1] ) ( u_core.state_q_2 SI ) ;
- chain_1 ( u_core.state_q_2 QN ) ( u_core.state_q_3 SI ) ;
- scan_out[1] ( PIN scan_out[1] ) ( u_core.state_q_3 QN ) ;
- scan_in[2] ( PIN scan_in[2] ) ( u_core.state_q_4 SI ) ;
- chain_2 ( u_core.state_q_4 QN ) ( u_core.state_q_5 SI ) ;
- scan_out[2] ( PIN scan_out[2] ) ( u_core.state_q_5 QN ) ;
- scan_in[3] ( PIN scan_in[3] ) ( u_core.state_q_6 SI ) ;
- chain_3 ( u_core.state_q_6 QN ) ( u_core.state_q_7 SI ) ;
- scan_out[3] ( PIN scan_out[3] ) ( u_core.state_q_7 QN ) ;
- scan_in[4] ( PIN scan_in[4] ) ( u_core.state_q_8 SI ) ;
- chain_4 ( u_core.state_q_8 QN ) ( u_core.state_q_9 SI ) ;
- scan_out[4] ( PIN scan_out[4] ) ( u_core.state_q_9 QN ) ;
- scan_in[5] ( PIN scan_in[5] ) ( u_core.state_q_10 SI ) ;
- chain_5 ( u_core.state_q_10 QN ) ( u_core.state_q_11 SI ) ;
- scan_out[5] ( PIN scan_out[5] ) ( u_core.state_q_11 QN ) ;
- scan_in[6] ( PIN scan_in[6] ) ( u_core.state_q_12 SI ) ;
- chain_6 ( u_core.state_q_12 QN ) ( u_core.state_q_13 SI ) ;
- scan_out[6] ( PIN scan_out[6] ) ( u_core.state_q_13 QN ) ;
- scan_in[7] ( PIN scan_in[7] ) ( u_core.state_q_14 SI ) ;
- chain_7 ( u_core.state_q_14 QN ) ( u_core.state_q_15 SI ) ;
- scan_out[7] ( PIN scan_out[7] ) ( u_core.state_q_15 QN ) ;
END NETS
END DESIGN

# ---------------------------------------------------------------------
# top_clean.def  Small top level that meets every target
# ---------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pge_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 110000 ) ;
ROW ROW_0 asap7sc7p5t 52000 1080 N DO 217 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 52000 1350 FS DO 217 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 52000 1620 N DO 217 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 52000 1890 FS DO 217 BY 1 STEP 54 0 ;
COMPONENTS 22 ;
- u_slice0 pge_slice + FIXED ( 0 0 ) N ;
- u_slice1 pge_slice + FIXED ( 0 60000 ) FS ;
- u_slice2 pge_slice + FIXED ( 70000 0 ) FN ;
- u_slice3 pge_slice + FIXED ( 70000 60000 ) S ;
- u_output_stage.data_q_0 SDFHx1_ASAP7_75t_R + PLACED ( 52000 1080 ) N ;
- u_output_stage.data_q_1 SDFHx1_ASAP7_75t_R + PLACED ( 53350 1080 ) N ;
- u_output_stage.data_q_2 SDFHx1_ASAP7_75t_R + PLACED ( 54700 1080 ) N ;
- u_output_stage.data_q_3 SDFHx1_ASAP7_75t_R + PLACED ( 56050 1080 ) N ;
- u_output_stage.data_q_4 SDFHx1_ASAP7_75t_R + PLACED ( 57400 1080 ) N ;
- u_output_stage.data_q_5 SDFHx1_ASAP7_75t_R + PLACED ( 58750 1080 ) N ;
- u_output_stage.data_q_6 SDFHx1_ASAP7_75t_R + PLACED ( 60100 1080 ) N ;
- u_output_stage.data_q_7 SDFHx1_ASAP7_75t_R + PLACED ( 52000 1350 ) FS ;
- u_output_stage.data_q_8 SDFHx1_ASAP7_75t_R + PLACED ( 53350 1350 ) FS ;
- u_output_stage.data_q_9 SDFHx1_ASAP7_75t_R + PLACED ( 54700 1350 ) FS ;
- u_output_stage.data_q_10 SDFHx1_ASAP7_75t_R + PLACED ( 56050 1350 ) FS ;
- u_output_stage.data_q_11 SDFHx1_ASAP7_75t_R + PLACED ( 57400 1350 ) FS ;
- u_output_stage.data_q_12 SDFHx1_ASAP7_75t_R + PLACED ( 58750 1350 ) FS ;
- u_output_stage.data_q_13 SDFHx1_ASAP7_75t_R + PLACED ( 60100 1350 ) FS ;
- u_output_stage.data_q_14 SDFHx1_ASAP7_75t_R + PLACED ( 52000 1620 ) N ;
- u_output_stage.data_q_15 SDFHx1_ASAP7_75t_R + PLACED ( 53350 1620 ) N ;
- u_reset_control.u_reset_sync.sync_first DFFASRHQNx1_ASAP7_75t_R + PLACED ( 54808 1620 ) N ;
- u_reset_control.u_reset_sync.sync_second DFFASRHQNx1_ASAP7_75t_R + PLACED ( 56212 1620 ) N ;
END COMPONENTS
PINS 19 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER M5 ( -12 -84 ) ( 12 0 ) + PLACED ( 60000 110000 ) N ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 40000 0 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 42000 0 ) N ;
- scan_in[32] + NET scan_in[32] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 44000 0 ) N ;
- scan_in[33] + NET scan_in[33] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 46000 0 ) N ;
- scan_in[34] + NET scan_in[34] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 48000 0 ) N ;
- scan_in[35] + NET scan_in[35] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 50000 0 ) N ;
- scan_in[36] + NET scan_in[36] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 52000 0 ) N ;
- scan_in[37] + NET scan_in[37] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 54000 0 ) N ;
- scan_in[38] + NET scan_in[38] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 56000 0 ) N ;
- scan_in[39] + NET scan_in[39] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 58000 0 ) N ;
- scan_out[32] + NET scan_out[32] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 62000 0 ) N ;
- scan_out[33] + NET scan_out[33] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 64000 0 ) N ;
- scan_out[34] + NET scan_out[34] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 66000 0 ) N ;
- scan_out[35] + NET scan_out[35] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 68000 0 ) N ;
- scan_out[36] + NET scan_out[36] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 70000 0 ) N ;
- scan_out[37] + NET scan_out[37] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 72000 0 ) N ;
- scan_out[38] + NET scan_out[38] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 74000 0 ) N ;
- scan_out[39] + NET scan_out[39] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 76000 0 ) N ;
END PINS
BLOCKAGES 5 ;
- PLACEMENT RECT ( 58500 52500 ) ( 85500 79500 ) ;
- LAYER M1 RECT ( 59500 53500 ) ( 84500 78500 ) ;
- LAYER M2 RECT ( 59500 53500 ) ( 84500 78500 ) ;
- LAYER M3 RECT ( 59500 53500 ) ( 84500 78500 ) ;
- LAYER M4 RECT ( 59500 53500 ) ( 84500 78500 ) ;
END BLOCKAGES
NETS 27 ;
- clk ( PIN clk ) ( u_output_stage.data_q_0 CLK ) ( u_output_stage.data_q_1 CLK ) ( u_output_stage.data_q_2 CLK ) ( u_output_stage.data_q_3 CLK ) ( u_output_stage.data_q_4 CLK ) ( u_output_stage.data_q_5 CLK ) ( u_output_stage.data_q_6 CLK ) ( u_output_stage.data_q_7 CLK ) ( u_output_stage.data_q_8 CLK ) ( u_output_stage.data_q_9 CLK ) ( u_output_stage.data_q_10 CLK ) ( u_output_stage.data_q_11 CLK ) ( u_output_stage.data_q_12 CLK ) ( u_output_stage.data_q_13 CLK ) ( u_output_stage.data_q_14 CLK ) ( u_output_stage.data_q_15 CLK ) ( u_reset_control.u_reset_sync.sync_first CLK ) ( u_reset_control.u_reset_sync.sync_second CLK ) ;
- rst_n ( PIN rst_n ) ( u_reset_control.u_reset_sync.sync_first RESETN ) ( u_reset_control.u_reset_sync.sync_second RESETN ) ;
- scan_en ( PIN scan_en ) ( u_output_stage.data_q_0 SE ) ( u_output_stage.data_q_1 SE ) ( u_output_stage.data_q_2 SE ) ( u_output_stage.data_q_3 SE ) ( u_output_stage.data_q_4 SE ) ( u_output_stage.data_q_5 SE ) ( u_output_stage.data_q_6 SE ) ( u_output_stage.data_q_7 SE ) ( u_output_stage.data_q_8 SE ) ( u_output_stage.data_q_9 SE ) ( u_output_stage.data_q_10 SE ) ( u_output_stage.data_q_11 SE ) ( u_output_stage.data_q_12 SE ) ( u_output_stage.data_q_13 SE ) ( u_output_stage.data_q_14 SE ) ( u_output_stage.data_q_15 SE ) ;
- scan_in[32] ( PIN scan_in[32] ) ( u_output_stage.data_q_0 SI ) ;
- chain_0 ( u_output_stage.data_q_0 QN ) ( u_output_stage.data_q_1 SI ) ;
- scan_out[32] ( PIN scan_out[32] ) ( u_output_stage.data_q_1 QN ) ;
- scan_in[33] ( PIN scan_in[33] ) ( u_output_stage.data_q_2 SI ) ;
- chain_1 ( u_output_stage.data_q_2 QN ) ( u_output_stage.data_q_3 SI ) ;
- scan_out[33] ( PIN scan_out[33] ) ( u_output_stage.data_q_3 QN ) ;
- scan_in[34] ( PIN scan_in[34] ) ( u_output_stage.data_q_4 SI ) ;
- chain_2 ( u_output_stage.data_q_4 QN ) ( u_output_stage.data_q_5 SI ) ;
- scan_out[34] ( PIN scan_out[34] ) ( u_output_stage.data_q_5 QN ) ;
- scan_in[35] ( PIN scan_in[35] ) ( u_output_stage.data_q_6 SI ) ;
- chain_3 ( u_output_stage.data_q_6 QN ) ( u_output_stage.data_q_7 SI ) ;
- scan_out[35] ( PIN scan_out[35] ) ( u_output_stage.data_q_7 QN ) ;
- scan_in[36] ( PIN scan_in[36] ) ( u_output_stage.data_q_8 SI ) ;
- chain_4 ( u_output_stage.data_q_8 QN ) ( u_output_stage.data_q_9 SI ) ;
- scan_out[36] ( PIN scan_out[36] ) ( u_output_stage.data_q_9 QN ) ;
- scan_in[37] ( PIN scan_in[37] ) ( u_output_stage.data_q_10 SI ) ;
- chain_5 ( u_output_stage.data_q_10 QN ) ( u_output_stage.data_q_11 SI ) ;
- scan_out[37] ( PIN scan_out[37] ) ( u_output_stage.data_q_11 QN ) ;
- scan_in[38] ( PIN scan_in[38] ) ( u_output_stage.data_q_12 SI ) ;
- chain_6 ( u_output_stage.data_q_12 QN ) ( u_output_stage.data_q_13 SI ) ;
- scan_out[38] ( PIN scan_out[38] ) ( u_output_stage.data_q_13 QN ) ;
- scan_in[39] ( PIN scan_in[39] ) ( u_output_stage.data_q_14 SI ) ;
- chain_7 ( u_output_stage.data_q_14 QN ) ( u_output_stage.data_q_15 SI ) ;
- scan_out[39] ( PIN scan_out[39] ) ( u_output_stage.data_q_15 QN ) ;
END NETS
END DESIGN

// ---------------------------------------------------------------------
// scan_gate_no_test.v  Slice netlist whose clock gate ignores scan_en
// ---------------------------------------------------------------------

module pge_slice (bist_done,
    bist_fail,
    bist_start,
    clk,
    close_valid,
    drain_done,
    drain_half,
    req_credit,
    req_valid,
    resp_error,
    resp_last,
    resp_valid,
    rst_n,
    scan_en,
    test_mode,
    close_base,
    close_window,
    pair_bucket,
    pair_row_id,
    pair_slot,
    pair_valid,
    pay_credit,
    pay_data,
    pay_slot,
    pay_valid,
    req_line,
    req_slot,
    resp_data,
    resp_slot,
    retired,
    scan_in,
    scan_out);
 output bist_done;
 output bist_fail;
 input bist_start;
 input clk;
 input close_valid;
 output drain_done;
 output drain_half;
 input req_credit;
 output req_valid;
 input resp_error;
 input resp_last;
 input resp_valid;
 input rst_n;
 input scan_en;
 input test_mode;
 input [33:0] close_base;
 input [3:0] close_window;
 input [7:0] pair_bucket;
 input [63:0] pair_row_id;
 input [21:0] pair_slot;
 input [1:0] pair_valid;
 input [1:0] pay_credit;
 output [63:0] pay_data;
 output [21:0] pay_slot;
 output [1:0] pay_valid;
 output [33:0] req_line;
 output [4:0] req_slot;
 input [255:0] resp_data;
 input [4:0] resp_slot;
 input [3:0] retired;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire clk_buf;
 wire gated_clk;
 wire se;
 wire low;
 wire \c0/n1 ;
 wire \c0/n2 ;
 wire \c0/n3 ;
 wire \c1/n1 ;
 wire \c1/n1_inv ;
 wire \c1/n2 ;
 wire \c2/n1 ;
 wire \c2/n1_buf ;
 wire \c2/n2 ;
 wire \c3/n1 ;
 wire \c3/n2 ;
 wire \c4/n1 ;
 wire \c4/n2 ;
 wire \c5/n1 ;
 wire \c5/n2 ;
 wire \c5/n3 ;
 wire \c6/n1 ;
 wire \c6/n2 ;
 wire \c7/n1 ;
 wire \c7/n2 ;

 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_0_Left_1 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_0_Right_2 ();
 TIELOx1_ASAP7_75t_L low_tie (.L(low));
 BUFx4_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(clk_buf));
 BUFx2_ASAP7_75t_R scan_en_buffer (.A(scan_en),
    .Y(se));
 ICGx1_ASAP7_75t_R \u_gate/u_icg  (.CLK(clk_buf),
    .ENA(low),
    .SE(low),
    .GCLK(gated_clk));

 SDFHx1_ASAP7_75t_L \c0/f1  (.CLK(clk_buf),
    .QN(\c0/n1 ),
    .D(low),
    .SE(se),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L \c0/f2  (.CLK(clk_buf),
    .QN(\c0/n2 ),
    .D(low),
    .SE(se),
    .SI(\c0/n1 ));
 SDFHx1_ASAP7_75t_L \c0/f3  (.CLK(clk_buf),
    .QN(\c0/n3 ),
    .D(low),
    .SE(se),
    .SI(\c0/n2 ));
 BUFx2_ASAP7_75t_L scan_out_buffer_0 (.A(\c0/n3 ),
    .Y(scan_out[0]));

 SDFHx1_ASAP7_75t_L \c1/f1  (.CLK(clk_buf),
    .QN(\c1/n1 ),
    .D(low),
    .SE(se),
    .SI(scan_in[1]));
 INVx1_ASAP7_75t_SL \c1/hold_inv  (.A(\c1/n1 ),
    .Y(\c1/n1_inv ));
 SDFHx1_ASAP7_75t_L \c1/f2  (.CLK(clk_buf),
    .QN(\c1/n2 ),
    .D(low),
    .SE(se),
    .SI(\c1/n1_inv ));
 BUFx2_ASAP7_75t_L scan_out_buffer_1 (.A(\c1/n2 ),
    .Y(scan_out[1]));

 SDFHx1_ASAP7_75t_L \c2/f1  (.CLK(clk_buf),
    .QN(\c2/n1 ),
    .D(low),
    .SE(se),
    .SI(scan_in[2]));
 BUFx2_ASAP7_75t_L \c2/hold_buf  (.A(\c2/n1 ),
    .Y(\c2/n1_buf ));
 SDFHx2_ASAP7_75t_SL \c2/f2  (.CLK(clk_buf),
    .QN(\c2/n2 ),
    .D(low),
    .SE(se),
    .SI(\c2/n1_buf ));
 BUFx2_ASAP7_75t_L scan_out_buffer_2 (.A(\c2/n2 ),
    .Y(scan_out[2]));

 SDFHx1_ASAP7_75t_L \c3/f1  (.CLK(clk_buf),
    .QN(\c3/n1 ),
    .D(low),
    .SE(se),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_L \c3/f2  (.CLK(clk_buf),
    .QN(\c3/n2 ),
    .D(low),
    .SE(se),
    .SI(\c3/n1 ));
 BUFx2_ASAP7_75t_L scan_out_buffer_3 (.A(\c3/n2 ),
    .Y(scan_out[3]));

 SDFHx1_ASAP7_75t_L \c4/f1  (.CLK(clk_buf),
    .QN(\c4/n1 ),
    .D(low),
    .SE(se),
    .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_L \c4/f2  (.CLK(clk_buf),
    .QN(\c4/n2 ),
    .D(low),
    .SE(se),
    .SI(\c4/n1 ));
 BUFx2_ASAP7_75t_L scan_out_buffer_4 (.A(\c4/n2 ),
    .Y(scan_out[4]));

 SDFHx1_ASAP7_75t_L \c5/f1  (.CLK(clk_buf),
    .QN(\c5/n1 ),
    .D(low),
    .SE(se),
    .SI(scan_in[5]));
 SDFHx1_ASAP7_75t_L \c5/f2  (.CLK(clk_buf),
    .QN(\c5/n2 ),
    .D(low),
    .SE(se),
    .SI(\c5/n1 ));
 SDFHx1_ASAP7_75t_L \c5/f3  (.CLK(clk_buf),
    .QN(\c5/n3 ),
    .D(low),
    .SE(se),
    .SI(\c5/n2 ));
 BUFx2_ASAP7_75t_L scan_out_buffer_5 (.A(\c5/n3 ),
    .Y(scan_out[5]));

 SDFHx1_ASAP7_75t_L \c6/f1  (.CLK(clk_buf),
    .QN(\c6/n1 ),
    .D(low),
    .SE(se),
    .SI(scan_in[6]));
 SDFHx1_ASAP7_75t_L \c6/f2  (.CLK(clk_buf),
    .QN(\c6/n2 ),
    .D(low),
    .SE(se),
    .SI(\c6/n1 ));
 BUFx2_ASAP7_75t_L scan_out_buffer_6 (.A(\c6/n2 ),
    .Y(scan_out[6]));

 SDFHx1_ASAP7_75t_L \c7/f1  (.CLK(gated_clk),
    .QN(\c7/n1 ),
    .D(low),
    .SE(se),
    .SI(scan_in[7]));
 SDFHx1_ASAP7_75t_L \c7/f2  (.CLK(gated_clk),
    .QN(\c7/n2 ),
    .D(low),
    .SE(se),
    .SI(\c7/n1 ));
 BUFx2_ASAP7_75t_L scan_out_buffer_7 (.A(\c7/n2 ),
    .Y(scan_out[7]));
endmodule

// ---------------------------------------------------------------------
// reset_status_unreset.v  Top netlist whose status_error flop has no reset
// ---------------------------------------------------------------------

module pge_top (axi_arready,
    axi_arvalid,
    axi_rlast,
    axi_rready,
    axi_rvalid,
    bist_done,
    bist_fail,
    bist_start,
    clk,
    pair_cfg,
    pair_ready,
    pair_valid,
    payload_ready,
    payload_valid,
    rst_n,
    scan_en,
    status_error,
    test_mode,
    axi_araddr,
    axi_arburst,
    axi_arid,
    axi_arlen,
    axi_arsize,
    axi_rdata,
    axi_rid,
    axi_rresp,
    pair_data,
    pair_keep,
    payload_data,
    payload_keep,
    scan_in,
    scan_out);
 input axi_arready;
 output axi_arvalid;
 input axi_rlast;
 output axi_rready;
 input axi_rvalid;
 output bist_done;
 output bist_fail;
 input bist_start;
 input clk;
 input pair_cfg;
 output pair_ready;
 input pair_valid;
 input payload_ready;
 output payload_valid;
 input rst_n;
 input scan_en;
 output status_error;
 input test_mode;
 output [39:0] axi_araddr;
 output [1:0] axi_arburst;
 output [6:0] axi_arid;
 output [7:0] axi_arlen;
 output [2:0] axi_arsize;
 input [255:0] axi_rdata;
 input [6:0] axi_rid;
 input [1:0] axi_rresp;
 input [127:0] pair_data;
 input [1:0] pair_keep;
 output [63:0] payload_data;
 output [1:0] payload_keep;
 input [39:0] scan_in;
 output [39:0] scan_out;

 wire clk_buf;
 wire se;
 wire low;
 wire high;
 wire sync_first_n;
 wire sync_first;
 wire sync_second_n;
 wire rst_n_sync;
 wire reset_n_bar;
 wire reset_n;
 wire ready_bar;
 wire arvalid_bar;
 wire rready_bar;
 wire valid_bar;
 wire error_bar;
 wire error_next;
 wire session;
 wire session_bar;
 wire session_set;
 wire session_next;
 wire ready_next;
 wire done_bar;
 wire done_next;
 wire fail_bar;
 wire fail_next;
 wire \chain3/n1 ;
 wire \chain4/n1 ;
 wire \chain5/n1 ;
 wire \chain6/n1 ;
 wire \chain7/n1 ;
 wire net8;
 wire net9;
 wire net40;

 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_0_Left_1 ();
 TIELOx1_ASAP7_75t_L low_tie (.L(low));
 TIEHIx1_ASAP7_75t_L high_tie (.H(high));
 TIEHIx1_ASAP7_75t_L arlen_tie_0 (.H(axi_arlen[0]));
 TIELOx1_ASAP7_75t_L arlen_tie_1 (.L(axi_arlen[1]));
 TIELOx1_ASAP7_75t_L arlen_tie_2 (.L(axi_arlen[2]));
 TIELOx1_ASAP7_75t_L arlen_tie_3 (.L(axi_arlen[3]));
 TIELOx1_ASAP7_75t_L arlen_tie_4 (.L(axi_arlen[4]));
 TIELOx1_ASAP7_75t_L arlen_tie_5 (.L(axi_arlen[5]));
 TIELOx1_ASAP7_75t_L arlen_tie_6 (.L(axi_arlen[6]));
 TIELOx1_ASAP7_75t_L arlen_tie_7 (.L(axi_arlen[7]));
 TIEHIx1_ASAP7_75t_L arsize_tie_0 (.H(axi_arsize[0]));
 TIELOx1_ASAP7_75t_L arsize_tie_1 (.L(axi_arsize[1]));
 TIEHIx1_ASAP7_75t_L arsize_tie_2 (.H(axi_arsize[2]));
 TIEHIx1_ASAP7_75t_L arburst_tie_0 (.H(axi_arburst[0]));
 TIELOx1_ASAP7_75t_L arburst_tie_1 (.L(axi_arburst[1]));
 BUFx4_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(clk_buf));
 BUFx2_ASAP7_75t_R scan_en_buffer (.A(scan_en),
    .Y(se));

 fakeregfile_128x64 \u_reorder_window/g_bank[0].u_ram/u_regfile  (.ren_in(low),
    .rclk(clk_buf),
    .wen_in(low),
    .wclk(clk_buf));
 fakeregfile_128x64 \u_reorder_window/g_bank[1].u_ram/u_regfile  (.ren_in(low),
    .rclk(clk_buf),
    .wen_in(low),
    .wclk(clk_buf));
 fakeregfile_128x64 \u_reorder_window/g_bank[2].u_ram/u_regfile  (.ren_in(low),
    .rclk(clk_buf),
    .wen_in(low),
    .wclk(clk_buf));
 fakeregfile_128x64 \u_reorder_window/g_bank[3].u_ram/u_regfile  (.ren_in(low),
    .rclk(clk_buf),
    .wen_in(low),
    .wclk(clk_buf));
 fakeregfile_128x64 \u_reorder_window/g_bank[4].u_ram/u_regfile  (.ren_in(low),
    .rclk(clk_buf),
    .wen_in(low),
    .wclk(clk_buf));
 fakeregfile_128x64 \u_reorder_window/g_bank[5].u_ram/u_regfile  (.ren_in(low),
    .rclk(clk_buf),
    .wen_in(low),
    .wclk(clk_buf));
 fakeregfile_128x64 \u_reorder_window/g_bank[6].u_ram/u_regfile  (.ren_in(low),
    .rclk(clk_buf),
    .wen_in(low),
    .wclk(clk_buf));
 fakeregfile_128x64 \u_reorder_window/g_bank[7].u_ram/u_regfile  (.ren_in(low),
    .rclk(clk_buf),
    .wen_in(low),
    .wclk(clk_buf));

 DFFASRHQNx1_ASAP7_75t_L \u_reset_control/u_reset_sync/sync_first  (.CLK(clk_buf),
    .D(high),
    .QN(sync_first_n),
    .RESETN(rst_n),
    .SETN(high));
 INVx1_ASAP7_75t_L \u_reset_control/u_reset_sync/first_inv  (.A(sync_first_n),
    .Y(sync_first));
 DFFASRHQNx1_ASAP7_75t_L \u_reset_control/u_reset_sync/sync_second  (.CLK(clk_buf),
    .D(sync_first),
    .QN(sync_second_n),
    .RESETN(rst_n),
    .SETN(high));
 INVx1_ASAP7_75t_L \u_reset_control/u_reset_sync/second_inv  (.A(sync_second_n),
    .Y(rst_n_sync));

 SDFHx1_ASAP7_75t_L \u_reset_control/reset_n  (.CLK(clk_buf),
    .QN(reset_n_bar),
    .D(rst_n_sync),
    .SE(se),
    .SI(scan_in[32]));
 INVx2_ASAP7_75t_L reset_inv (.A(reset_n_bar),
    .Y(reset_n));
 AND2x2_ASAP7_75t_L ready_and (.A(reset_n),
    .B(session_bar),
    .Y(ready_next));
 SDFHx1_ASAP7_75t_L \u_pair_input/pair_ready  (.CLK(clk_buf),
    .QN(ready_bar),
    .D(ready_next),
    .SE(se),
    .SI(reset_n_bar));
 INVx1_ASAP7_75t_L ready_inv (.A(ready_bar),
    .Y(pair_ready));
 SDFHx1_ASAP7_75t_L \u_read_merge/axi_arvalid  (.CLK(clk_buf),
    .QN(arvalid_bar),
    .D(low),
    .SE(se),
    .SI(ready_bar));
 INVx1_ASAP7_75t_L arvalid_inv (.A(arvalid_bar),
    .Y(axi_arvalid));
 BUFx2_ASAP7_75t_L scan_out_buffer_32 (.A(arvalid_bar),
    .Y(scan_out[32]));

 SDFHx1_ASAP7_75t_L \u_response_fanout/axi_rready  (.CLK(clk_buf),
    .QN(rready_bar),
    .D(reset_n),
    .SE(se),
    .SI(scan_in[33]));
 INVx1_ASAP7_75t_L rready_inv (.A(rready_bar),
    .Y(axi_rready));
 SDFHx1_ASAP7_75t_L \u_output_stage/payload_valid  (.CLK(clk_buf),
    .QN(valid_bar),
    .D(low),
    .SE(se),
    .SI(rready_bar));
 INVx1_ASAP7_75t_L valid_inv (.A(valid_bar),
    .Y(payload_valid));
 BUFx2_ASAP7_75t_L scan_out_buffer_33 (.A(valid_bar),
    .Y(scan_out[33]));

 AND2x2_ASAP7_75t_L error_and (.A(high),
    .B(status_error),
    .Y(error_next));
 SDFHx1_ASAP7_75t_L status_error_reg (.CLK(clk_buf),
    .QN(error_bar),
    .D(error_next),
    .SE(se),
    .SI(scan_in[34]));
 INVx1_ASAP7_75t_L error_inv (.A(error_bar),
    .Y(status_error));
 OR2x2_ASAP7_75t_L session_or (.A(bist_start),
    .B(session),
    .Y(session_set));
 AND2x2_ASAP7_75t_L session_and (.A(reset_n),
    .B(session_set),
    .Y(session_next));
 SDFHx1_ASAP7_75t_L \u_bist_control/session  (.CLK(clk_buf),
    .QN(session_bar),
    .D(session_next),
    .SE(se),
    .SI(error_bar));
 INVx1_ASAP7_75t_L session_inv (.A(session_bar),
    .Y(session));
 AND2x2_ASAP7_75t_L done_and (.A(reset_n),
    .B(session),
    .Y(done_next));
 SDFHx1_ASAP7_75t_L \u_bist_control/bist_done  (.CLK(clk_buf),
    .QN(done_bar),
    .D(done_next),
    .SE(se),
    .SI(session_bar));
 INVx1_ASAP7_75t_L done_inv (.A(done_bar),
    .Y(bist_done));
 AND2x2_ASAP7_75t_L fail_and (.A(reset_n),
    .B(bist_fail),
    .Y(fail_next));
 SDFHx1_ASAP7_75t_L \u_bist_control/bist_fail  (.CLK(clk_buf),
    .QN(fail_bar),
    .D(fail_next),
    .SE(se),
    .SI(done_bar));
 INVx1_ASAP7_75t_L fail_inv (.A(fail_bar),
    .Y(bist_fail));
 BUFx2_ASAP7_75t_L scan_out_buffer_34 (.A(fail_bar),
    .Y(scan_out[34]));

 SDFHx1_ASAP7_75t_L \chain3/f1  (.CLK(clk_buf),
    .QN(\chain3/n1 ),
    .D(low),
    .SE(se),
    .SI(scan_in[35]));
 BUFx2_ASAP7_75t_L scan_out_buffer_35 (.A(\chain3/n1 ),
    .Y(scan_out[35]));
 SDFHx1_ASAP7_75t_L \chain4/f1  (.CLK(clk_buf),
    .QN(\chain4/n1 ),
    .D(low),
    .SE(se),
    .SI(scan_in[36]));
 BUFx2_ASAP7_75t_L scan_out_buffer_36 (.A(\chain4/n1 ),
    .Y(scan_out[36]));
 SDFHx1_ASAP7_75t_L \chain5/f1  (.CLK(clk_buf),
    .QN(\chain5/n1 ),
    .D(low),
    .SE(se),
    .SI(scan_in[37]));
 BUFx2_ASAP7_75t_L scan_out_buffer_37 (.A(\chain5/n1 ),
    .Y(scan_out[37]));
 SDFHx1_ASAP7_75t_L \chain6/f1  (.CLK(clk_buf),
    .QN(\chain6/n1 ),
    .D(low),
    .SE(se),
    .SI(scan_in[38]));
 BUFx2_ASAP7_75t_L scan_out_buffer_38 (.A(\chain6/n1 ),
    .Y(scan_out[38]));
 SDFHx1_ASAP7_75t_L \chain7/f1  (.CLK(clk_buf),
    .QN(\chain7/n1 ),
    .D(low),
    .SE(se),
    .SI(scan_in[39]));
 BUFx2_ASAP7_75t_L scan_out_buffer_39 (.A(\chain7/n1 ),
    .Y(scan_out[39]));

 BUFx2_ASAP7_75t_L input8 (.A(scan_in[8]),
    .Y(net8));
 BUFx2_ASAP7_75t_L input9 (.A(scan_in[9]),
    .Y(net9));
 BUFx2_ASAP7_75t_L output40 (.A(net40),
    .Y(scan_out[31]));
 pge_slice u_slice0 (.clk(clk_buf),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({scan_in[7],
    scan_in[6],
    scan_in[5],
    scan_in[4],
    scan_in[3],
    scan_in[2],
    scan_in[1],
    scan_in[0]}),
    .scan_out({scan_out[7],
    scan_out[6],
    scan_out[5],
    scan_out[4],
    scan_out[3],
    scan_out[2],
    scan_out[1],
    scan_out[0]}));
 pge_slice u_slice1 (.clk(clk_buf),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({scan_in[15],
    scan_in[14],
    scan_in[13],
    scan_in[12],
    scan_in[11],
    scan_in[10],
    net9,
    net8}),
    .scan_out({scan_out[15],
    scan_out[14],
    scan_out[13],
    scan_out[12],
    scan_out[11],
    scan_out[10],
    scan_out[9],
    scan_out[8]}));
 pge_slice u_slice2 (.clk(clk_buf),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[23:16]),
    .scan_out(scan_out[23:16]));
 pge_slice u_slice3 (.clk(clk_buf),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({scan_in[31],
    scan_in[30],
    scan_in[29],
    scan_in[28],
    scan_in[27],
    scan_in[26],
    scan_in[25],
    scan_in[24]}),
    .scan_out({net40,
    scan_out[30],
    scan_out[29],
    scan_out[28],
    scan_out[27],
    scan_out[26],
    scan_out[25],
    scan_out[24]}));
endmodule

// ---------------------------------------------------------------------
// pge_top.sv  Payload gather engine top level
// ---------------------------------------------------------------------

module pge_top (
  input  logic         clk,
  input  logic         rst_n,

  // Pair stream, west
  input  logic         pair_valid,
  output logic         pair_ready,
  input  logic [127:0] pair_data,
  input  logic [1:0]   pair_keep,
  input  logic         pair_cfg,

  // AXI4 read master, north
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [39:0]  axi_araddr,
  output logic [6:0]   axi_arid,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [255:0] axi_rdata,
  input  logic [6:0]   axi_rid,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // Payload stream, east
  output logic         payload_valid,
  input  logic         payload_ready,
  output logic [63:0]  payload_data,
  output logic [1:0]   payload_keep,

  // Status
  output logic         status_error,

  // Test and BIST
  input  logic         bist_start,
  output logic         bist_done,
  output logic         bist_fail,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0]  scan_out
);

  // ===================================================================
  // Reset
  // ===================================================================

  logic reset_n;
  logic port_enable;

  pge_reset_control u_reset_control (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .port_enable (port_enable),
    .reset_n     (reset_n)
  );

  // ===================================================================
  // Port handshakes in reset
  // ===================================================================

  // The handshake registers clear only at the second edge after rst_n
  // falls. Each handshake output and the input it pairs with are ANDed
  // with the synchronizer output, which clears at once, so no port offers
  // or completes a transfer from the fall of rst_n to the release.
  logic unit_pair_ready;
  logic unit_axi_arvalid;
  logic unit_axi_rready;
  logic unit_payload_valid;
  logic gated_pair_valid;
  logic gated_axi_arready;
  logic gated_axi_rvalid;
  logic gated_payload_ready;

  assign pair_ready          = unit_pair_ready & port_enable;
  assign axi_arvalid         = unit_axi_arvalid & port_enable;
  assign axi_rready          = unit_axi_rready & port_enable;
  assign payload_valid       = unit_payload_valid & port_enable;
  assign gated_pair_valid    = pair_valid & port_enable;
  assign gated_axi_arready   = axi_arready & port_enable;
  assign gated_axi_rvalid    = axi_rvalid & port_enable;
  assign gated_payload_ready = payload_ready & port_enable;

  // ===================================================================
  // Slice connections
  // ===================================================================

  logic [3:0][1:0]   slice_pair_valid;
  logic [3:0][63:0]  slice_pair_row_id;
  logic [3:0][21:0]  slice_pair_slot;
  logic [3:0][7:0]   slice_pair_bucket;
  logic [3:0]        slice_close_valid;
  logic [3:0]        slice_close_window;
  logic [33:0]       slice_close_base;
  logic [3:0]        slice_drain_done;
  logic [3:0]        slice_drain_half;
  logic [3:0]        slice_req_valid;
  logic [3:0][33:0]  slice_req_line;
  logic [3:0][4:0]   slice_req_slot;
  logic [3:0]        slice_req_credit;
  logic [3:0]        slice_resp_valid;
  logic [3:0][4:0]   slice_resp_slot;
  logic [3:0]        slice_resp_last;
  logic [3:0]        slice_resp_error;
  logic [3:0][255:0] slice_resp_data;
  logic [3:0][1:0]   slice_pay_valid;
  logic [3:0][21:0]  slice_pay_slot;
  logic [3:0][63:0]  slice_pay_data;
  logic [3:0][1:0]   slice_pay_credit;
  logic [3:0]        slice_bist_done;
  logic [3:0]        slice_bist_fail;
  logic [3:0]        retired;
  logic [1:0]        heaviest_slice;
  logic              bist_pulse;

  // ===================================================================
  // Pair input and distributor
  // ===================================================================

  logic         accept;
  logic         in_valid;
  logic         in_cfg;
  logic [1:0]   in_keep;
  logic [127:0] in_data;
  logic         open_ready;
  logic         close_ready;
  logic         near_limit;
  logic         bist_block;
  logic         bist_session;
  logic         close_push;
  logic [10:0]  close_last_slot;
  logic         sequence_error;

  pge_pair_input u_pair_input (
    .clk         (clk),
    .rst_n       (reset_n),
    .pair_valid  (gated_pair_valid),
    .pair_ready  (unit_pair_ready),
    .pair_data   (pair_data),
    .pair_keep   (pair_keep),
    .pair_cfg    (pair_cfg),
    .accept      (accept),
    .in_valid    (in_valid),
    .in_cfg      (in_cfg),
    .in_keep     (in_keep),
    .in_data     (in_data),
    .open_ready  (open_ready),
    .close_ready (close_ready),
    .near_limit  (near_limit),
    .bist_block  (bist_block)
  );

  pge_distributor u_distributor (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .in_valid           (in_valid),
    .in_cfg             (in_cfg),
    .in_keep            (in_keep),
    .in_data            (in_data),
    .open_ready         (open_ready),
    .close_ready        (close_ready),
    .near_limit         (near_limit),
    .drain_done         (slice_drain_done),
    .drain_half         (slice_drain_half),
    .retired            (retired),
    .extracted          (slice_pay_valid),
    .heaviest_slice     (heaviest_slice),
    .close_push         (close_push),
    .close_last_slot    (close_last_slot),
    .sequence_error     (sequence_error),
    .slice_pair_valid   (slice_pair_valid),
    .slice_pair_row_id  (slice_pair_row_id),
    .slice_pair_slot    (slice_pair_slot),
    .slice_pair_bucket  (slice_pair_bucket),
    .slice_close_valid  (slice_close_valid),
    .slice_close_window (slice_close_window),
    .slice_close_base   (slice_close_base)
  );

  // ===================================================================
  // Read merge and response fan-out
  // ===================================================================

  logic response_error;
  logic burst_done;

  pge_read_merge u_read_merge (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .bist_session   (bist_session),
    .req_valid      (slice_req_valid),
    .req_line       (slice_req_line),
    .req_slot       (slice_req_slot),
    .req_credit     (slice_req_credit),
    .heaviest_slice (heaviest_slice),
    .burst_done     (burst_done),
    .axi_arvalid    (unit_axi_arvalid),
    .axi_arready    (gated_axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_arid       (axi_arid),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst)
  );

  pge_response_fanout u_response_fanout (
    .clk            (clk),
    .rst_n          (reset_n),
    .axi_rvalid     (gated_axi_rvalid),
    .axi_rready     (unit_axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rid        (axi_rid),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .response_error (response_error),
    .burst_done     (burst_done),
    .resp_valid     (slice_resp_valid),
    .resp_slot      (slice_resp_slot),
    .resp_last      (slice_resp_last),
    .resp_error     (slice_resp_error),
    .resp_data      (slice_resp_data)
  );

  // ===================================================================
  // Scatter crossbar, reorder window and output stage
  // ===================================================================

  logic [7:0]       write_valid;
  logic [7:0][6:0]  write_row;
  logic [7:0]       write_half;
  logic [7:0][31:0] write_data;
  logic [7:0]       write_hold;
  logic             read_valid;
  logic [9:0]       read_word;
  logic [1:0]       read_halves;
  logic [7:0][63:0] read_data;
  logic             read_advance;
  logic             bank_read_valid;
  logic [9:0]       bank_read_word;
  logic [1:0]       bank_read_halves;
  logic [1:0]       current_valid;
  logic             window_bist_done;
  logic             window_bist_fail;

  pge_scatter_crossbar u_scatter_crossbar (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .pay_valid   (slice_pay_valid),
    .pay_slot    (slice_pay_slot),
    .pay_data    (slice_pay_data),
    .pay_credit  (slice_pay_credit),
    .write_valid (write_valid),
    .write_row   (write_row),
    .write_half  (write_half),
    .write_data  (write_data),
    .write_hold  (write_hold)
  );

  pge_reorder_window u_reorder_window (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .write_valid       (write_valid),
    .write_row         (write_row),
    .write_half        (write_half),
    .write_data        (write_data),
    .write_hold        (write_hold),
    .read_valid        (read_valid),
    .read_word         (read_word),
    .read_halves       (read_halves),
    .read_advance      (read_advance),
    .bank_read_valid   (bank_read_valid),
    .bank_read_word    (bank_read_word),
    .bank_read_halves  (bank_read_halves),
    .read_data         (read_data),
    .current_valid     (current_valid),
    .bist_start        (bist_pulse),
    .bist_done         (window_bist_done),
    .bist_fail         (window_bist_fail)
  );

  pge_output_stage u_output_stage (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .close_push        (close_push),
    .close_last_slot   (close_last_slot),
    .read_valid        (read_valid),
    .read_word         (read_word),
    .read_halves       (read_halves),
    .read_advance      (read_advance),
    .bank_read_valid   (bank_read_valid),
    .bank_read_word    (bank_read_word),
    .bank_read_halves  (bank_read_halves),
    .read_data         (read_data),
    .current_valid     (current_valid),
    .retired           (retired),
    .payload_valid     (unit_payload_valid),
    .payload_ready     (gated_payload_ready),
    .payload_data      (payload_data),
    .payload_keep      (payload_keep)
  );

  // ===================================================================
  // BIST session and status
  // ===================================================================

  pge_bist_control u_bist_control (
    .clk           (clk),
    .rst_n         (reset_n),
    .bist_start    (bist_start),
    .accept        (accept),
    .session_block (bist_block),
    .session       (bist_session),
    .start_pulse   (bist_pulse),
    .window_done   (window_bist_done),
    .window_fail   (window_bist_fail),
    .slice_done    (slice_bist_done),
    .slice_fail    (slice_bist_fail),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status_error <= 1'b0;
    end else if (sequence_error || response_error) begin
      status_error <= 1'b1;
    end
  end

  // ===================================================================
  // Slices
  // ===================================================================

  // The flow stitches the top's own chains onto scan_out[39:32]
  assign scan_out[39:32] = 8'd0;

  pge_slice u_slice0 (
    .clk          (clk),
    .rst_n        (reset_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:0]),
    .scan_out     (scan_out[7:0]),
    .pair_valid   (slice_pair_valid[0]),
    .pair_row_id  (slice_pair_row_id[0]),
    .pair_slot    (slice_pair_slot[0]),
    .pair_bucket  (slice_pair_bucket[0]),
    .close_valid  (slice_close_valid[0]),
    .close_window (slice_close_window),
    .close_base   (slice_close_base),
    .drain_done   (slice_drain_done[0]),
    .drain_half   (slice_drain_half[0]),
    .req_valid    (slice_req_valid[0]),
    .req_line     (slice_req_line[0]),
    .req_slot     (slice_req_slot[0]),
    .req_credit   (slice_req_credit[0]),
    .resp_valid   (slice_resp_valid[0]),
    .resp_slot    (slice_resp_slot[0]),
    .resp_last    (slice_resp_last[0]),
    .resp_error   (slice_resp_error[0]),
    .resp_data    (slice_resp_data[0]),
    .pay_valid    (slice_pay_valid[0]),
    .pay_slot     (slice_pay_slot[0]),
    .pay_data     (slice_pay_data[0]),
    .pay_credit   (slice_pay_credit[0]),
    .retired      (retired),
    .bist_start   (bist_pulse),
    .bist_done    (slice_bist_done[0]),
    .bist_fail    (slice_bist_fail[0])
  );

  pge_slice u_slice1 (
    .clk          (clk),
    .rst_n        (reset_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:8]),
    .scan_out     (scan_out[15:8]),
    .pair_valid   (slice_pair_valid[1]),
    .pair_row_id  (slice_pair_row_id[1]),
    .pair_slot    (slice_pair_slot[1]),
    .pair_bucket  (slice_pair_bucket[1]),
    .close_valid  (slice_close_valid[1]),
    .close_window (slice_close_window),
    .close_base   (slice_close_base),
    .drain_done   (slice_drain_done[1]),
    .drain_half   (slice_drain_half[1]),
    .req_valid    (slice_req_valid[1]),
    .req_line     (slice_req_line[1]),
    .req_slot     (slice_req_slot[1]),
    .req_credit   (slice_req_credit[1]),
    .resp_valid   (slice_resp_valid[1]),
    .resp_slot    (slice_resp_slot[1]),
    .resp_last    (slice_resp_last[1]),
    .resp_error   (slice_resp_error[1]),
    .resp_data    (slice_resp_data[1]),
    .pay_valid    (slice_pay_valid[1]),
    .pay_slot     (slice_pay_slot[1]),
    .pay_data     (slice_pay_data[1]),
    .pay_credit   (slice_pay_credit[1]),
    .retired      (retired),
    .bist_start   (bist_pulse),
    .bist_done    (slice_bist_done[1]),
    .bist_fail    (slice_bist_fail[1])
  );

  pge_slice u_slice2 (
    .clk          (clk),
    .rst_n        (reset_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:16]),
    .scan_out     (scan_out[23:16]),
    .pair_valid   (slice_pair_valid[2]),
    .pair_row_id  (slice_pair_row_id[2]),
    .pair_slot    (slice_pair_slot[2]),
    .pair_bucket  (slice_pair_bucket[2]),
    .close_valid  (slice_close_valid[2]),
    .close_window (slice_close_window),
    .close_base   (slice_close_base),
    .drain_done   (slice_drain_done[2]),
    .drain_half   (slice_drain_half[2]),
    .req_valid    (slice_req_valid[2]),
    .req_line     (slice_req_line[2]),
    .req_slot     (slice_req_slot[2]),
    .req_credit   (slice_req_credit[2]),
    .resp_valid   (slice_resp_valid[2]),
    .resp_slot    (slice_resp_slot[2]),
    .resp_last    (slice_resp_last[2]),
    .resp_error   (slice_resp_error[2]),
    .resp_data    (slice_resp_data[2]),
    .pay_valid    (slice_pay_valid[2]),
    .pay_slot     (slice_pay_slot[2]),
    .pay_data     (slice_pay_data[2]),
    .pay_credit   (slice_pay_credit[2]),
    .retired      (retired),
    .bist_start   (bist_pulse),
    .bist_done    (slice_bist_done[2]),
    .bist_fail    (slice_bist_fail[2])
  );

  pge_slice u_slice3 (
    .clk          (clk),
    .rst_n        (reset_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:24]),
    .scan_out     (scan_out[31:24]),
    .pair_valid   (slice_pair_valid[3]),
    .pair_row_id  (slice_pair_row_id[3]),
    .pair_slot    (slice_pair_slot[3]),
    .pair_bucket  (slice_pair_bucket[3]),
    .close_valid  (slice_close_valid[3]),
    .close_window (slice_close_window),
    .close_base   (slice_close_base),
    .drain_done   (slice_drain_done[3]),
    .drain_half   (slice_drain_half[3]),
    .req_valid    (slice_req_valid[3]),
    .req_line     (slice_req_line[3]),
    .req_slot     (slice_req_slot[3]),
    .req_credit   (slice_req_credit[3]),
    .resp_valid   (slice_resp_valid[3]),
    .resp_slot    (slice_resp_slot[3]),
    .resp_last    (slice_resp_last[3]),
    .resp_error   (slice_resp_error[3]),
    .resp_data    (slice_resp_data[3]),
    .pay_valid    (slice_pay_valid[3]),
    .pay_slot     (slice_pay_slot[3]),
    .pay_data     (slice_pay_data[3]),
    .pay_credit   (slice_pay_credit[3]),
    .retired      (retired),
    .bist_start   (bist_pulse),
    .bist_done    (slice_bist_done[3]),
    .bist_fail    (slice_bist_fail[3])
  );

endmodule

// ---------------------------------------------------------------------
// pge_slice.sv  Slice partition of the payload gather engine
// ---------------------------------------------------------------------

module pge_slice
  import pge_slice_pkg::*;
#(
  parameter int WAIT_DEPTH = 96
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]    scan_out,

  // Pairs and window closes
  input  logic [1:0]    pair_valid,
  input  logic [63:0]   pair_row_id,
  input  logic [21:0]   pair_slot,
  input  logic [7:0]    pair_bucket,
  input  logic          close_valid,
  input  logic [3:0]    close_window,
  input  logic [33:0]   close_base,
  output logic          drain_done,
  output logic          drain_half,

  // Line requests and responses
  output logic          req_valid,
  output logic [33:0]   req_line,
  output logic [4:0]    req_slot,
  input  logic          req_credit,
  input  logic          resp_valid,
  input  logic [4:0]    resp_slot,
  input  logic          resp_last,
  input  logic          resp_error,
  input  logic [255:0]  resp_data,

  // Payloads
  output logic [1:0]    pay_valid,
  output logic [21:0]   pay_slot,
  output logic [63:0]   pay_data,
  input  logic [1:0]    pay_credit,
  input  logic [3:0]    retired,

  // BIST
  input  logic          bist_start,
  output logic          bist_done,
  output logic          bist_fail
);

  // ===================================================================
  // Reset and input registers
  // ===================================================================

  logic          rst_n_q;
  logic          reset_n;

  logic [1:0]    pair_valid_q;
  logic [63:0]   pair_row_id_q;
  logic [21:0]   pair_slot_q;
  logic [7:0]    pair_bucket_q;
  logic          close_valid_q;
  logic [3:0]    close_window_q;
  logic [33:0]   close_base_q;
  logic          req_credit_q;
  logic          resp_valid_q;
  logic [4:0]    resp_slot_q;
  logic          resp_last_q;
  logic          resp_error_q;
  logic [255:0]  resp_data_q;
  logic [1:0]    pay_credit_q;
  logic [3:0]    retired_q;
  logic          bist_start_q;

  // The reset register is a scan flop, so the tester sets the slice's
  // reset through the chain, and test_mode needs no bypass here.
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset_n = rst_n_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pair_valid_q <= 2'b00;
      close_valid_q <= 1'b0;
      req_credit_q <= 1'b0;
      resp_valid_q <= 1'b0;
      pay_credit_q <= 2'b00;
      retired_q <= 4'd0;
      bist_start_q <= 1'b0;
    end else begin
      pair_valid_q <= pair_valid;
      close_valid_q <= close_valid;
      req_credit_q <= req_credit;
      resp_valid_q <= resp_valid;
      pay_credit_q <= pay_credit;
      retired_q <= retired;
      bist_start_q <= bist_start;
    end
  end

  always_ff @(posedge clk) begin
    pair_row_id_q <= pair_row_id;
    pair_slot_q <= pair_slot;
    pair_bucket_q <= pair_bucket;
    close_window_q <= close_window;
    close_base_q <= close_base;
    resp_slot_q <= resp_slot;
    resp_last_q <= resp_last;
    resp_error_q <= resp_error;
    resp_data_q <= resp_data;
  end

  // Chains are stitched after synthesis
  assign scan_out = 8'd0;

  // ===================================================================
  // Bucket writer and bucket store
  // ===================================================================

  logic [3:0]        open_window;
  logic              pair_half;
  logic [31:0]       tail_valid;
  logic [31:0][8:0]  tail_entry;
  logic              tail_clear;
  logic              tail_clear_half;
  logic [3:0]        tail_clear_bucket;
  logic              bucket_read_valid;
  logic [1:0]        bucket_read_bank;
  logic [7:0]        bucket_read_row;
  logic [3:0]        bank_busy;
  logic [3:0]        bucket_ce;
  logic [3:0]        bucket_we;
  logic [3:0][7:0]   bucket_addr;
  logic [3:0][63:0]  bucket_wdata;
  logic [3:0][63:0]  bucket_rdata;

  logic [3:0]        bist_bucket_active;
  logic [3:0]        bist_bucket_ce;
  logic [3:0]        bist_bucket_we;
  logic [3:0][7:0]   bist_bucket_addr;
  logic [3:0][63:0]  bist_bucket_wdata;

  pge_bucket_writer u_writer (
    .clk               (clk),
    .rst_n             (reset_n),
    .pair_valid        (pair_valid_q),
    .pair_row_id       (pair_row_id_q),
    .pair_slot         (pair_slot_q),
    .pair_bucket       (pair_bucket_q),
    .close_valid       (close_valid_q),
    .open_window       (open_window),
    .pair_half         (pair_half),
    .tail_valid        (tail_valid),
    .tail_entry        (tail_entry),
    .tail_clear        (tail_clear),
    .tail_clear_half   (tail_clear_half),
    .tail_clear_bucket (tail_clear_bucket),
    .read_valid        (bucket_read_valid),
    .read_bank         (bucket_read_bank),
    .read_row          (bucket_read_row),
    .bank_busy         (bank_busy),
    .ram_ce            (bucket_ce),
    .ram_we            (bucket_we),
    .ram_addr          (bucket_addr),
    .ram_wdata         (bucket_wdata)
  );

  pge_bucket_store u_bucket_store (
    .clk         (clk),
    .ram_ce      (bucket_ce),
    .ram_we      (bucket_we),
    .ram_addr    (bucket_addr),
    .ram_wdata   (bucket_wdata),
    .ram_rdata   (bucket_rdata),
    .bist_active (bist_bucket_active),
    .bist_ce     (bist_bucket_ce),
    .bist_we     (bist_bucket_we),
    .bist_addr   (bist_bucket_addr),
    .bist_wdata  (bist_bucket_wdata)
  );

  // ===================================================================
  // Drainer and skid buffer
  // ===================================================================

  logic              drained_valid;
  line_pair_t        drained_pair;
  logic [1:0]        skid_count;
  logic              skid_valid;
  line_pair_t        skid_pair;
  logic              skid_take;
  logic              draining;
  logic              draining_half;

  pge_drainer u_drainer (
    .clk               (clk),
    .rst_n             (reset_n),
    .close_valid       (close_valid_q),
    .close_window      (close_window_q),
    .close_base        (close_base_q),
    .close_half        (open_window[0]),
    .tail_valid        (tail_valid),
    .tail_entry        (tail_entry),
    .tail_clear        (tail_clear),
    .tail_clear_half   (tail_clear_half),
    .tail_clear_bucket (tail_clear_bucket),
    .bank_busy         (bank_busy),
    .read_valid        (bucket_read_valid),
    .read_bank         (bucket_read_bank),
    .read_row          (bucket_read_row),
    .ram_rdata         (bucket_rdata),
    .skid_count        (skid_count),
    .pair_valid        (drained_valid),
    .pair              (drained_pair),
    .drain_done        (drain_done),
    .drain_half        (drain_half),
    .draining          (draining),
    .draining_half     (draining_half)
  );

  pge_skid_buffer #(
    .WIDTH ($bits(line_pair_t))
  ) u_skid (
    .clk       (clk),
    .rst_n     (reset_n),
    .in_valid  (drained_valid),
    .in_data   (drained_pair),
    .out_valid (skid_valid),
    .out_data  (skid_pair),
    .out_take  (skid_take),
    .count     (skid_count)
  );

  // ===================================================================
  // Coalescer and request path
  // ===================================================================

  logic              wait_full;
  logic              decided_valid;
  wait_entry_t       decided_entry;
  logic              decided_alloc;
  logic              release_valid;
  logic [4:0]        release_slot;
  logic [1:0]        release_count;
  logic [31:0]       line_complete;
  logic [31:0][33:0] tag;

  pge_coalescer #(
    .WAIT_DEPTH (WAIT_DEPTH)
  ) u_coalescer (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .in_valid      (skid_valid),
    .in_pair       (skid_pair),
    .in_take       (skid_take),
    .wait_full     (wait_full),
    .decided_valid (decided_valid),
    .decided_entry (decided_entry),
    .decided_alloc (decided_alloc),
    .resp_valid    (resp_valid_q),
    .resp_slot     (resp_slot_q),
    .resp_last     (resp_last_q),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .release_count (release_count),
    .line_complete (line_complete),
    .tag           (tag)
  );

  pge_request_path u_request (
    .clk         (clk),
    .rst_n       (reset_n),
    .alloc_valid (decided_alloc),
    .alloc_slot  (decided_entry.slot),
    .tag         (tag),
    .req_credit  (req_credit_q),
    .req_valid   (req_valid),
    .req_line    (req_line),
    .req_slot    (req_slot),
    .resp_valid  (resp_valid_q),
    .resp_slot   (resp_slot_q)
  );

  // ===================================================================
  // Waiting-pair queue, staging buffer and extractor
  // ===================================================================

  logic              bypass_taken;
  logic [1:0]        head_valid;
  wait_entry_t [1:0] head_entry;
  logic [1:0]        pop_count;
  logic              staging_read_valid;
  logic [5:0]        staging_read_row;
  logic [255:0]      staging_rdata;

  logic              bist_staging_active;
  logic              bist_staging_ce;
  logic              bist_staging_we;
  logic [5:0]        bist_staging_addr;
  logic [255:0]      bist_staging_wdata;

  pge_wait_queue #(
    .DEPTH (WAIT_DEPTH)
  ) u_wait_queue (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .push       (decided_valid && !bypass_taken),
    .push_entry (decided_entry),
    .reserve    (decided_valid),
    .full       (wait_full),
    .head_valid (head_valid),
    .head_entry (head_entry),
    .pop_count  (pop_count)
  );

  pge_staging_buffer u_staging (
    .clk         (clk),
    .resp_valid  (resp_valid_q),
    .resp_slot   (resp_slot_q),
    .resp_last   (resp_last_q),
    .resp_error  (resp_error_q),
    .resp_data   (resp_data_q),
    .read_valid  (staging_read_valid),
    .read_row    (staging_read_row),
    .read_data   (staging_rdata),
    .bist_active (bist_staging_active),
    .bist_ce     (bist_staging_ce),
    .bist_we     (bist_staging_we),
    .bist_addr   (bist_staging_addr),
    .bist_wdata  (bist_staging_wdata)
  );

  pge_extractor u_extractor (
    .clk           (clk),
    .rst_n         (reset_n),
    .head_valid    (head_valid),
    .head_entry    (head_entry),
    .pop_count     (pop_count),
    .bypass_valid  (decided_valid),
    .bypass_entry  (decided_entry),
    .bypass_taken  (bypass_taken),
    .line_complete (line_complete),
    .retired       (retired_q),
    .write_busy    (resp_valid_q),
    .read_valid    (staging_read_valid),
    .read_row      (staging_read_row),
    .read_data     (staging_rdata),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .release_count (release_count),
    .pay_credit    (pay_credit_q),
    .pay_valid     (pay_valid),
    .pay_slot      (pay_slot),
    .pay_data      (pay_data)
  );

  // ===================================================================
  // BIST
  // ===================================================================

  pge_slice_bist u_bist (
    .clk            (clk),
    .rst_n          (reset_n),
    .start          (bist_start_q),
    .bucket_active  (bist_bucket_active),
    .bucket_ce      (bist_bucket_ce),
    .bucket_we      (bist_bucket_we),
    .bucket_addr    (bist_bucket_addr),
    .bucket_wdata   (bist_bucket_wdata),
    .bucket_rdata   (bucket_rdata),
    .staging_active (bist_staging_active),
    .staging_ce     (bist_staging_ce),
    .staging_we     (bist_staging_we),
    .staging_addr   (bist_staging_addr),
    .staging_wdata  (bist_staging_wdata),
    .staging_rdata  (staging_rdata),
    .done           (bist_done),
    .fail           (bist_fail)
  );

  // ===================================================================
  // Port assertions
  // ===================================================================

`ifndef SYNTHESIS
  // The checks start after the first reset, so that a random start state
  // is not reported. A reset counts once it has been low for three edges,
  // because the reset registers ahead of this one can give a pulse of one
  // or two cycles from a random start.
  logic       reset_seen;
  logic [1:0] reset_edges;

  initial begin
    reset_seen  = 1'b0;
    reset_edges = 2'd0;
  end

  always @(posedge clk) begin
    if (reset_n) begin
      reset_edges <= 2'd0;
    end else if (reset_edges != 2'd3) begin
      reset_edges <= reset_edges + 2'd1;
    end
    if (!reset_n && reset_edges >= 2'd2) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset_seen && reset_n) begin
      // The slice's own window count follows the closes
      if (close_valid_q) begin
        assert (close_window_q == open_window);
      end

      // No pair lands in a bucket half that is still being drained
      if (|pair_valid_q && draining) begin
        assert (pair_half != draining_half);
      end
    end
  end
`endif

endmodule

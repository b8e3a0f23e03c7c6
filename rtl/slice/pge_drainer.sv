// ---------------------------------------------------------------------
// pge_drainer.sv  Walks a closed window's buckets through the links
// ---------------------------------------------------------------------

module pge_drainer
  import pge_slice_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Window closes from the slice input registers
  input  logic              close_valid,
  input  logic [3:0]        close_window,
  input  logic [33:0]       close_base,
  input  logic              close_half,

  // Tail pointers of the bucket writer, indexed {half, bucket}
  input  logic [31:0]       tail_valid,
  input  logic [31:0][8:0]  tail_entry,
  output logic              tail_clear,
  output logic              tail_clear_half,
  output logic [3:0]        tail_clear_bucket,

  // Bucket store reads
  input  logic [3:0]        bank_busy,
  output logic              read_valid,
  output logic [1:0]        read_bank,
  output logic [7:0]        read_row,
  input  logic [3:0][63:0]  ram_rdata,

  // Drained pairs toward the skid buffer
  input  logic [1:0]        skid_count,
  output logic              pair_valid,
  output line_pair_t        pair,

  // Window drained
  output logic              drain_done,
  output logic              drain_half,
  output logic              draining,
  output logic              draining_half
);

  logic [1:0]         pending_q;
  logic [1:0][3:0]    window_q;
  logic [1:0][33:0]   base_q;
  logic               half_q;
  logic               draining_q;
  logic               inflight_q;
  logic [1:0]         inflight_bank_q;
  logic               next_valid_q;
  logic [8:0]         next_entry_q;
  logic               drain_done_q;
  logic               drain_half_q;

  logic [63:0]        read_word;
  logic [8:0]         link;
  logic               link_last;
  logic [15:0]        half_tail_valid;
  logic [3:0]         first_bucket;
  logic               any_tail;
  logic [8:0]         candidate;
  logic               candidate_valid;
  logic               take_tail;
  logic               room;
  logic               issue;
  logic               finish;

  // Closed windows, at most one per half
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= '0;
    end else begin
      if (finish) begin
        pending_q[half_q] <= 1'b0;
      end
      if (close_valid) begin
        pending_q[close_half] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (close_valid) begin
      window_q[close_half] <= close_window;
      base_q[close_half] <= close_base;
    end
  end

  // Entry read in the previous cycle
  assign read_word = ram_rdata[inflight_bank_q];
  assign link = read_word[ENTRY_LINK_LSB +: 9];
  assign link_last = read_word[ENTRY_LAST_BIT];

  // Lowest bucket not yet started
  always_comb begin
    half_tail_valid = tail_valid[16*half_q +: 16];
    first_bucket = 4'd0;
    for (int bucket = 15; bucket >= 0; bucket--) begin
      if (half_tail_valid[bucket]) begin
        first_bucket = 4'(bucket);
      end
    end
  end

  assign any_tail = |half_tail_valid;

  // Next entry to read: the link just read, a saved pointer or a bucket tail
  always_comb begin
    candidate = tail_entry[{half_q, first_bucket}];
    candidate_valid = draining_q && any_tail;
    take_tail = candidate_valid;
    if (inflight_q && !link_last) begin
      candidate = link;
      candidate_valid = 1'b1;
      take_tail = 1'b0;
    end else if (next_valid_q) begin
      candidate = next_entry_q;
      candidate_valid = 1'b1;
      take_tail = 1'b0;
    end
  end

  // The skid buffer's room comes from registers only, so a coalescer
  // stall never reaches the SRAM pins in the cycle it is computed.
  assign room = {1'b0, skid_count} + {2'b00, inflight_q} <= 3'd1;
  assign issue = candidate_valid && room && !bank_busy[candidate[1:0]];
  assign finish = draining_q && !candidate_valid;

  assign read_valid = issue;
  assign read_bank = candidate[1:0];
  assign read_row = {half_q, candidate[8:2]};

  assign tail_clear = take_tail;
  assign tail_clear_half = half_q;
  assign tail_clear_bucket = first_bucket;

  // Walk state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_q <= 1'b0;
      draining_q <= 1'b0;
      inflight_q <= 1'b0;
      next_valid_q <= 1'b0;
      drain_done_q <= 1'b0;
      drain_half_q <= 1'b0;
    end else begin
      inflight_q <= issue;
      next_valid_q <= candidate_valid && !issue;
      drain_done_q <= finish;
      if (finish) begin
        drain_half_q <= half_q;
        draining_q <= 1'b0;
        half_q <= ~half_q;
      end else if (pending_q[half_q] || (close_valid && close_half == half_q)) begin
        draining_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    inflight_bank_q <= candidate[1:0];
    next_entry_q <= candidate;
  end

  assign drain_done = drain_done_q;
  assign drain_half = drain_half_q;
  assign draining = draining_q;
  assign draining_half = half_q;

  // Drained pair, with the line address formed one stage ahead of the compare
  assign pair_valid = inflight_q;
  assign pair.window = window_q[half_q];
  assign pair.reorder = read_word[ENTRY_SLOT_LSB +: 11];
  assign pair.word = read_word[ENTRY_ROW_LSB +: 4];
  assign pair.line = base_q[half_q] + {6'd0, read_word[ENTRY_ROW_LSB + 4 +: 28]};

  // Windows close in turn on the two halves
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
    if (rst_n) begin
      reset_edges <= 2'd0;
    end else if (reset_edges != 2'd3) begin
      reset_edges <= reset_edges + 2'd1;
    end
    if (!rst_n && reset_edges >= 2'd2) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset_seen && rst_n && close_valid) begin
      assert (!pending_q[close_half]);
    end
  end
`endif

endmodule

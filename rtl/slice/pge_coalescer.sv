// ---------------------------------------------------------------------
// pge_coalescer.sv  Line coalescer with one-cycle tag compare
// ---------------------------------------------------------------------

module pge_coalescer
  import pge_slice_pkg::*;
#(
  parameter int WAIT_DEPTH = 96
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Drained pairs from the skid buffer
  input  logic               in_valid,
  input  line_pair_t         in_pair,
  output logic               in_take,

  // Decision register toward the queue, the extractor and the request path
  input  logic               wait_full,
  output logic               decided_valid,
  output wait_entry_t        decided_entry,
  output logic               decided_alloc,

  // Response beats from the slice input registers
  input  logic               resp_valid,
  input  logic [4:0]         resp_slot,
  input  logic               resp_last,

  // Extracted pairs
  input  logic               release_valid,
  input  logic [4:0]         release_slot,
  input  logic [1:0]         release_count,

  // Slot state
  output logic [31:0]        line_complete,
  output logic [31:0][33:0]  tag
);

  localparam int COUNT_BITS = $clog2(WAIT_DEPTH + 4);

  logic                      compare_valid_q;
  line_pair_t                compare_q;
  logic [31:0][33:0]         tag_q;
  logic [31:0]               open_q;
  logic [31:0]               first_beat_q;
  logic [31:0]               last_beat_q;
  logic [31:0][COUNT_BITS-1:0] waiting_q;
  logic                      decided_valid_q;
  wait_entry_t               decided_q;
  logic                      decided_alloc_q;

  logic [33:0]               compare_line;
  logic [4:0]                decided_slot;
  logic [31:0]               hit;
  logic                      any_hit;
  logic [4:0]                hit_slot;
  logic [4:0]                free_slot;
  logic                      any_free;
  logic                      stall;
  logic                      advance;
  logic                      allocate;
  logic [31:0]               alloc;
  logic [31:0]               decided_match;
  logic [31:0]               release_match;
  logic [31:0]               free_now;
  logic [31:0]               tag_clk;

  // Compare register, loaded from the skid buffer
  assign in_take = in_valid && (!compare_valid_q || advance);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid_q <= 1'b0;
    end else if (!compare_valid_q || advance) begin
      compare_valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_take) begin
      compare_q <= in_pair;
    end
  end

  // Flat compare against every open tag
  assign compare_line = compare_q.line;

  always_comb begin
    for (int slot = 0; slot < 32; slot++) begin
      hit[slot] = open_q[slot] && tag_q[slot] == compare_line;
    end
  end

  assign any_hit = |hit;

  always_comb begin
    hit_slot = 5'd0;
    for (int slot = 0; slot < 32; slot++) begin
      hit_slot = hit_slot | (hit[slot] ? 5'(slot) : 5'd0);
    end
  end

  // Lowest free slot, from registers only
  always_comb begin
    free_slot = 5'd0;
    for (int slot = 31; slot >= 0; slot--) begin
      if (!open_q[slot]) begin
        free_slot = 5'(slot);
      end
    end
  end

  assign any_free = !(&open_q);

  // Decision: merge, allocate or stall
  assign stall = wait_full || (!any_hit && !any_free);
  assign advance = compare_valid_q && !stall;
  assign allocate = advance && !any_hit;

  always_comb begin
    for (int slot = 0; slot < 32; slot++) begin
      alloc[slot] = allocate && free_slot == 5'(slot);
    end
  end

  // Everything after the decision is registered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decided_valid_q <= 1'b0;
      decided_alloc_q <= 1'b0;
    end else begin
      decided_valid_q <= advance;
      decided_alloc_q <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      decided_q.slot <= any_hit ? hit_slot : free_slot;
      decided_q.word <= compare_q.word;
      decided_q.reorder <= compare_q.reorder;
      decided_q.window <= compare_q.window;
    end
  end

  assign decided_valid = decided_valid_q;
  assign decided_entry = decided_q;
  assign decided_alloc = decided_alloc_q;

  // Tag table, each entry on its own gated clock
  for (genvar slot = 0; slot < 32; slot++) begin : g_tag
    logic [33:0] entry_q;

    pge_clock_gate u_gate (
      .clk         (clk),
      .enable      (alloc[slot]),
      .test_enable (scan_en),
      .gclk        (tag_clk[slot])
    );

    always_ff @(posedge tag_clk[slot]) begin
      entry_q <= compare_line;
    end

    assign tag_q[slot] = entry_q;
  end

  assign tag = tag_q;

  assign decided_slot = decided_q.slot;

  // A slot is freed once both beats are in and its last pair is out.
  // A pair that matches it in the same cycle keeps it open.
  always_comb begin
    for (int slot = 0; slot < 32; slot++) begin
      decided_match[slot] = decided_valid_q && decided_slot == 5'(slot);
      release_match[slot] = release_valid && release_slot == 5'(slot);
      free_now[slot] = open_q[slot]
                    && last_beat_q[slot]
                    && waiting_q[slot] == '0
                    && !decided_match[slot]
                    && !(compare_valid_q && hit[slot]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= '0;
      first_beat_q <= '0;
      last_beat_q <= '0;
      waiting_q <= '0;
    end else begin
      for (int slot = 0; slot < 32; slot++) begin
        open_q[slot] <= alloc[slot] || (open_q[slot] && !free_now[slot]);
        if (free_now[slot]) begin
          first_beat_q[slot] <= 1'b0;
          last_beat_q[slot] <= 1'b0;
        end else if (resp_valid && resp_slot == 5'(slot)) begin
          first_beat_q[slot] <= first_beat_q[slot] || !resp_last;
          last_beat_q[slot] <= last_beat_q[slot] || resp_last;
        end
        waiting_q[slot] <= waiting_q[slot]
                         + COUNT_BITS'(decided_match[slot])
                         - (release_match[slot] ? COUNT_BITS'(release_count) : '0);
      end
    end
  end

  assign line_complete = last_beat_q;

  // ===================================================================
  // Assertions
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
    if (reset_seen && rst_n) begin
      // Open tags are unique
      if (compare_valid_q) begin
        assert ((hit & (hit - 32'd1)) == 32'd0);
      end

      // A response beat arrives only for a slot that waits for that beat
      if (resp_valid) begin
        assert (open_q[resp_slot]);
        assert (resp_last ? first_beat_q[resp_slot] && !last_beat_q[resp_slot]
                          : !first_beat_q[resp_slot]);
      end

      if (release_valid) begin
        assert (waiting_q[release_slot] >= COUNT_BITS'(release_count));
      end
    end
  end
`endif

endmodule

// ---------------------------------------------------------------------
// pge_request_queue.sv  Four-entry line request queue of one slice
// ---------------------------------------------------------------------

module pge_request_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Slice request port
  input  logic        push,
  input  logic [33:0] push_line,
  input  logic [4:0]  push_slot,
  output logic        credit,

  // Head toward the arbiter
  output logic        head_valid,
  output logic [33:0] head_line,
  output logic [4:0]  head_slot,
  input  logic        pop
);

  logic [3:0][38:0] entry;
  logic [1:0]       write_pointer_q;
  logic [1:0]       read_pointer_q;
  logic [2:0]       count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= 2'd0;
      read_pointer_q  <= 2'd0;
      count_q         <= 3'd0;
      credit          <= 1'b0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + 2'd1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 2'd1;
      end
      count_q <= count_q + {2'd0, push} - {2'd0, pop};
      credit  <= pop;
    end
  end

  // Storage, one clock gate per entry
  for (genvar index = 0; index < 4; index++) begin : g_entry
    logic        gclk;
    logic [38:0] entry_q;

    pge_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (push && write_pointer_q == 2'(index)),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      entry_q <= {push_line, push_slot};
    end

    assign entry[index] = entry_q;
  end

  // Head as an AND-OR over the decoded read pointer
  logic [38:0] head;

  always_comb begin
    head = 39'd0;
    for (int index = 0; index < 4; index++) begin
      head = head | ({39{read_pointer_q == 2'(index)}} & entry[index]);
    end
  end

  assign head_valid             = (count_q != 3'd0);
  assign {head_line, head_slot} = head;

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
      assert (!(push && count_q == 3'd4));
    end
  end
`endif

endmodule

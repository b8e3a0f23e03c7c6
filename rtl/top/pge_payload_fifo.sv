// ---------------------------------------------------------------------
// pge_payload_fifo.sv  Four-entry payload queue of one crossbar input
// ---------------------------------------------------------------------

module pge_payload_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Payload from the slice lane
  input  logic        push,
  input  logic [10:0] push_slot,
  input  logic [31:0] push_data,

  // Head entry toward the bank arbiters
  output logic        head_valid,
  output logic [2:0]  head_bank,
  output logic [6:0]  head_row,
  output logic        head_half,
  output logic [31:0] head_data,
  input  logic        pop,
  output logic        credit
);

  localparam int DEPTH = 4;

  logic [1:0] write_pointer_q;
  logic [1:0] read_pointer_q;
  logic [2:0] count_q;
  logic [2:0] count_next;

  logic [DEPTH-1:0][42:0] entry;

  // Bank and word of the slot
  logic [2:0] push_bank;

  assign push_bank = push_slot[3:1] ^ push_slot[6:4] ^ push_slot[9:7];

  // Storage, one clock gate per entry
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        gclk;
    logic [42:0] entry_q;

    pge_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (push && write_pointer_q == 2'(index)),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      entry_q <= {push_bank, push_slot[10:4], push_slot[0], push_data};
    end

    assign entry[index] = entry_q;
  end

  // Pointers
  assign count_next = count_q + {2'd0, push} - {2'd0, pop};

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
      count_q <= count_next;
      credit  <= pop;
    end
  end

  // Head as an AND-OR over the decoded read pointer
  logic [42:0] head;
  logic [42:0] after_head;

  always_comb begin
    head       = 43'd0;
    after_head = 43'd0;
    for (int index = 0; index < DEPTH; index++) begin
      head       = head | ({43{read_pointer_q == 2'(index)}} & entry[index]);
      after_head = after_head | ({43{read_pointer_q + 2'd1 == 2'(index)}} & entry[index]);
    end
  end

  assign {head_row, head_half, head_data} = head[39:0];

  // The head's valid bit and bank, which start the bank arbitration, are
  // kept in registers of their own, so that the request reaches the
  // arbiters across the spine without the read pointer's multiplexer.
  logic       head_valid_q;
  logic [2:0] head_bank_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
    end else begin
      head_valid_q <= (count_next != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (pop && count_q >= 3'd2) begin
      head_bank_q <= after_head[42:40];
    end else if ((pop && count_q == 3'd1) || count_q == 3'd0) begin
      head_bank_q <= push_bank;
    end
  end

  assign head_valid = head_valid_q;
  assign head_bank  = head_bank_q;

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
      assert (!(pop && count_q == 3'd0));
      assert (head_valid_q == (count_q != 3'd0));
      if (count_q != 3'd0) begin
        assert (head_bank_q == head[42:40]);
      end
    end
  end
`endif

endmodule

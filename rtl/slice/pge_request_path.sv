// ---------------------------------------------------------------------
// pge_request_path.sv  Line read requests under credits
// ---------------------------------------------------------------------

module pge_request_path (
  input  logic               clk,
  input  logic               rst_n,

  // Allocations from the coalescer's decision register
  input  logic               alloc_valid,
  input  logic [4:0]         alloc_slot,
  input  logic [31:0][33:0]  tag,

  // Request port
  input  logic               req_credit,
  output logic               req_valid,
  output logic [33:0]        req_line,
  output logic [4:0]         req_slot,

  // Response beats, checked against the requests sent
  input  logic               resp_valid,
  input  logic [4:0]         resp_slot
);

  logic [2:0]         credit_q;
  logic [4:0]         fifo_q [32];
  logic [4:0]         read_ptr_q;
  logic [4:0]         write_ptr_q;
  logic [5:0]         count_q;
  logic [31:0]        pending_q;
  logic               req_valid_q;
  logic [33:0]        req_line_q;
  logic [4:0]         req_slot_q;

  logic               fifo_empty;
  logic               source_valid;
  logic [4:0]         source_slot;
  logic               send;
  logic               push;
  logic               pop;

  // Requests leave in allocation order, bypassing an empty FIFO
  assign fifo_empty = count_q == 6'd0;
  assign source_valid = !fifo_empty || alloc_valid;
  assign source_slot = fifo_empty ? alloc_slot : fifo_q[read_ptr_q];
  assign send = source_valid && credit_q != 3'd0;
  assign push = alloc_valid && !(send && fifo_empty);
  assign pop = send && !fifo_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr_q <= 5'd0;
      write_ptr_q <= 5'd0;
      count_q <= 6'd0;
    end else begin
      if (pop) begin
        read_ptr_q <= read_ptr_q + 5'd1;
      end
      if (push) begin
        write_ptr_q <= write_ptr_q + 5'd1;
      end
      count_q <= count_q + {5'd0, push} - {5'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_q[write_ptr_q] <= alloc_slot;
    end
  end

  // Credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 3'd4;
    end else begin
      credit_q <= credit_q - {2'd0, send} + {2'd0, req_credit};
    end
  end

  // Output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid_q <= 1'b0;
    end else begin
      req_valid_q <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      req_line_q <= tag[source_slot];
      req_slot_q <= source_slot;
    end
  end

  assign req_valid = req_valid_q;
  assign req_line = req_line_q;
  assign req_slot = req_slot_q;

  // Slots whose request has not left yet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= '0;
    end else begin
      for (int slot = 0; slot < 32; slot++) begin
        if (send && source_slot == 5'(slot)) begin
          pending_q[slot] <= 1'b0;
        end else if (alloc_valid && alloc_slot == 5'(slot)) begin
          pending_q[slot] <= 1'b1;
        end
      end
    end
  end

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
      assert (credit_q <= 3'd4 && count_q <= 6'd32);

      // A response beat belongs to a request that has left the slice
      if (resp_valid) begin
        assert (!pending_q[resp_slot]);
      end
    end
  end
`endif

endmodule

// ---------------------------------------------------------------------
// pge_skid_buffer.sv  Two-entry skid buffer with bypass
// ---------------------------------------------------------------------

module pge_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_take,
  output logic [1:0]       count
);

  logic [1:0]       count_q;
  logic [WIDTH-1:0] head_q;
  logic [WIDTH-1:0] tail_q;

  assign out_valid = count_q != 2'd0 || in_valid;
  assign out_data = count_q != 2'd0 ? head_q : in_data;
  assign count = count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 2'd0;
    end else begin
      count_q <= count_q + {1'b0, in_valid} - {1'b0, out_take};
    end
  end

  always_ff @(posedge clk) begin
    case (count_q)
      2'd0: begin
        head_q <= in_data;
      end
      2'd1: begin
        if (out_take) begin
          head_q <= in_data;
        end
        tail_q <= in_data;
      end
      default: begin
        if (out_take) begin
          head_q <= tail_q;
          tail_q <= in_data;
        end
      end
    endcase
  end

  // The producer only sends while room is left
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
      assert (count_q != 2'd3);
      if (count_q == 2'd2 && in_valid) begin
        assert (out_take);
      end
    end
  end
`endif

endmodule

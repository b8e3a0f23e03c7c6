// ---------------------------------------------------------------------
// pge_round_robin.sv  Round-robin arbiter with one-hot grant
// ---------------------------------------------------------------------

module pge_round_robin #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] above_last_q;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] candidates;

  // Requesters above the last grant go first
  assign masked     = request & above_last_q;
  assign candidates = (masked != '0) ? masked : request;
  assign grant      = candidates & (~candidates + WIDTH'(1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_last_q <= '0;
    end else if (advance && request != '0) begin
      above_last_q <= ~(grant | (grant - WIDTH'(1)));
    end
  end

endmodule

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

  localparam int INDEX_BITS = $clog2(WIDTH);

  logic [INDEX_BITS-1:0] last_q;
  logic [INDEX_BITS-1:0] grant_index;
  logic [WIDTH-1:0]      above_last;
  logic [WIDTH-1:0]      masked;
  logic [WIDTH-1:0]      candidates;

  // Requesters above the last grant go first
  always_comb begin
    for (int index = 0; index < WIDTH; index++) begin
      above_last[index] = (INDEX_BITS'(index) > last_q);
    end
  end

  assign masked     = request & above_last;
  assign candidates = (masked != '0) ? masked : request;
  assign grant      = candidates & (~candidates + WIDTH'(1));

  // Index of the grant
  always_comb begin
    grant_index = '0;
    for (int index = 0; index < WIDTH; index++) begin
      grant_index = grant_index | ({INDEX_BITS{grant[index]}} & INDEX_BITS'(index));
    end
  end

  // The last index after reset masks nothing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_q <= INDEX_BITS'(WIDTH - 1);
    end else if (advance && request != '0) begin
      last_q <= grant_index;
    end
  end

endmodule

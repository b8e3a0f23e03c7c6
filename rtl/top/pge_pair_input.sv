// ---------------------------------------------------------------------
// pge_pair_input.sv  West-edge pair register and ready register
// ---------------------------------------------------------------------

module pge_pair_input (
  input  logic         clk,
  input  logic         rst_n,

  // Pair stream port
  input  logic         pair_valid,
  output logic         pair_ready,
  input  logic [127:0] pair_data,
  input  logic [1:0]   pair_keep,
  input  logic         pair_cfg,
  output logic         accept,

  // Beat for the distributor
  output logic         in_valid,
  output logic         in_cfg,
  output logic [1:0]   in_keep,
  output logic [127:0] in_data,

  // Acceptance conditions
  input  logic         open_ready,
  input  logic         close_ready,
  input  logic         near_limit,
  input  logic         bist_block
);

  logic close_possible;
  logic double_close;
  logic ready_next;

  assign accept = pair_valid & pair_ready;

  // Ready for the next edge
  // pair_ready is decided before the beats in flight are decoded. While one
  // of them could close the window, the following bucket half must be free
  // too, and a config beat near a limit holds the stream for one cycle
  // because it could close a second window.
  assign close_possible = (in_valid & in_cfg) | (accept & pair_cfg) | near_limit;
  assign double_close   = near_limit & accept & pair_cfg;
  assign ready_next     = open_ready & ~bist_block & ~double_close & (~close_possible | close_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_ready <= 1'b0;
      in_valid   <= 1'b0;
    end else begin
      pair_ready <= ready_next;
      in_valid   <= accept;
    end
  end

  // Input register, loaded every cycle and qualified by in_valid
  always_ff @(posedge clk) begin
    in_cfg  <= pair_cfg;
    in_keep <= pair_keep;
    in_data <= pair_data;
  end

endmodule

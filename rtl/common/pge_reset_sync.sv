// ---------------------------------------------------------------------
// pge_reset_sync.sv  Reset synchronizer with test bypass
// ---------------------------------------------------------------------

module pge_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic sync_first;
  logic sync_second;

  // Asynchronous assertion, synchronous release
  // These are the only flops in the design with an asynchronous clear. They
  // stay out of the scan chains, because no ASAP7 scan flop has one.
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      sync_first  <= 1'b0;
      sync_second <= 1'b0;
    end else begin
      sync_first  <= 1'b1;
      sync_second <= sync_first;
    end
  end

  // Test bypass
  assign rst_n_sync = test_mode ? rst_n_async : sync_second;

endmodule

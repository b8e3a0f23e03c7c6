// ---------------------------------------------------------------------
// pge_reset_control.sv  Reset synchronizer and distribution register
// ---------------------------------------------------------------------

module pge_reset_control (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic port_enable,
  output logic reset_n
);

  logic rst_n_sync;

  pge_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (rst_n_sync)
  );

  // Distribution register, drives the top units and the slices
  always_ff @(posedge clk) begin
    reset_n <= rst_n_sync;
  end

  // The synchronizer output clears with rst_n, two edges ahead of the
  // registers behind reset_n, so it gates the port handshakes.
  assign port_enable = rst_n_sync;

endmodule

// ---------------------------------------------------------------------
// pge_staging_buffer.sv  Staging SRAM for returned lines
// ---------------------------------------------------------------------

module pge_staging_buffer (
  input  logic          clk,

  // Response beats from the slice input registers
  input  logic          resp_valid,
  input  logic [4:0]    resp_slot,
  input  logic          resp_last,
  input  logic          resp_error,
  input  logic [255:0]  resp_data,

  // Extractor reads, issued only when no beat is written
  input  logic          read_valid,
  input  logic [5:0]    read_row,
  output logic [255:0]  read_data,

  // BIST ports
  input  logic          bist_active,
  input  logic          bist_ce,
  input  logic          bist_we,
  input  logic [5:0]    bist_addr,
  input  logic [255:0]  bist_wdata
);

  logic         ram_ce;
  logic [5:0]   ram_addr;
  logic [255:0] ram_wdata;

  // Row slot*2 + beat, zeros for an error beat
  assign ram_ce = resp_valid || read_valid;
  assign ram_addr = resp_valid ? {resp_slot, resp_last} : read_row;
  assign ram_wdata = resp_error ? '0 : resp_data;

  pge_staging_ram u_ram (
    .clk         (clk),
    .ce          (ram_ce),
    .we          (resp_valid),
    .addr        (ram_addr),
    .wdata       (ram_wdata),
    .rdata       (read_data),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

endmodule

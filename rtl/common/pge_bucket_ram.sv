// ---------------------------------------------------------------------
// pge_bucket_ram.sv  Bucket store SRAM with BIST mux
// ---------------------------------------------------------------------

module pge_bucket_ram (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        bist_active,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wdata
);

  logic        sram_ce;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [63:0] sram_wdata;

  // BIST mux
  assign sram_ce    = bist_active ? bist_ce    : ce;
  assign sram_we    = bist_active ? bist_we    : we;
  assign sram_addr  = bist_active ? bist_addr  : addr;
  assign sram_wdata = bist_active ? bist_wdata : wdata;

  fakeram_256x64 u_sram (
    .clk     (clk),
    .ce_in   (sram_ce),
    .we_in   (sram_we),
    .addr_in (sram_addr),
    .wd_in   (sram_wdata),
    .rd_out  (rdata)
  );

endmodule

// ---------------------------------------------------------------------
// pge_window_ram.sv  Reorder window register file with BIST mux
// ---------------------------------------------------------------------

module pge_window_ram (
  input  logic        clk,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        bist_active,
  input  logic        bist_wen,
  input  logic [6:0]  bist_waddr,
  input  logic [63:0] bist_wdata,
  input  logic        bist_ren,
  input  logic [6:0]  bist_raddr
);

  logic        sram_wen;
  logic [6:0]  sram_waddr;
  logic [63:0] sram_wdata;
  logic [63:0] sram_wmask;
  logic        sram_ren;
  logic [6:0]  sram_raddr;

  // BIST mux, full mask on BIST writes
  assign sram_wen   = bist_active ? bist_wen   : wen;
  assign sram_waddr = bist_active ? bist_waddr : waddr;
  assign sram_wdata = bist_active ? bist_wdata : wdata;
  assign sram_wmask = bist_active ? '1         : wmask;
  assign sram_ren   = bist_active ? bist_ren   : ren;
  assign sram_raddr = bist_active ? bist_raddr : raddr;

  fakeregfile_128x64 u_sram (
    .wclk      (clk),
    .wen_in    (sram_wen),
    .waddr_in  (sram_waddr),
    .wdata_in  (sram_wdata),
    .wmask_in  (sram_wmask),
    .rclk      (clk),
    .ren_in    (sram_ren),
    .raddr_in  (sram_raddr),
    .rdata_out (rdata)
  );

endmodule

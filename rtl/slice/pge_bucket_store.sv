// ---------------------------------------------------------------------
// pge_bucket_store.sv  Four bucket SRAMs
// ---------------------------------------------------------------------

module pge_bucket_store (
  input  logic              clk,

  // Functional ports
  input  logic [3:0]        ram_ce,
  input  logic [3:0]        ram_we,
  input  logic [3:0][7:0]   ram_addr,
  input  logic [3:0][63:0]  ram_wdata,
  output logic [3:0][63:0]  ram_rdata,

  // BIST ports
  input  logic [3:0]        bist_active,
  input  logic [3:0]        bist_ce,
  input  logic [3:0]        bist_we,
  input  logic [3:0][7:0]   bist_addr,
  input  logic [3:0][63:0]  bist_wdata
);

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    pge_bucket_ram u_ram (
      .clk         (clk),
      .ce          (ram_ce[bank]),
      .we          (ram_we[bank]),
      .addr        (ram_addr[bank]),
      .wdata       (ram_wdata[bank]),
      .rdata       (ram_rdata[bank]),
      .bist_active (bist_active[bank]),
      .bist_ce     (bist_ce[bank]),
      .bist_we     (bist_we[bank]),
      .bist_addr   (bist_addr[bank]),
      .bist_wdata  (bist_wdata[bank])
    );
  end

endmodule

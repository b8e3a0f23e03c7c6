// ---------------------------------------------------------------------
// fakeram_256x64.sv  Simulation model of the 256x64 single-port SRAM
// ---------------------------------------------------------------------

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  localparam int WORDS = 256;

  logic [63:0] memory [WORDS];

  // Fault selection by instance
  int fault_number;

  initial fault_number = pge_sram_fault_pkg::register_instance(pge_sram_fault_pkg::FAKERAM_256X64, $sformatf("%m"));

  // Access
  // A write cycle leaves rd_out at the data of the last read, because the
  // macro has one port and a write does not drive the read path.
  always @(posedge clk) begin
    if ($isunknown(ce_in) || (ce_in && $isunknown({we_in, addr_in}))) begin
      rd_out <= 'x;
      if (we_in !== 1'b0) begin
        for (int row = 0; row < WORDS; row++)
          memory[row] <= 'x;
      end
    end else if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end else if (ce_in) begin
      rd_out <= 64'(pge_sram_fault_pkg::apply(pge_sram_fault_pkg::FAKERAM_256X64, fault_number, int'(addr_in), 256'(memory[addr_in])));
    end
  end

endmodule

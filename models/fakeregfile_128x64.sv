// ---------------------------------------------------------------------
// fakeregfile_128x64.sv  Simulation model of the 128x64 1R1W register file
// ---------------------------------------------------------------------

module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [6:0]  raddr_in,
  input  logic        ren_in,
  input  logic        rclk,
  input  logic [6:0]  waddr_in,
  input  logic        wen_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        wclk
);

  localparam int WORDS = 128;

  logic [63:0] memory [WORDS];

  // Fault selection by instance
  int fault_number;

  initial fault_number = pge_sram_fault_pkg::register_instance(pge_sram_fault_pkg::FAKEREGFILE_128X64, $sformatf("%m"));

  // Write port
  always @(posedge wclk) begin
    if ($isunknown(wen_in) || (wen_in && $isunknown(waddr_in))) begin
      for (int row = 0; row < WORDS; row++)
        memory[row] <= 'x;
    end else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read port
  // The collision check samples the write port on rclk, so it holds only
  // while rclk and wclk come from one clock, as in every use in this design.
  always @(posedge rclk) begin
    if ($isunknown(ren_in) || (ren_in && $isunknown(raddr_in))) begin
      rdata_out <= 'x;
    end else if (ren_in && wen_in && raddr_in == waddr_in) begin
      rdata_out <= 'x;
    end else if (ren_in) begin
      rdata_out <= 64'(pge_sram_fault_pkg::apply(pge_sram_fault_pkg::FAKEREGFILE_128X64, fault_number, int'(raddr_in), 256'(memory[raddr_in])));
    end
  end

  // Same-row collision
  always @(posedge rclk) begin
    assert (!(ren_in === 1'b1 && wen_in === 1'b1 && raddr_in === waddr_in))
      else $error("fakeregfile_128x64: row %0d read and written in one cycle", raddr_in);
  end

endmodule

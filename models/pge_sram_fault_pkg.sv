// ---------------------------------------------------------------------
// pge_sram_fault_pkg.sv  Stuck-at fault injection for macro models
// ---------------------------------------------------------------------

package pge_sram_fault_pkg;

  // Macro kinds
  localparam int FAKERAM_256X64     = 0;
  localparam int FAKERAM7_64X256    = 1;
  localparam int FAKEREGFILE_128X64 = 2;

  // Fault set by the testbench
  bit enable      = 1'b0;
  int macro_kind  = 0;
  int address     = 0;
  int bit_index   = 0;
  bit stuck_value = 1'b0;

  // Fault control
  // Icarus does not accept a package-qualified variable as an assignment
  // target, so a testbench imports the package and calls these tasks.
  task automatic set_fault(int kind, int row, int bit_number, bit value);
    macro_kind  = kind;
    address     = row;
    bit_index   = bit_number;
    stuck_value = value;
    enable      = 1'b1;
  endtask

  task automatic clear_fault();
    enable = 1'b0;
  endtask

  // Read data as seen through the fault
  function automatic logic [255:0] apply(int kind, int row, logic [255:0] word);
    logic [255:0] result;
    result = word;
    if (enable && kind == macro_kind && row == address && bit_index >= 0 && bit_index < 256)
      result[bit_index] = stuck_value;
    return result;
  endfunction

endpackage

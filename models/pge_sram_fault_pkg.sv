// ---------------------------------------------------------------------
// pge_sram_fault_pkg.sv  Stuck-at fault injection for macro models
// ---------------------------------------------------------------------

package pge_sram_fault_pkg;

  // Macro kinds
  localparam int FAKERAM_256X64     = 0;
  localparam int FAKERAM7_64X256    = 1;
  localparam int FAKEREGFILE_128X64 = 2;
  localparam int KINDS              = 3;

  // Every macro instance, in the order in which the models register
  int    kind_count[KINDS] = '{0, 0, 0};
  string instance_paths[$];
  int    instance_kinds[$];
  int    instance_numbers[$];

  // Fault set by the testbench; instance -1 selects every macro of the kind
  bit enable         = 1'b0;
  int macro_kind     = 0;
  int macro_instance = -1;
  int address        = 0;
  int bit_index      = 0;
  bit stuck_value    = 1'b0;

  // Registration
  // Each model calls this once at time zero with its own path and keeps
  // the number that it returns, so that a fault can name one instance
  // without relying on the hierarchy names of a netlist.
  function automatic int register_instance(int kind, string path);
    instance_paths.push_back(path);
    instance_kinds.push_back(kind);
    instance_numbers.push_back(kind_count[kind]);
    kind_count[kind] = kind_count[kind] + 1;
    return kind_count[kind] - 1;
  endfunction

  function automatic int instance_count(int kind);
    return kind_count[kind];
  endfunction

  function automatic string instance_path(int kind, int number);
    foreach (instance_paths[i])
      if (instance_kinds[i] == kind && instance_numbers[i] == number)
        return instance_paths[i];
    return "every instance";
  endfunction

  // Fault control
  // Icarus does not accept a package-qualified variable as an assignment
  // target, so a testbench imports the package and calls these tasks.
  task automatic set_fault(int kind, int row, int bit_number, bit value);
    macro_kind     = kind;
    macro_instance = -1;
    address        = row;
    bit_index      = bit_number;
    stuck_value    = value;
    enable         = 1'b1;
  endtask

  task automatic set_instance_fault(int kind, int number, int row, int bit_number, bit value);
    set_fault(kind, row, bit_number, value);
    macro_instance = number;
  endtask

  task automatic clear_fault();
    enable         = 1'b0;
    macro_instance = -1;
  endtask

  // Read data as seen through the fault
  function automatic logic [255:0] apply(int kind, int number, int row, logic [255:0] word);
    logic [255:0] result;
    result = word;
    if (enable && kind == macro_kind && (macro_instance < 0 || number == macro_instance) && row == address &&
        bit_index >= 0 && bit_index < 256)
      result[bit_index] = stuck_value;
    return result;
  endfunction

endpackage

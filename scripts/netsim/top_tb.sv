// ---------------------------------------------------------------------
// top_tb.sv  Reset and BIST testbench for the top netlist
// ---------------------------------------------------------------------

`timescale 1ns/1ps

module top_tb;

  import pge_sram_fault_pkg::*;

  localparam real PERIOD_NS     = 1.0;
  localparam int  POWER_UP      = 4;
  localparam int  RESET_CYCLES  = 8;
  localparam int  AFTER_RESET   = 100;
  localparam int  BIST_DELAY    = 12;
  localparam int  BIST_LIMIT    = 3000;
  localparam int  BIST_HOLD     = 20;
  localparam int  CONTROLS      = 10;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         bist_start = 1'b0;

  wire          pair_ready;
  wire          axi_arvalid;
  wire  [39:0]  axi_araddr;
  wire  [6:0]   axi_arid;
  wire  [7:0]   axi_arlen;
  wire  [2:0]   axi_arsize;
  wire  [1:0]   axi_arburst;
  wire          axi_rready;
  wire          payload_valid;
  wire  [63:0]  payload_data;
  wire  [1:0]   payload_keep;
  wire          status_error;
  wire          bist_done;
  wire          bist_fail;
  wire  [39:0]  scan_out;

  // ===================================================================
  // Design, idle traffic and functional mode
  // ===================================================================

  pge_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pair_valid    (1'b0),
    .pair_ready    (pair_ready),
    .pair_data     (128'd0),
    .pair_keep     (2'b00),
    .pair_cfg      (1'b0),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (1'b1),
    .axi_araddr    (axi_araddr),
    .axi_arid      (axi_arid),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_rvalid    (1'b0),
    .axi_rready    (axi_rready),
    .axi_rdata     (256'd0),
    .axi_rid       (7'd0),
    .axi_rresp     (2'b00),
    .axi_rlast     (1'b0),
    .payload_valid (payload_valid),
    .payload_ready (1'b1),
    .payload_data  (payload_data),
    .payload_keep  (payload_keep),
    .status_error  (status_error),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (40'd0),
    .scan_out      (scan_out)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // ===================================================================
  // Outputs under check
  // ===================================================================

  // The handshake and status outputs, then the fixed burst fields. Only
  // the first seven are specified low during reset.
  localparam int HELD_LOW = 7;

  function automatic logic [15:0] control(int index);
    case (index)
      0: return 16'(pair_ready);
      1: return 16'(axi_arvalid);
      2: return 16'(axi_rready);
      3: return 16'(payload_valid);
      4: return 16'(status_error);
      5: return 16'(bist_done);
      6: return 16'(bist_fail);
      7: return 16'(axi_arlen);
      8: return 16'(axi_arsize);
      9: return 16'(axi_arburst);
      default: return 16'bx;
    endcase
  endfunction

  function automatic int control_width(int index);
    return index == 7 ? 8 : index == 8 ? 3 : index == 9 ? 2 : 1;
  endfunction

  function automatic string control_name(int index);
    case (index)
      0: return "pair_ready";
      1: return "axi_arvalid";
      2: return "axi_rready";
      3: return "payload_valid";
      4: return "status_error";
      5: return "bist_done";
      6: return "bist_fail";
      7: return "axi_arlen";
      8: return "axi_arsize";
      default: return "axi_arburst";
    endcase
  endfunction

  function automatic bit unknown(logic [15:0] value, int width);
    for (int bit_index = 0; bit_index < width; bit_index++)
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic string bits_text(logic [15:0] value, int width);
    string text;
    text = "";
    for (int bit_index = width - 1; bit_index >= 0; bit_index--)
      text = {text, $sformatf("%b", value[bit_index])};
    return text;
  endfunction

  function automatic int unknown_bits(logic [255:0] value, int width);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++)
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1)
        count++;
    return count;
  endfunction

  // ===================================================================
  // Edge count and reset
  // ===================================================================

  // Outputs are sampled a quarter period after each rising edge, so a
  // sample at edge n is the state that edge n left.
  int edge_count = 0;
  int reset_fall_edge;
  int reset_rise_edge;
  int errors = 0;

  always @(posedge clk)
    edge_count++;

  task automatic next_sample();
    @(posedge clk);
    #(PERIOD_NS / 4);
  endtask

  // rst_n falls and rises asynchronously, 0.3 ns after an edge, and is
  // low for exactly the minimum length
  task automatic apply_reset();
    repeat (POWER_UP) @(posedge clk);
    #(0.3 * PERIOD_NS);
    rst_n = 1'b0;
    reset_fall_edge = edge_count;
    #(RESET_CYCLES * PERIOD_NS);
    rst_n = 1'b1;
    reset_rise_edge = edge_count;
    $display("rst_n low from %0.1f ns after edge %0d to %0.1f ns after edge %0d (%0d cycles)",
             0.3 * PERIOD_NS, reset_fall_edge, 0.3 * PERIOD_NS, reset_rise_edge, RESET_CYCLES);
  endtask

  // Repeated errors are counted, and only the first 20 are shown
  function automatic void error(string text, bit always_show = 1'b0);
    errors++;
    if (errors <= 20 || always_show)
      $display("error at edge %0d: %s", edge_count, text);
  endfunction

  // ===================================================================
  // Four-state reset
  // ===================================================================

  // From the second edge after rst_n falls every control output must be
  // known, and the handshake and status outputs low until the third edge
  // after it rises.
  task automatic test_reset();
    int first_known [CONTROLS];
    int unknown_count [CONTROLS];
    int last_edge;
    int data_unknown;
    for (int index = 0; index < CONTROLS; index++) begin
      first_known[index]   = -1;
      unknown_count[index] = 0;
    end

    fork
      apply_reset();
      begin
        last_edge = -1;
        forever begin
          next_sample();
          if (last_edge < 0 && reset_rise_edge > 0)
            last_edge = reset_rise_edge + AFTER_RESET;
          if (last_edge > 0 && edge_count > last_edge)
            break;
          for (int index = 0; index < CONTROLS; index++) begin
            logic [15:0] value;
            value = control(index);
            if (!unknown(value, control_width(index))) begin
              if (first_known[index] < 0)
                first_known[index] = edge_count;
            end else if (reset_fall_edge > 0 && edge_count >= reset_fall_edge + 2) begin
              unknown_count[index]++;
              error($sformatf("%s is %s", control_name(index), bits_text(value, control_width(index))));
            end
            if (index < HELD_LOW && reset_fall_edge > 0 && edge_count >= reset_fall_edge + 2 &&
                (reset_rise_edge == 0 || edge_count <= reset_rise_edge + 2) && value[0] === 1'b1)
              error($sformatf("%s is high in reset", control_name(index)));
          end
        end
      end
    join

    for (int index = 0; index < CONTROLS; index++)
      $display("%-14s known from edge %0d, unknown at %0d checked edges",
               control_name(index), first_known[index], unknown_count[index]);
    $display("checked edges %0d to %0d, reset at edges %0d to %0d",
             reset_fall_edge + 2, last_edge, reset_fall_edge, reset_rise_edge);

    // Data buses are reported, not judged
    data_unknown = unknown_bits(256'(axi_araddr), 40) + unknown_bits(256'(axi_arid), 7) +
                   unknown_bits(256'(payload_data), 64) + unknown_bits(256'(payload_keep), 2);
    $display("note: %0d bits of axi_araddr, axi_arid, payload_data and payload_keep unknown at the end (not judged)",
             data_unknown);
    $display("note: pair_ready %b, axi_rready %b at the end", pair_ready, axi_rready);
  endtask

  // ===================================================================
  // BIST session
  // ===================================================================

  // The macros register with the fault package at time zero, so their
  // count is read after it.
  localparam int MACRO_KINDS = 3;

  // Bucket stores, staging buffers and window banks
  function automatic int macros_expected(int kind);
    return kind == 0 ? 16 : kind == 1 ? 4 : 8;
  endfunction

  task automatic test_bist();
    int kind;
    int number;
    int row;
    int bit_number;
    int value;
    int start_edge;
    int done_edge;
    bit fault;
    logic result;

    #(PERIOD_NS / 10);
    for (int macro = 0; macro < MACRO_KINDS; macro++) begin
      $display("macros of kind %0d: %0d", macro, instance_count(macro));
      if (instance_count(macro) != macros_expected(macro))
        error($sformatf("%0d macros of kind %0d, expected %0d", instance_count(macro), macro,
                        macros_expected(macro)), 1'b1);
    end

    fault = $value$plusargs("fault_kind=%d", kind);
    if (fault) begin
      if (!$value$plusargs("fault_row=%d", row) || !$value$plusargs("fault_bit=%d", bit_number) ||
          !$value$plusargs("fault_value=%d", value)) begin
        error("+fault_kind needs +fault_row, +fault_bit and +fault_value", 1'b1);
        return;
      end
      if (!$value$plusargs("fault_instance=%d", number))
        number = -1;
      if (number >= instance_count(kind)) begin
        error($sformatf("macro kind %0d has no instance %0d", kind, number), 1'b1);
        return;
      end
      if (number < 0)
        set_fault(kind, row, bit_number, 1'(value));
      else
        set_instance_fault(kind, number, row, bit_number, 1'(value));
      if (number < 0)
        $display("stuck-at-%0d fault at row %0d, bit %0d of every macro of kind %0d", value, row, bit_number, kind);
      else
        $display("stuck-at-%0d fault at row %0d, bit %0d of %s", value, row, bit_number, instance_path(kind, number));
    end else begin
      clear_fault();
      $display("no fault");
    end

    apply_reset();
    repeat (BIST_DELAY) next_sample();
    @(negedge clk);
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    start_edge = edge_count;
    $display("bist_start sampled at edge %0d", start_edge);

    done_edge = -1;
    while (edge_count < start_edge + BIST_LIMIT) begin
      next_sample();
      if (unknown(16'(bist_done), 1) || unknown(16'(bist_fail), 1))
        error($sformatf("bist_done %b bist_fail %b", bist_done, bist_fail));
      if (edge_count >= start_edge + 3 && (pair_ready !== 1'b0 || axi_arvalid !== 1'b0))
        error($sformatf("pair_ready %b axi_arvalid %b in the session", pair_ready, axi_arvalid));
      if (bist_done === 1'b1) begin
        done_edge = edge_count;
        break;
      end
    end
    if (done_edge < 0) begin
      error($sformatf("bist_done still low %0d edges after bist_start", BIST_LIMIT), 1'b1);
      return;
    end
    result = bist_fail;
    $display("bist_done at edge %0d, %0d edges after bist_start, bist_fail %b",
             done_edge, done_edge - start_edge, result);

    // Result held
    repeat (BIST_HOLD) begin
      next_sample();
      if (bist_done !== 1'b1 || bist_fail !== result)
        error($sformatf("bist_done %b bist_fail %b after the result", bist_done, bist_fail));
    end

    if (fault && result !== 1'b1)
      error($sformatf("bist_fail is %b with a fault", result), 1'b1);
    else if (!fault && result !== 1'b0)
      error($sformatf("bist_fail is %b with no fault", result), 1'b1);
  endtask

  // ===================================================================
  // Run selection
  // ===================================================================

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test))
      test = "";
    if (test == "reset")
      test_reset();
    else if (test == "bist")
      test_bist();
    else
      error($sformatf("unknown run '%s'", test));
    if (errors)
      $display("NETSIM FAIL %0d errors", errors);
    else
      $display("NETSIM PASS");
    $finish;
  end

endmodule

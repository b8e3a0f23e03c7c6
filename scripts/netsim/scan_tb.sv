// ---------------------------------------------------------------------
// scan_tb.sv  Scan shift testbench for the slice and top netlists
// ---------------------------------------------------------------------

`timescale 1ns/1ps

module scan_tb;

`ifdef NETSIM_TOP
  localparam int CHAINS = 40;
`else
  localparam int CHAINS = 8;
`endif
  localparam int MARGIN = 16;
  localparam real PERIOD_NS = 10.0;

  logic              clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // ===================================================================
  // Design, functional inputs held low
  // ===================================================================

`ifdef NETSIM_TOP
  pge_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pair_valid    (1'b0),
    .pair_ready    (),
    .pair_data     (128'd0),
    .pair_keep     (2'b00),
    .pair_cfg      (1'b0),
    .axi_arvalid   (),
    .axi_arready   (1'b0),
    .axi_araddr    (),
    .axi_arid      (),
    .axi_arlen     (),
    .axi_arsize    (),
    .axi_arburst   (),
    .axi_rvalid    (1'b0),
    .axi_rready    (),
    .axi_rdata     (256'd0),
    .axi_rid       (7'd0),
    .axi_rresp     (2'b00),
    .axi_rlast     (1'b0),
    .payload_valid (),
    .payload_ready (1'b0),
    .payload_data  (),
    .payload_keep  (),
    .status_error  (),
    .bist_start    (1'b0),
    .bist_done     (),
    .bist_fail     (),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  pge_slice dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .pair_valid   (2'b00),
    .pair_row_id  (64'd0),
    .pair_slot    (22'd0),
    .pair_bucket  (8'd0),
    .close_valid  (1'b0),
    .close_window (4'd0),
    .close_base   (34'd0),
    .drain_done   (),
    .drain_half   (),
    .req_valid    (),
    .req_line     (),
    .req_slot     (),
    .req_credit   (1'b0),
    .resp_valid   (1'b0),
    .resp_slot    (5'd0),
    .resp_last    (1'b0),
    .resp_error   (1'b0),
    .resp_data    (256'd0),
    .pay_valid    (),
    .pay_slot     (),
    .pay_data     (),
    .pay_credit   (2'b00),
    .retired      (4'd0),
    .bist_start   (1'b0),
    .bist_done    (),
    .bist_fail    ()
  );
`endif

  always #(PERIOD_NS / 2) clk = ~clk;

  // ===================================================================
  // Chain table from the netlist trace
  // ===================================================================

  int length [CHAINS];
  bit parity [CHAINS];
  int longest;

  // Walking one between runs of zeros, then a burst of alternating bits.
  // The zeros hold every flop still, so that only the pattern toggles.
  function automatic bit pattern(int cycle);
    if (cycle == MARGIN)
      return 1'b1;
    if (cycle > 2 * MARGIN && cycle <= 4 * MARGIN)
      return 1'(cycle);
    return 1'b0;
  endfunction

  initial begin
    string path;
    int    handle;
    int    chain;
    int    count;
    int    inverted;
    int    found;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FAIL no +chains= file");
      $finish;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("SCAN FAIL cannot open %s", path);
      $finish;
    end
    longest = 0;
    for (int index = 0; index < CHAINS; index++) begin
      found = $fscanf(handle, "%d %d %d\n", chain, count, inverted);
      if (found != 3 || chain != index || count < 1) begin
        $display("SCAN FAIL line %0d of %s is not chain %0d", index + 1, path, index);
        $finish;
      end
      length[index] = count;
      parity[index] = 1'(inverted);
      if (count > longest)
        longest = count;
    end
    $fclose(handle);
  end

  // ===================================================================
  // Shift and compare
  // ===================================================================

  // Bit t enters before rising edge t and must be at scan_out, inverted
  // when the chain's parity is odd, from edge t + length - 1 until the
  // next edge. Every flop starts at X, so the first 1 after the walking
  // one has entered is the walking one itself.
  int  errors [CHAINS];
  int  arrival [CHAINS];
  int  first_error [CHAINS];
  int  total_cycles;

  initial begin
    int failed;
    #1;
    total_cycles = longest + 5 * MARGIN;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain]      = 0;
      arrival[chain]     = -1;
      first_error[chain] = -1;
    end

    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern(cycle);
      @(posedge clk);
      #(PERIOD_NS / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        logic seen;
        source = cycle - length[chain] + 1;
        seen   = scan_out[chain] ^ parity[chain];
        if (cycle >= MARGIN && seen === 1'b1 && arrival[chain] < 0)
          arrival[chain] = cycle - MARGIN + 1;
        if (source >= 0 && seen !== pattern(source)) begin
          if (errors[chain] == 0)
            first_error[chain] = cycle;
          errors[chain]++;
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $write("chain %0d length %0d parity %0d walking one after %0d edges, %0d of %0d bits wrong",
             chain, length[chain], parity[chain], arrival[chain], errors[chain],
             total_cycles - length[chain] + 1);
      if (errors[chain])
        $write(", first at edge %0d", first_error[chain]);
      $write("\n");
      if (errors[chain] != 0 || arrival[chain] != length[chain])
        failed++;
    end
    $display("shifted %0d bits into each of %0d chains at %0.1f ns", total_cycles, CHAINS, PERIOD_NS);
    if (failed)
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule

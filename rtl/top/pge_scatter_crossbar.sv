// ---------------------------------------------------------------------
// pge_scatter_crossbar.sv  Payload crossbar from slice lanes to banks
// ---------------------------------------------------------------------

module pge_scatter_crossbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Slice payload ports
  input  logic [3:0][1:0]  pay_valid,
  input  logic [3:0][21:0] pay_slot,
  input  logic [3:0][63:0] pay_data,
  output logic [3:0][1:0]  pay_credit,

  // Bank write registers
  output logic [7:0]       write_valid,
  output logic [7:0][6:0]  write_row,
  output logic [7:0]       write_half,
  output logic [7:0][31:0] write_data,
  input  logic [7:0]       write_hold
);

  // ===================================================================
  // Input queues, input 2s+l is lane l of slice s
  // ===================================================================

  // A credit comes back six cycles after the slice spends it, two of them
  // here (queue write, then pop and credit register). With four credits a
  // lane carries at most two payloads in three cycles, so a slice relies
  // on both lanes for bursts above that.

  logic [7:0]       head_valid;
  logic [7:0][2:0]  head_bank;
  logic [7:0][6:0]  head_row;
  logic [7:0]       head_half;
  logic [7:0][31:0] head_data;
  logic [7:0]       pop;
  logic [7:0]       credit;

  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      pge_payload_fifo u_fifo (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (pay_valid[slice][lane]),
        .push_slot  (pay_slot[slice][11*lane +: 11]),
        .push_data  (pay_data[slice][32*lane +: 32]),
        .head_valid (head_valid[2*slice+lane]),
        .head_bank  (head_bank[2*slice+lane]),
        .head_row   (head_row[2*slice+lane]),
        .head_half  (head_half[2*slice+lane]),
        .head_data  (head_data[2*slice+lane]),
        .pop        (pop[2*slice+lane]),
        .credit     (credit[2*slice+lane])
      );

      assign pay_credit[slice][lane] = credit[2*slice+lane];
    end
  end

  // ===================================================================
  // Bank arbiters, one write per bank and cycle
  // ===================================================================

  logic [7:0][7:0] request;
  logic [7:0][7:0] grant;
  logic [7:0]      bank_free;

  for (genvar bank = 0; bank < 8; bank++) begin : g_request
    for (genvar source = 0; source < 8; source++) begin : g_source
      assign request[bank][source] = head_valid[source] & (head_bank[source] == 3'(bank));
    end
  end

  // A held write keeps its register for one more cycle
  assign bank_free = ~write_valid | ~write_hold;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic [7:0] arbiter_grant;

    pge_round_robin #(
      .WIDTH (8)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request[bank]),
      .advance (bank_free[bank]),
      .grant   (arbiter_grant)
    );

    assign grant[bank] = arbiter_grant & {8{bank_free[bank]}};
  end

  always_comb begin
    pop = 8'd0;
    for (int bank = 0; bank < 8; bank++) begin
      pop = pop | grant[bank];
    end
  end

  // ===================================================================
  // Write registers
  // ===================================================================

  for (genvar bank = 0; bank < 8; bank++) begin : g_write
    logic [6:0]  granted_row;
    logic        granted_half;
    logic [31:0] granted_data;
    logic        gclk;
    logic [39:0] fields_q;

    always_comb begin
      granted_row  = 7'd0;
      granted_half = 1'b0;
      granted_data = 32'd0;
      for (int source = 0; source < 8; source++) begin
        granted_row  = granted_row  | ({7{grant[bank][source]}} & head_row[source]);
        granted_half = granted_half | (grant[bank][source] & head_half[source]);
        granted_data = granted_data | ({32{grant[bank][source]}} & head_data[source]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_valid[bank] <= 1'b0;
      end else if (bank_free[bank]) begin
        write_valid[bank] <= (grant[bank] != 8'd0);
      end
    end

    pge_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (grant[bank] != 8'd0),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      fields_q <= {granted_row, granted_half, granted_data};
    end

    assign {write_row[bank], write_half[bank], write_data[bank]} = fields_q;
  end

endmodule

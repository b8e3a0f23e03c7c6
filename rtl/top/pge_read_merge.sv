// ---------------------------------------------------------------------
// pge_read_merge.sv  Slice line requests onto the AXI read address
// ---------------------------------------------------------------------

module pge_read_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             bist_session,

  // Slice request ports
  input  logic [3:0]       req_valid,
  input  logic [3:0][33:0] req_line,
  input  logic [3:0][4:0]  req_slot,
  output logic [3:0]       req_credit,

  // Slice with the most work left, and bursts completed
  input  logic [1:0]       heaviest_slice,
  input  logic             burst_done,

  // AXI4 read address channel
  output logic             axi_arvalid,
  input  logic             axi_arready,
  output logic [39:0]      axi_araddr,
  output logic [6:0]       axi_arid,
  output logic [7:0]       axi_arlen,
  output logic [2:0]       axi_arsize,
  output logic [1:0]       axi_arburst
);

  // ===================================================================
  // Queues per slice
  // ===================================================================

  logic [3:0]       head_valid;
  logic [3:0][33:0] head_line;
  logic [3:0][4:0]  head_slot;
  logic [3:0]       grant;

  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    pge_request_queue u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (req_valid[slice]),
      .push_line  (req_line[slice]),
      .push_slot  (req_slot[slice]),
      .credit     (req_credit[slice]),
      .head_valid (head_valid[slice]),
      .head_line  (head_line[slice]),
      .head_slot  (head_slot[slice]),
      .pop        (grant[slice])
    );
  end

  // ===================================================================
  // Burst count
  // ===================================================================

  // Bursts in flight, from the grant to the last beat at the north-edge
  // register: 102 cycles at a 99-cycle round trip, while the R channel
  // returns one burst every two cycles, so 51 keep it busy. Every burst
  // above that only waits in the memory, which lengthens the residence of
  // the heaviest slice's pairs and lowers the share it can take.
  localparam int BURST_CAP = 56;

  logic [5:0] bursts_q;
  logic       below_cap;

  assign below_cap = (bursts_q < 6'(BURST_CAP));

  // ===================================================================
  // Arbiter
  // ===================================================================

  // The arbiter runs while the address register and the register behind it
  // hold at most one request, so axi_arready only loads registers.
  logic        address_valid_q;
  logic        spare_valid_q;
  logic [33:0] spare_line_q;
  logic [6:0]  spare_id_q;
  logic        issue_allowed;
  logic        chosen_valid;
  logic [33:0] chosen_line;
  logic [6:0]  chosen_id;

  assign issue_allowed = ~(address_valid_q & spare_valid_q) & ~bist_session & below_cap;

  // The heaviest slice goes first, the others in round-robin order
  logic [3:0] heaviest_request;
  logic       heaviest_waiting;
  logic [3:0] rotated_grant;

  assign heaviest_request = head_valid & (4'd1 << heaviest_slice);
  assign heaviest_waiting = (heaviest_request != 4'd0);

  pge_round_robin #(
    .WIDTH (4)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (head_valid),
    .advance (issue_allowed & ~heaviest_waiting),
    .grant   (rotated_grant)
  );

  assign grant        = (heaviest_waiting ? heaviest_request : rotated_grant) & {4{issue_allowed}};
  assign chosen_valid = (grant != 4'd0);

  always_comb begin
    chosen_line = 34'd0;
    chosen_id   = 7'd0;
    for (int slice = 0; slice < 4; slice++) begin
      chosen_line = chosen_line | ({34{grant[slice]}} & head_line[slice]);
      chosen_id   = chosen_id   | ({7{grant[slice]}} & {2'(slice), head_slot[slice]});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bursts_q <= 6'd0;
    end else begin
      bursts_q <= bursts_q + {5'd0, chosen_valid} - {5'd0, burst_done};
    end
  end

  // ===================================================================
  // Address register at the north edge
  // ===================================================================

  logic        address_load;
  logic [33:0] address_line_q;
  logic [6:0]  address_id_q;

  assign address_load = ~address_valid_q | axi_arready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid_q <= 1'b0;
      spare_valid_q   <= 1'b0;
    end else if (address_load) begin
      address_valid_q <= spare_valid_q | chosen_valid;
      spare_valid_q   <= spare_valid_q & chosen_valid;
    end else begin
      spare_valid_q   <= spare_valid_q | chosen_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (address_load) begin
      address_line_q <= spare_valid_q ? spare_line_q : chosen_line;
      address_id_q   <= spare_valid_q ? spare_id_q : chosen_id;
    end
    if (chosen_valid && (spare_valid_q || !address_load)) begin
      spare_line_q <= chosen_line;
      spare_id_q   <= chosen_id;
    end
  end

  assign axi_arvalid = address_valid_q;
  assign axi_araddr  = {address_line_q, 6'd0};
  assign axi_arid    = address_id_q;
  assign axi_arlen   = 8'd1;
  assign axi_arsize  = 3'd5;
  assign axi_arburst = 2'b01;

`ifndef SYNTHESIS
  // The checks start after the first reset, so that a random start state
  // is not reported. A reset counts once it has been low for three edges,
  // because the reset registers ahead of this one can give a pulse of one
  // or two cycles from a random start.
  logic       reset_seen;
  logic [1:0] reset_edges;

  initial begin
    reset_seen  = 1'b0;
    reset_edges = 2'd0;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      reset_edges <= 2'd0;
    end else if (reset_edges != 2'd3) begin
      reset_edges <= reset_edges + 2'd1;
    end
    if (!rst_n && reset_edges >= 2'd2) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(chosen_valid && address_valid_q && spare_valid_q));
      assert (bursts_q <= 6'(BURST_CAP));
      if (burst_done) begin
        assert (bursts_q != 6'd0);
      end
      if (chosen_valid) begin
        assert ((grant & (grant - 4'd1)) == 4'd0);
      end
    end
  end
`endif

endmodule

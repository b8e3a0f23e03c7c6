// ---------------------------------------------------------------------
// pge_response_fanout.sv  AXI read data registers down the spine
// ---------------------------------------------------------------------

module pge_response_fanout (
  input  logic              clk,
  input  logic              rst_n,

  // AXI4 read data channel
  input  logic              axi_rvalid,
  output logic              axi_rready,
  input  logic [255:0]      axi_rdata,
  input  logic [6:0]        axi_rid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]        axi_rresp,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              axi_rlast,

  // Error beat for the status flag, and last beat for the burst count
  output logic              response_error,
  output logic              burst_done,

  // Slice response ports
  output logic [3:0]        resp_valid,
  output logic [3:0][4:0]   resp_slot,
  output logic [3:0]        resp_last,
  output logic [3:0]        resp_error,
  output logic [3:0][255:0] resp_data
);

  // North row holds slices 1 and 3, south row slices 0 and 2
  localparam logic [3:0] NORTH_ROW = 4'b1010;
  localparam logic [3:0] SOUTH_ROW = 4'b0101;

  // ===================================================================
  // North-edge register, also the port register of the north row
  // ===================================================================

  // The north row's response pins lie beside the north edge, so the edge
  // register drives them and a single repeater serves the south row.
  logic [3:0]   edge_valid_q;
  logic [255:0] edge_data_q;
  logic [4:0]   edge_slot_q;
  logic         edge_error_q;
  logic         edge_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_rready   <= 1'b0;
      edge_valid_q <= 4'd0;
    end else begin
      axi_rready <= 1'b1;
      for (int slice = 0; slice < 4; slice++) begin
        edge_valid_q[slice] <= axi_rvalid & axi_rready & (axi_rid[6:5] == 2'(slice));
      end
    end
  end

  // Data registers load every cycle and are qualified by the valids
  always_ff @(posedge clk) begin
    edge_data_q  <= axi_rdata;
    edge_slot_q  <= axi_rid[4:0];
    edge_error_q <= axi_rresp[1];
    edge_last_q  <= axi_rlast;
  end

  assign response_error = (edge_valid_q != 4'd0) & edge_error_q;
  assign burst_done     = (edge_valid_q != 4'd0) & edge_last_q;

  // ===================================================================
  // Repeater register of the south slice row
  // ===================================================================

  logic [3:0]   south_valid_q;
  logic [255:0] south_data_q;
  logic [4:0]   south_slot_q;
  logic         south_error_q;
  logic         south_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      south_valid_q <= 4'd0;
    end else begin
      south_valid_q <= edge_valid_q & SOUTH_ROW;
    end
  end

  always_ff @(posedge clk) begin
    south_data_q  <= edge_data_q;
    south_slot_q  <= edge_slot_q;
    south_error_q <= edge_error_q;
    south_last_q  <= edge_last_q;
  end

  // ===================================================================
  // Slice ports
  // ===================================================================

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      if (NORTH_ROW[slice]) begin
        resp_valid[slice] = edge_valid_q[slice];
        resp_slot[slice]  = edge_slot_q;
        resp_last[slice]  = edge_last_q;
        resp_error[slice] = edge_error_q;
        resp_data[slice]  = edge_data_q;
      end else begin
        resp_valid[slice] = south_valid_q[slice];
        resp_slot[slice]  = south_slot_q;
        resp_last[slice]  = south_last_q;
        resp_error[slice] = south_error_q;
        resp_data[slice]  = south_data_q;
      end
    end
  end

endmodule

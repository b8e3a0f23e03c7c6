// ---------------------------------------------------------------------
// pge_bucket_writer.sv  Bucket append and bucket store port control
// ---------------------------------------------------------------------

module pge_bucket_writer
  import pge_slice_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Pairs and closes from the slice input registers
  input  logic [1:0]        pair_valid,
  input  logic [63:0]       pair_row_id,
  input  logic [21:0]       pair_slot,
  input  logic [7:0]        pair_bucket,
  input  logic              close_valid,
  output logic [3:0]        open_window,
  output logic              pair_half,

  // Tail pointers, indexed {half, bucket}
  output logic [31:0]       tail_valid,
  output logic [31:0][8:0]  tail_entry,
  input  logic              tail_clear,
  input  logic              tail_clear_half,
  input  logic [3:0]        tail_clear_bucket,

  // Drain reads, already free of appends
  input  logic              read_valid,
  input  logic [1:0]        read_bank,
  input  logic [7:0]        read_row,
  output logic [3:0]        bank_busy,

  // Bucket SRAM pins
  output logic [3:0]        ram_ce,
  output logic [3:0]        ram_we,
  output logic [3:0][7:0]   ram_addr,
  output logic [3:0][63:0]  ram_wdata
);

  logic [3:0]        open_window_q;
  logic [8:0]        entry_count_q;
  logic              append_half;
  logic [8:0]        first_entry;
  logic              same_bucket;
  logic [1:0][8:0]   lane_entry;
  logic [1:0][8:0]   lane_link;
  logic [1:0]        lane_link_last;
  logic [1:0][1:0]   lane_bank;
  logic [1:0][7:0]   lane_row;
  logic [1:0][63:0]  lane_word;
  logic [3:0]        write_valid_q;
  logic [3:0][7:0]   write_row_q;
  logic [3:0][63:0]  write_word_q;
  logic [31:0]       tail_valid_q;
  logic [31:0][8:0]  tail_entry_q;

  // Open window and entry allocation
  assign append_half = close_valid ? ~open_window_q[0] : open_window_q[0];
  assign first_entry = close_valid ? 9'd0 : entry_count_q;
  assign lane_entry[0] = first_entry;
  assign lane_entry[1] = first_entry + {8'd0, pair_valid[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_window_q <= 4'd0;
      entry_count_q <= 9'd0;
    end else begin
      if (close_valid) begin
        open_window_q <= open_window_q + 4'd1;
      end
      entry_count_q <= first_entry + {8'd0, pair_valid[0]} + {8'd0, pair_valid[1]};
    end
  end

  assign open_window = open_window_q;
  assign pair_half = append_half;

  // Links to the previous entry of each bucket
  assign same_bucket = pair_valid[0] && pair_bucket[7:4] == pair_bucket[3:0];
  assign lane_link[0] = tail_entry_q[{append_half, pair_bucket[3:0]}];
  assign lane_link_last[0] = !tail_valid_q[{append_half, pair_bucket[3:0]}];
  assign lane_link[1] = same_bucket ? lane_entry[0] : tail_entry_q[{append_half, pair_bucket[7:4]}];
  assign lane_link_last[1] = !same_bucket && !tail_valid_q[{append_half, pair_bucket[7:4]}];

  // Entry j goes to SRAM j mod 4, row half*128 + j/4
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    assign lane_bank[lane] = lane_entry[lane][1:0];
    assign lane_row[lane] = {append_half, lane_entry[lane][8:2]};
    assign lane_word[lane] = {11'd0,
                              lane_link_last[lane],
                              lane_link[lane],
                              pair_slot[11*lane +: 11],
                              pair_row_id[32*lane +: 32]};
  end

  // Tail pointers, lane 1 written last
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_valid_q <= '0;
    end else begin
      if (tail_clear) begin
        tail_valid_q[{tail_clear_half, tail_clear_bucket}] <= 1'b0;
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (pair_valid[lane]) begin
          tail_valid_q[{append_half, pair_bucket[4*lane +: 4]}] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (pair_valid[lane]) begin
        tail_entry_q[{append_half, pair_bucket[4*lane +: 4]}] <= lane_entry[lane];
      end
    end
  end

  assign tail_valid = tail_valid_q;
  assign tail_entry = tail_entry_q;

  // Append write registers, one per SRAM
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_q <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        write_valid_q[bank] <= (pair_valid[0] && lane_bank[0] == 2'(bank))
                             || (pair_valid[1] && lane_bank[1] == 2'(bank));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (pair_valid[0] && lane_bank[0] == 2'(bank)) begin
        write_row_q[bank] <= lane_row[0];
        write_word_q[bank] <= lane_word[0];
      end else if (pair_valid[1] && lane_bank[1] == 2'(bank)) begin
        write_row_q[bank] <= lane_row[1];
        write_word_q[bank] <= lane_word[1];
      end
    end
  end

  assign bank_busy = write_valid_q;

  // SRAM ports, appends first
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      ram_ce[bank] = write_valid_q[bank] || (read_valid && read_bank == 2'(bank));
      ram_we[bank] = write_valid_q[bank];
      ram_addr[bank] = write_valid_q[bank] ? write_row_q[bank] : read_row;
      ram_wdata[bank] = write_word_q[bank];
    end
  end

  // ===================================================================
  // Assertions
  // ===================================================================

  // Six-cycle rule: a pair captured at edge n is written into its SRAM
  // at edge n+2, which is the last edge that the top leaves the slice.
  logic [1:0]        check_valid_q;
  logic [1:0][1:0]   check_bank_q;
  logic [1:0][7:0]   check_row_q;
  logic [1:0][63:0]  check_word_q;

  always_ff @(posedge clk) begin
    check_valid_q <= pair_valid;
    check_bank_q <= lane_bank;
    check_row_q <= lane_row;
    check_word_q <= lane_word;
  end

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
      for (int lane = 0; lane < 2; lane++) begin
        if (check_valid_q[lane]) begin
          // The link field of a bucket's first entry is left unknown
          assert (ram_ce[check_bank_q[lane]] && ram_we[check_bank_q[lane]]
                  && ram_addr[check_bank_q[lane]] == check_row_q[lane]
                  && ram_wdata[check_bank_q[lane]] === check_word_q[lane]);
        end
      end
      if (&pair_valid) begin
        assert (lane_bank[0] != lane_bank[1]);
      end
      if (read_valid) begin
        assert (!write_valid_q[read_bank]);
      end
    end
  end
`endif

endmodule

// ---------------------------------------------------------------------
// pge_extractor.sv  Payload extraction from staged lines
// ---------------------------------------------------------------------

module pge_extractor
  import pge_slice_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // Candidates: the two oldest waiting pairs and the pair just decided
  input  logic [1:0]         head_valid,
  input  wait_entry_t [1:0]  head_entry,
  output logic [1:0]         pop_count,
  input  logic               bypass_valid,
  input  wait_entry_t        bypass_entry,
  output logic               bypass_taken,

  // Slot and window state
  input  logic [31:0]        line_complete,
  input  logic [3:0]         retired,

  // Staging buffer
  input  logic               write_busy,
  output logic               read_valid,
  output logic [5:0]         read_row,
  input  logic [255:0]       read_data,

  // Slot release toward the coalescer
  output logic               release_valid,
  output logic [4:0]         release_slot,
  output logic [1:0]         release_count,

  // Payload lanes
  input  logic [1:0]         pay_credit,
  output logic [1:0]         pay_valid,
  output logic [21:0]        pay_slot,
  output logic [63:0]        pay_data
);

  logic [1:0][3:0]    credit_q;
  logic [1:0]         lane_valid_q;
  logic [1:0][2:0]    lane_word_q;
  logic [1:0][10:0]   lane_reorder_q;
  logic [4:0]         lane_slot_q;
  logic [1:0]         pay_valid_q;
  logic [1:0][10:0]   pay_slot_q;
  logic [1:0][31:0]   pay_data_q;

  logic               head_ready;
  logic               second_ready;
  logic               bypass_ready;
  logic               bypass_same_row;
  logic [1:0]         lane_free;
  logic               go;
  logic               take_head;
  logic               take_second;
  logic               take_bypass_first;
  logic               take_bypass_second;
  logic               first_valid;
  logic               second_valid;
  logic [4:0]         first_slot;
  logic [3:0]         first_word;
  logic [10:0]        first_reorder;
  logic [2:0]         second_word;
  logic [10:0]        second_reorder;
  logic [1:0]         lane_send;
  logic [2:0]         lane1_word;
  logic [10:0]        lane1_reorder;
  logic [2:0][3:0]    distance;
  logic [2:0]         eligible;
  logic [2:0][5:0]    row;

  // Window eligibility: (window - retired) mod 16 is 0 or 1
  assign distance[0] = head_entry[0].window - retired;
  assign distance[1] = head_entry[1].window - retired;
  assign distance[2] = bypass_entry.window - retired;
  assign row[0] = {head_entry[0].slot, head_entry[0].word[3]};
  assign row[1] = {head_entry[1].slot, head_entry[1].word[3]};
  assign row[2] = {bypass_entry.slot, bypass_entry.word[3]};

  assign eligible[0] = distance[0][3:1] == 3'd0;
  assign eligible[1] = distance[1][3:1] == 3'd0;
  assign eligible[2] = distance[2][3:1] == 3'd0;

  // Readiness: line complete and window eligible
  assign head_ready = head_valid[0]
                   && line_complete[head_entry[0].slot]
                   && eligible[0];
  assign second_ready = head_valid[1]
                     && line_complete[head_entry[1].slot]
                     && eligible[1]
                     && row[1] == row[0];
  assign bypass_ready = bypass_valid
                     && line_complete[bypass_entry.slot]
                     && eligible[2];
  assign bypass_same_row = row[2] == row[0];

  // Oldest pair first, a second one only from the same row
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_free[lane] = credit_q[lane] != 4'd0;
    end
  end

  assign go = !write_busy && |lane_free;
  assign take_head = go && head_ready;
  assign take_bypass_first = go && !head_ready && bypass_ready;
  assign take_second = take_head && &lane_free && second_ready;
  assign take_bypass_second = take_head && &lane_free && !second_ready && bypass_ready && bypass_same_row;

  assign first_valid = take_head || take_bypass_first;
  assign second_valid = take_second || take_bypass_second;
  assign first_slot = take_head ? head_entry[0].slot : bypass_entry.slot;
  assign first_word = take_head ? head_entry[0].word : bypass_entry.word;
  assign first_reorder = take_head ? head_entry[0].reorder : bypass_entry.reorder;
  assign second_word = take_second ? head_entry[1].word[2:0] : bypass_entry.word[2:0];
  assign second_reorder = take_second ? head_entry[1].reorder : bypass_entry.reorder;

  assign pop_count = {1'b0, take_head} + {1'b0, take_second};
  assign bypass_taken = take_bypass_first || take_bypass_second;

  assign read_valid = first_valid;
  assign read_row = {first_slot, first_word[3]};

  // Lane 0 takes the first pair when it has a credit
  assign lane_send[0] = first_valid && lane_free[0];
  assign lane_send[1] = second_valid || (first_valid && !lane_free[0]);
  assign lane1_word = second_valid ? second_word : first_word[2:0];
  assign lane1_reorder = second_valid ? second_reorder : first_reorder;

  // Credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q[0] <= 4'd4;
      credit_q[1] <= 4'd4;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        credit_q[lane] <= credit_q[lane] - {3'd0, lane_send[lane]} + {3'd0, pay_credit[lane]};
      end
    end
  end

  // Staging read in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid_q <= 2'b00;
    end else begin
      lane_valid_q <= lane_send;
    end
  end

  always_ff @(posedge clk) begin
    if (first_valid) begin
      lane_slot_q <= first_slot;
      lane_word_q[0] <= first_word[2:0];
      lane_reorder_q[0] <= first_reorder;
      lane_word_q[1] <= lane1_word;
      lane_reorder_q[1] <= lane1_reorder;
    end
  end

  assign release_valid = |lane_valid_q;
  assign release_slot = lane_slot_q;
  assign release_count = {1'b0, lane_valid_q[0]} + {1'b0, lane_valid_q[1]};

  // Only the word select sits between the SRAM output and the register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pay_valid_q <= 2'b00;
    end else begin
      pay_valid_q <= lane_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (lane_valid_q[lane]) begin
        pay_slot_q[lane] <= lane_reorder_q[lane];
        pay_data_q[lane] <= read_data[32*lane_word_q[lane] +: 32];
      end
    end
  end

  assign pay_valid = pay_valid_q;
  assign pay_slot = pay_slot_q;
  assign pay_data = pay_data_q;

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
      assert (credit_q[0] <= 4'd4 && credit_q[1] <= 4'd4);
    end
  end
`endif

endmodule

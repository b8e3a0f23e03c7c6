// ---------------------------------------------------------------------
// pge_slot_valid.sv  Valid bit per reorder slot, gated in groups
// ---------------------------------------------------------------------

module pge_slot_valid (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // Set by the bank writes
  input  logic [7:0]      set_valid,
  input  logic [7:0][6:0] set_row,
  input  logic [7:0]      set_half,

  // Cleared by the output read
  input  logic            clear_valid,
  input  logic [2:0]      clear_bank,
  input  logic [6:0]      clear_row,
  input  logic [1:0]      clear_halves,

  // Word at the read pointer and the word after it
  input  logic [9:0]      current_word,
  output logic [1:0]      current_sets,
  input  logic [9:0]      next_word,
  output logic [1:0]      next_word_valid
);

  // Sixteen rows of one bank per clock gate
  localparam int GROUPS     = 8;
  localparam int GROUP_ROWS = 16;

  // Bit {bank, row, half}
  logic [2047:0] valid;

  // ===================================================================
  // Decoded set and clear
  // ===================================================================

  // A bank is never written in a cycle in which it is read, so a clocked
  // group sees either its set or its clear, and each bit needs only the
  // bank's decoded entry. Reset is folded into the clear.
  logic [7:0][GROUPS-1:0]       set_group;
  logic [7:0][GROUPS-1:0]       clear_group;
  logic [7:0][2*GROUP_ROWS-1:0] set_entry;
  logic [7:0][2*GROUP_ROWS-1:0] clear_entry;
  logic [7:0][1:0]              set_half_select;

  for (genvar bank = 0; bank < 8; bank++) begin : g_decode
    logic clear_bank_hit;

    assign clear_bank_hit        = clear_valid & (clear_bank == 3'(bank));
    assign set_half_select[bank] = {set_half[bank], ~set_half[bank]};

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      assign set_group[bank][group]   = set_valid[bank] & (set_row[bank][6:4] == 3'(group));
      assign clear_group[bank][group] = ~rst_n | (clear_bank_hit & (clear_row[6:4] == 3'(group)));
    end

    for (genvar entry = 0; entry < 2*GROUP_ROWS; entry++) begin : g_entry
      assign set_entry[bank][entry]   = set_valid[bank] & ({set_row[bank][3:0], set_half[bank]} == 5'(entry));
      assign clear_entry[bank][entry] = ~rst_n | (clear_bank_hit & (clear_row[3:0] == 4'(entry/2)) & clear_halves[entry%2]);
    end
  end

  // ===================================================================
  // Valid bits
  // ===================================================================

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic gclk;

      pge_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (set_group[bank][group] | clear_group[bank][group]),
        .test_enable (scan_en),
        .gclk        (gclk)
      );

      for (genvar entry = 0; entry < 2*GROUP_ROWS; entry++) begin : g_entry
        logic bit_q;

        always_ff @(posedge gclk) begin
          bit_q <= (bit_q | set_entry[bank][entry]) & ~clear_entry[bank][entry];
        end

        assign valid[256*bank + 2*GROUP_ROWS*group + entry] = bit_q;
      end
    end
  end

  // ===================================================================
  // Look-up and same-edge sets
  // ===================================================================

  // Word k lies in bank k[2:0]^k[5:3]^k[8:6], row k[9:3]
  logic [2:0]      current_bank;
  logic [2:0]      next_bank;
  logic [7:0][1:0] current_hits;
  logic [7:0][1:0] next_hits;
  logic [1:0]      next_sets;

  assign current_bank = current_word[2:0] ^ current_word[5:3] ^ current_word[8:6];
  assign next_bank    = next_word[2:0] ^ next_word[5:3] ^ next_word[8:6];

  for (genvar bank = 0; bank < 8; bank++) begin : g_hit
    assign current_hits[bank] = {2{set_valid[bank] & (current_bank == 3'(bank)) & (set_row[bank] == current_word[9:3])}}
                              & set_half_select[bank];
    assign next_hits[bank]    = {2{set_valid[bank] & (next_bank == 3'(bank)) & (set_row[bank] == next_word[9:3])}}
                              & set_half_select[bank];
  end

  always_comb begin
    current_sets = 2'b00;
    next_sets    = 2'b00;
    for (int bank = 0; bank < 8; bank++) begin
      current_sets = current_sets | current_hits[bank];
      next_sets    = next_sets | next_hits[bank];
    end
  end

  // Look-up as an AND-OR over decoded rows and banks, which maps far
  // smaller than a mux tree on a library without multiplexers
  logic [127:0]    next_row_select;
  logic [7:0][1:0] next_bank_valid;
  logic [1:0]      next_array_valid;

  for (genvar row = 0; row < 128; row++) begin : g_row_select
    assign next_row_select[row] = (next_word[9:3] == 7'(row));
  end

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      next_bank_valid[bank] = 2'b00;
      for (int row = 0; row < 128; row++) begin
        next_bank_valid[bank] = next_bank_valid[bank] | ({2{next_row_select[row]}} & valid[256*bank + 2*row +: 2]);
      end
    end
    next_array_valid = 2'b00;
    for (int bank = 0; bank < 8; bank++) begin
      next_array_valid = next_array_valid | ({2{next_bank == 3'(bank)}} & next_bank_valid[bank]);
    end
  end

  assign next_word_valid = next_array_valid | next_sets;

  // A payload never lands on a slot that is still waiting to stream out,
  // and a bank is never set and cleared in one cycle
  always @(posedge clk) begin
    if (rst_n) begin
      for (int bank = 0; bank < 8; bank++) begin
        if (set_valid[bank]) begin
          assert (!valid[{3'(bank), set_row[bank], set_half[bank]}]);
          assert (!(clear_valid && clear_bank == 3'(bank)));
        end
      end
    end
  end

endmodule

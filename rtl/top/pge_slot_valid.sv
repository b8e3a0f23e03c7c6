// ---------------------------------------------------------------------
// pge_slot_valid.sv  Valid bit per reorder slot, gated in groups
// ---------------------------------------------------------------------

module pge_slot_valid (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // Bank writes of this cycle
  input  logic [7:0]      set_valid,
  input  logic [7:0][6:0] set_row,
  input  logic [7:0]      set_half,

  // Read decision of this cycle, at the read pointer
  input  logic            read_valid,
  input  logic [9:0]      read_word,
  input  logic [1:0]      read_halves,
  input  logic            advance,

  // Bank read of this cycle, one cycle after its decision
  input  logic            bank_read_valid,
  input  logic [9:0]      bank_read_word,
  input  logic [1:0]      bank_read_halves,

  // Valid bits of the word at the read pointer
  output logic [1:0]      current_valid
);

  // Sixteen rows of one bank per clock gate
  localparam int GROUPS     = 8;
  localparam int GROUP_ROWS = 16;

  // Word k lies in bank k[2:0]^k[5:3]^k[8:6], row k[9:3]
  logic [2:0] read_bank;
  logic [6:0] read_row;

  assign read_bank = read_word[2:0] ^ read_word[5:3] ^ read_word[8:6];
  assign read_row  = read_word[9:3];

  // ===================================================================
  // Registered set and clear
  // ===================================================================

  // Sets and clears reach the bit array one cycle after the bank write
  // and read, so that the array's decode and its clock gates are fed from
  // registers. A bank is never written in a cycle in which it is read, so
  // the registered set and clear of one bank never meet either. The row
  // registers below take the read decision itself, a cycle earlier.
  logic [7:0]      set_q;
  logic [7:0][6:0] set_row_q;
  logic [7:0]      set_half_q;
  logic            clear_q;
  logic [2:0]      clear_bank_q;
  logic [6:0]      clear_row_q;
  logic [1:0]      clear_halves_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_q   <= 8'd0;
      clear_q <= 1'b0;
    end else begin
      set_q   <= set_valid;
      clear_q <= bank_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    set_row_q      <= set_row;
    set_half_q     <= set_half;
    clear_bank_q   <= bank_read_word[2:0] ^ bank_read_word[5:3] ^ bank_read_word[8:6];
    clear_row_q    <= bank_read_word[9:3];
    clear_halves_q <= bank_read_halves;
  end

  // ===================================================================
  // Decoded set and clear
  // ===================================================================

  // The group clocked for a set or a clear sees only that bank's decoded
  // entry, because the two never meet in one bank. Reset is folded into
  // the clear.
  logic [7:0][GROUPS-1:0]       set_group;
  logic [7:0][GROUPS-1:0]       clear_group;
  logic [7:0][2*GROUP_ROWS-1:0] set_entry;
  logic [7:0][2*GROUP_ROWS-1:0] clear_entry;

  for (genvar bank = 0; bank < 8; bank++) begin : g_decode
    logic clear_bank_hit;

    assign clear_bank_hit = clear_q & (clear_bank_q == 3'(bank));

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      assign set_group[bank][group]   = set_q[bank] & (set_row_q[bank][6:4] == 3'(group));
      assign clear_group[bank][group] = ~rst_n | (clear_bank_hit & (clear_row_q[6:4] == 3'(group)));
    end

    for (genvar entry = 0; entry < 2*GROUP_ROWS; entry++) begin : g_entry
      assign set_entry[bank][entry]   = set_q[bank] & ({set_row_q[bank][3:0], set_half_q[bank]} == 5'(entry));
      assign clear_entry[bank][entry] = ~rst_n | (clear_bank_hit & (clear_row_q[3:0] == 4'(entry/2)) & clear_halves_q[entry%2]);
    end
  end

  // ===================================================================
  // Valid bits
  // ===================================================================

  // Bit {bank, row, half}
  logic [2047:0] valid;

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
  // Row registers at the read pointer
  // ===================================================================

  // The pointer walks one row of eight words, one word in each bank, in
  // at least eight cycles. Its row and the next are held in registers
  // with every bank's two bits, and the row after them is fetched from the
  // array in two stages while the pointer crosses the current one.
  logic [6:0]       next_row_q;
  logic [6:0]       fetch_row_q;
  logic [7:0][1:0]  current_row_q;
  logic [7:0][1:0]  next_row_valid_q;
  logic [7:0][1:0]  fetch_valid_q;
  logic             crossing;

  assign crossing = advance & (read_word[2:0] == 3'd7);

  // Registered sets that hit the three rows
  logic [7:0][1:0] current_row_sets;
  logic [7:0][1:0] next_row_sets;
  logic [7:0][1:0] fetch_row_sets;

  for (genvar bank = 0; bank < 8; bank++) begin : g_row_sets
    logic [1:0] half_select;

    assign half_select            = {set_half_q[bank], ~set_half_q[bank]};
    assign current_row_sets[bank] = {2{set_q[bank] & (set_row_q[bank] == read_row)}} & half_select;
    assign next_row_sets[bank]    = {2{set_q[bank] & (set_row_q[bank] == next_row_q)}} & half_select;
    assign fetch_row_sets[bank]   = {2{set_q[bank] & (set_row_q[bank] == fetch_row_q)}} & half_select;
  end

  // Halves read out of the current row this cycle
  logic [7:0][1:0] current_row_reads;

  for (genvar bank = 0; bank < 8; bank++) begin : g_row_reads
    assign current_row_reads[bank] = {2{read_valid & (read_bank == 3'(bank))}} & read_halves;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_row_q       <= 7'd1;
      fetch_row_q      <= 7'd2;
      current_row_q    <= '0;
      next_row_valid_q <= '0;
    end else if (crossing) begin
      next_row_q       <= fetch_row_q;
      fetch_row_q      <= fetch_row_q + 7'd1;
      current_row_q    <= next_row_valid_q | next_row_sets;
      next_row_valid_q <= fetch_valid_q | fetch_row_sets;
    end else begin
      current_row_q    <= (current_row_q | current_row_sets) & ~current_row_reads;
      next_row_valid_q <= next_row_valid_q | next_row_sets;
    end
  end

  always_comb begin
    current_valid = 2'b00;
    for (int bank = 0; bank < 8; bank++) begin
      current_valid = current_valid | ({2{read_bank == 3'(bank)}} & current_row_q[bank]);
    end
  end

  // ===================================================================
  // Two-stage fetch of the row after next
  // ===================================================================

  // The first stage selects a row within each quarter of every bank, the
  // second selects the quarter. Registered sets that hit the row are
  // folded in at each stage, so the fetched bits are exact two cycles
  // after the row changes.
  localparam int QUARTERS     = 4;
  localparam int QUARTER_ROWS = 32;

  logic [QUARTER_ROWS-1:0]          quarter_row_select;
  logic [7:0][QUARTERS-1:0][1:0]    quarter_valid_q;
  logic [7:0][1:0]                  stage_sets_q;
  logic [7:0][1:0]                  fetch_valid_next;

  for (genvar row = 0; row < QUARTER_ROWS; row++) begin : g_quarter_row
    assign quarter_row_select[row] = (fetch_row_q[4:0] == 5'(row));
  end

  // Look-up as an AND-OR over decoded rows, which maps far smaller than
  // a mux tree on a library without multiplexers
  logic [7:0][QUARTERS-1:0][1:0] quarter_valid;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      for (int quarter = 0; quarter < QUARTERS; quarter++) begin
        quarter_valid[bank][quarter] = 2'b00;
        for (int row = 0; row < QUARTER_ROWS; row++) begin
          quarter_valid[bank][quarter] = quarter_valid[bank][quarter]
                                       | ({2{quarter_row_select[row]}} & valid[256*bank + 2*(QUARTER_ROWS*quarter + row) +: 2]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quarter_valid_q <= '0;
      stage_sets_q    <= '0;
      fetch_valid_q   <= '0;
    end else begin
      quarter_valid_q <= quarter_valid;
      stage_sets_q    <= fetch_row_sets;
      fetch_valid_q   <= fetch_valid_next;
    end
  end

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      fetch_valid_next[bank] = stage_sets_q[bank] | fetch_row_sets[bank];
      for (int quarter = 0; quarter < QUARTERS; quarter++) begin
        fetch_valid_next[bank] = fetch_valid_next[bank]
                               | ({2{fetch_row_q[6:5] == 2'(quarter)}} & quarter_valid_q[bank][quarter]);
      end
    end
  end

  // ===================================================================
  // Assertions
  // ===================================================================

`ifndef SYNTHESIS
  // The checks start once a reset has cleared the bits, so that a random
  // start state before the first reset is not reported.
  logic       reset_seen;
  logic [3:0] fetch_age;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      fetch_age  <= 4'd15;
    end else if (crossing) begin
      fetch_age <= 4'd0;
    end else if (fetch_age != 4'd15) begin
      fetch_age <= fetch_age + 4'd1;
    end
  end

  // A payload never lands on a slot that is still waiting to stream out,
  // a bank is never set and cleared in one cycle, and the fetched row is
  // complete before the pointer enters the row ahead of it
  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      for (int bank = 0; bank < 8; bank++) begin
        if (set_q[bank]) begin
          assert (!valid[{3'(bank), set_row_q[bank], set_half_q[bank]}]);
          assert (!(clear_q && clear_bank_q == 3'(bank)));
        end
      end
      if (crossing) begin
        assert (fetch_age >= 4'd2);
      end
    end
  end
`endif

endmodule

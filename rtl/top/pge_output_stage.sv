// ---------------------------------------------------------------------
// pge_output_stage.sv  Slot-order read out and payload port
// ---------------------------------------------------------------------

module pge_output_stage (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Last slot of each closed window
  input  logic             close_push,
  input  logic [10:0]      close_last_slot,

  // Read decision at the pointer
  output logic             read_valid,
  output logic [9:0]       read_word,
  output logic [1:0]       read_halves,
  output logic             read_advance,

  // Bank read, one cycle after the decision
  output logic             bank_read_valid,
  output logic [9:0]       bank_read_word,
  output logic [1:0]       bank_read_halves,
  input  logic [7:0][63:0] read_data,

  // Valid bits of the word at the read pointer
  input  logic [1:0]       current_valid,

  // Windows streamed out since reset
  output logic [3:0]       retired,

  // Payload stream port
  output logic             payload_valid,
  input  logic             payload_ready,
  output logic [63:0]      payload_data,
  output logic [1:0]       payload_keep
);

  // ===================================================================
  // Last slots of closed windows
  // ===================================================================

  logic [7:0][10:0] last_slot_q;
  logic [2:0]       last_write_q;
  logic [2:0]       last_read_q;
  logic [3:0]       last_count_q;
  logic             window_known;
  logic [10:0]      window_last;
  logic             retire;

  assign window_known = (last_count_q != 4'd0);

  always_comb begin
    window_last = 11'd0;
    for (int index = 0; index < 8; index++) begin
      window_last = window_last | ({11{last_read_q == 3'(index)}} & last_slot_q[index]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_write_q <= 3'd0;
      last_read_q  <= 3'd0;
      last_count_q <= 4'd0;
    end else begin
      if (close_push) begin
        last_write_q <= last_write_q + 3'd1;
      end
      if (retire) begin
        last_read_q <= last_read_q + 3'd1;
      end
      last_count_q <= last_count_q + {3'd0, close_push} - {3'd0, retire};
    end
  end

  for (genvar index = 0; index < 8; index++) begin : g_last
    logic        gclk;
    logic [10:0] slot_q;

    pge_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (close_push && last_write_q == 3'(index)),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      slot_q <= close_last_slot;
    end

    assign last_slot_q[index] = slot_q;
  end

  // ===================================================================
  // Read decision
  // ===================================================================

  logic [9:0] pointer_q;
  logic       half_pending_q;
  logic [2:0] in_flight_q;
  logic [3:0] retired_q;
  logic       ends_here;
  logic       ends_even;
  logic       word_ready;
  logic [1:0] halves;
  logic       fire;
  logic       advance;
  logic       payload_taken;

  assign ends_here = window_known & (window_last[10:1] == pointer_q);

  // Keep rules at a window end
  assign ends_even  = ends_here & ~window_last[0];
  assign halves     = half_pending_q ? 2'b10 : (ends_even ? 2'b01 : 2'b11);
  assign word_ready = half_pending_q ? current_valid[1]
                    : (ends_even ? current_valid[0] : (current_valid[0] & current_valid[1]));

  assign fire          = word_ready & (in_flight_q != 3'd4);
  assign advance       = fire & halves[1];
  assign retire        = fire & ends_here;
  assign payload_taken = payload_valid & payload_ready;

  assign read_valid   = fire;
  assign read_word    = pointer_q;
  assign read_halves  = halves;
  assign read_advance = advance;
  assign retired     = retired_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_q      <= 10'd0;
      half_pending_q <= 1'b0;
      in_flight_q    <= 3'd0;
      retired_q      <= 4'd0;
    end else begin
      in_flight_q <= in_flight_q + {2'd0, fire} - {2'd0, payload_taken};
      if (advance) begin
        pointer_q <= pointer_q + 10'd1;
      end
      if (fire) begin
        half_pending_q <= ~halves[1];
      end
      if (retire) begin
        retired_q <= retired_q + 4'd1;
      end
    end
  end

  // ===================================================================
  // Bank read
  // ===================================================================

  // The banks are read from registers one cycle after the decision, so
  // that the crossbar's write hold and the bank pins see no decision logic.
  // The read word goes straight to the output queue at the east edge in
  // the cycle after the read.
  logic             bank_read_valid_q;
  logic [9:0]       bank_read_word_q;
  logic [1:0]       bank_read_halves_q;
  logic             read_tag_valid_q;
  logic [2:0]       read_tag_bank_q;
  logic [1:0]       read_tag_halves_q;
  logic [63:0]      selected_data;
  logic [63:0]      read_word_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_read_valid_q <= 1'b0;
      read_tag_valid_q  <= 1'b0;
    end else begin
      bank_read_valid_q <= fire;
      read_tag_valid_q  <= bank_read_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      bank_read_word_q   <= pointer_q;
      bank_read_halves_q <= halves;
    end
    if (bank_read_valid_q) begin
      read_tag_bank_q   <= bank_read_word_q[2:0] ^ bank_read_word_q[5:3] ^ bank_read_word_q[8:6];
      read_tag_halves_q <= bank_read_halves_q;
    end
  end

  assign bank_read_valid  = bank_read_valid_q;
  assign bank_read_word   = bank_read_word_q;
  assign bank_read_halves = bank_read_halves_q;

  always_comb begin
    selected_data = 64'd0;
    for (int bank = 0; bank < 8; bank++) begin
      selected_data = selected_data | ({64{read_tag_bank_q == 3'(bank)}} & read_data[bank]);
    end
  end

  assign read_word_data = selected_data & {{32{read_tag_halves_q[1]}}, {32{read_tag_halves_q[0]}}};

  // ===================================================================
  // Output queue at the east edge, the head drives the port
  // ===================================================================

  // At most four words are in flight from the decision to the port, and
  // the queue holds four, so a word read from the banks always has room.
  localparam int QUEUE_WORDS = 4;

  logic [QUEUE_WORDS-1:0]       queue_valid_q;
  logic [QUEUE_WORDS-1:0][63:0] queue_data_q;
  logic [QUEUE_WORDS-1:0][1:0]  queue_keep_q;
  logic [QUEUE_WORDS-1:0]       take_next;
  logic [QUEUE_WORDS-1:0]       load_new;

  always_comb begin
    for (int entry = 0; entry < QUEUE_WORDS; entry++) begin
      if (entry < QUEUE_WORDS - 1) begin
        take_next[entry] = payload_taken & queue_valid_q[entry+1];
      end else begin
        take_next[entry] = 1'b0;
      end
      if (payload_taken) begin
        load_new[entry] = read_tag_valid_q & queue_valid_q[entry]
                        & ((entry == QUEUE_WORDS - 1) || !queue_valid_q[(entry+1)%QUEUE_WORDS]);
      end else begin
        load_new[entry] = read_tag_valid_q & ~queue_valid_q[entry]
                        & ((entry == 0) || queue_valid_q[(entry+QUEUE_WORDS-1)%QUEUE_WORDS]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid_q <= '0;
    end else begin
      queue_valid_q <= take_next | load_new | (queue_valid_q & {QUEUE_WORDS{~payload_taken}});
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_WORDS; entry++) begin
      if (take_next[entry]) begin
        queue_data_q[entry] <= queue_data_q[(entry+1)%QUEUE_WORDS];
        queue_keep_q[entry] <= queue_keep_q[(entry+1)%QUEUE_WORDS];
      end else if (load_new[entry]) begin
        queue_data_q[entry] <= read_word_data;
        queue_keep_q[entry] <= read_tag_halves_q;
      end
    end
  end

  assign payload_valid = queue_valid_q[0];
  assign payload_data  = queue_data_q[0];
  assign payload_keep  = queue_keep_q[0];

  // ===================================================================
  // Assertions
  // ===================================================================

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
      assert (!(close_push && !retire && last_count_q == 4'd8));
      assert (!(read_tag_valid_q && queue_valid_q[QUEUE_WORDS-1] && !payload_taken));
      if (half_pending_q && ends_here) begin
        assert (window_last[0]);
      end
    end
  end
`endif

endmodule

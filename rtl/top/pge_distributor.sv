// ---------------------------------------------------------------------
// pge_distributor.sv  Slot, radix and window control for pairs
// ---------------------------------------------------------------------

module pge_distributor (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Beat from the input register
  input  logic                 in_valid,
  input  logic                 in_cfg,
  input  logic [1:0]           in_keep,
  input  logic [127:0]         in_data,

  // Acceptance conditions for the ready register
  output logic                 open_ready,
  output logic                 close_ready,
  output logic                 near_limit,

  // Drain reports and retired windows
  input  logic [3:0]           drain_done,
  input  logic [3:0]           drain_half,
  input  logic [3:0]           retired,

  // Payloads extracted, and the slice with the most work left
  input  logic [3:0][1:0]      extracted,
  output logic [1:0]           heaviest_slice,

  // Last slot of each closed window
  output logic                 close_push,
  output logic [10:0]          close_last_slot,

  // Errors for the status flag
  output logic                 sequence_error,

  // Slice pair ports
  output logic [3:0][1:0]      slice_pair_valid,
  output logic [3:0][63:0]     slice_pair_row_id,
  output logic [3:0][21:0]     slice_pair_slot,
  output logic [3:0][7:0]      slice_pair_bucket,
  output logic [3:0]           slice_close_valid,
  output logic [3:0]           slice_close_window,
  output logic [33:0]          slice_close_base
);

  localparam logic [7:0] OPCODE_FLUSH    = 8'h01;
  localparam logic [7:0] OPCODE_SET_BASE = 8'h02;

  // ===================================================================
  // Window state
  // ===================================================================

  logic [31:0]      pair_count_q;
  logic [9:0]       window_pairs_q;
  logic [3:0][8:0]  slice_pairs_q;
  logic [3:0]       open_window_q;
  logic [10:0]      last_slot_q;
  logic [33:0]      base_q;
  logic [4:0]       shift_q;
  logic             close_due_q;
  logic [1:0][3:0]  half_busy_q;
  logic [3:0]       drain_done_q;
  logic [3:0]       drain_half_q;

  // ===================================================================
  // Stage 1: decode the beat in the input register
  // ===================================================================

  // Configuration decode
  logic [7:0]  opcode;
  logic [4:0]  config_shift;
  logic        shift_in_range;
  logic        flush;
  logic        set_base;
  logic        config_error;

  assign opcode         = in_data[7:0];
  assign config_shift   = in_data[12:8];
  assign shift_in_range = (config_shift >= 5'd4) && (config_shift <= 5'd26);
  assign flush          = in_valid & in_cfg & (opcode == OPCODE_FLUSH);
  assign set_base       = in_valid & in_cfg & (opcode == OPCODE_SET_BASE) & shift_in_range;
  assign config_error   = in_valid & in_cfg & ~flush & ~set_base;

  // Lanes, slots and radix digits
  logic [1:0]        lane_valid;
  logic [1:0][31:0]  row_id;
  logic [1:0][31:0]  position;
  logic [1:0][31:0]  expected_position;
  logic [1:0][5:0]   digit;
  logic [1:0][1:0]   lane_slice;
  logic [1:0][10:0]  lane_slot;
  logic              position_error;

  assign lane_valid = {2{in_valid & ~in_cfg}} & in_keep;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    assign row_id[lane]     = in_data[64*lane +: 32];
    assign position[lane]   = in_data[64*lane+32 +: 32];
    assign digit[lane]      = 6'(row_id[lane] >> shift_q);
    assign lane_slice[lane] = digit[lane][5:4];
  end

  assign expected_position[0] = pair_count_q;
  assign expected_position[1] = pair_count_q + 32'(lane_valid[0]);
  assign lane_slot[0]         = expected_position[0][10:0];
  assign lane_slot[1]         = expected_position[1][10:0];

  assign position_error = (lane_valid[0] & (position[0] != expected_position[0]))
                        | (lane_valid[1] & (position[1] != expected_position[1]));

  // Pairs per slice in this beat
  logic [1:0]       beat_pairs;
  logic [3:0][1:0]  beat_slice_pairs;

  assign beat_pairs = {1'b0, lane_valid[0]} + {1'b0, lane_valid[1]};

  for (genvar slice = 0; slice < 4; slice++) begin : g_beat_slice
    assign beat_slice_pairs[slice] = {1'b0, lane_valid[0] & (lane_slice[0] == 2'(slice))}
                                   + {1'b0, lane_valid[1] & (lane_slice[1] == 2'(slice))};
  end

  // Close rules
  // A full beat that would pass a limit closes the window before it. A beat
  // that reaches a limit closes it after its pairs, and that close is sent to
  // the slices one cycle later so that it follows the pairs.
  logic             window_empty;
  logic             close_before;
  logic             close_after;
  logic             close_config;
  logic             close_any;
  logic [10:0]      window_sum;
  logic [3:0][9:0]  slice_sum;
  logic [3:0]       slice_at_limit;

  assign window_empty = (window_pairs_q == 10'd0);
  assign close_before = (lane_valid == 2'b11)
                      & ((window_pairs_q == 10'd1023)
                         | ((lane_slice[0] == lane_slice[1]) & (slice_pairs_q[lane_slice[0]] == 9'd511)));

  assign window_sum = (close_before ? 11'd0 : {1'b0, window_pairs_q}) + {9'd0, beat_pairs};

  for (genvar slice = 0; slice < 4; slice++) begin : g_slice_sum
    assign slice_sum[slice]      = (close_before ? 10'd0 : {1'b0, slice_pairs_q[slice]}) + {8'd0, beat_slice_pairs[slice]};
    assign slice_at_limit[slice] = (slice_sum[slice] == 10'd512);
  end

  assign close_after  = (window_sum == 11'd1024) | (slice_at_limit != 4'd0);
  assign close_config = (flush | set_base) & ~window_empty;
  assign close_any    = close_before | close_after | close_config;

  // Bucket half of the window that takes this beat's pairs
  logic target_half;

  assign target_half = open_window_q[0] ^ close_before;

  // ===================================================================
  // State update
  // ===================================================================

  logic [10:0] beat_last_slot;

  assign beat_last_slot = lane_valid[1] ? lane_slot[1] : lane_slot[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_count_q   <= 32'd0;
      window_pairs_q <= 10'd0;
      open_window_q  <= 4'd0;
      last_slot_q    <= 11'd0;
      base_q         <= 34'd0;
      shift_q        <= 5'd4;
      close_due_q    <= 1'b0;
    end else begin
      close_due_q <= close_after;

      if (lane_valid != 2'b00) begin
        pair_count_q <= pair_count_q + {30'd0, beat_pairs};
        last_slot_q  <= beat_last_slot;
      end

      if (close_after || close_config) begin
        window_pairs_q <= 10'd0;
      end else if (lane_valid != 2'b00) begin
        window_pairs_q <= window_sum[9:0];
      end

      if (close_any) begin
        open_window_q <= open_window_q + 4'd1;
      end

      if (set_base) begin
        base_q  <= in_data[103:70];
        shift_q <= config_shift;
      end
    end
  end

  for (genvar slice = 0; slice < 4; slice++) begin : g_slice_count
    always_ff @(posedge clk) begin
      if (!rst_n || close_after || close_config) begin
        slice_pairs_q[slice] <= 9'd0;
      end else if (lane_valid != 2'b00) begin
        slice_pairs_q[slice] <= slice_sum[slice][8:0];
      end
    end
  end

  // Last slot of the closing window, to the output stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_push     <= 1'b0;
      sequence_error <= 1'b0;
    end else begin
      close_push     <= close_any;
      sequence_error <= position_error | config_error;
    end
  end

  always_ff @(posedge clk) begin
    if (close_any) begin
      close_last_slot <= close_after ? beat_last_slot : last_slot_q;
    end
  end

  // ===================================================================
  // Drain tracking, per bucket half and slice
  // ===================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_done_q <= 4'd0;
      drain_half_q <= 4'd0;
    end else begin
      drain_done_q <= drain_done;
      drain_half_q <= drain_half;
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar slice = 0; slice < 4; slice++) begin : g_slice
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          half_busy_q[half][slice] <= 1'b0;
        end else if (close_any && open_window_q[0] == 1'(half)) begin
          half_busy_q[half][slice] <= 1'b1;
        end else if (drain_done_q[slice] && drain_half_q[slice] == 1'(half)) begin
          half_busy_q[half][slice] <= 1'b0;
        end
      end
    end
  end

  // ===================================================================
  // Work left per slice
  // ===================================================================

  // Pairs of closed windows not yet extracted: the pairs held in the slice
  // less those of the open window. A flush can close a window while the one
  // before it still fills its bucket half, so the count reaches two halves
  // and a waiting-pair queue, about 1,130 pairs.
  logic [3:0][10:0] held_pairs_q;
  logic [3:0][10:0] backlog;
  logic [3:0]       heaviest;
  logic [1:0]       heaviest_index;

  for (genvar slice = 0; slice < 4; slice++) begin : g_held
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_pairs_q[slice] <= 11'd0;
      end else begin
        held_pairs_q[slice] <= held_pairs_q[slice] + {9'd0, beat_slice_pairs[slice]}
                             - {10'd0, extracted[slice][0]} - {10'd0, extracted[slice][1]};
      end
    end

    assign backlog[slice] = held_pairs_q[slice] - {2'd0, slice_pairs_q[slice]};
  end

  // Ties go to the lower index
  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      heaviest[slice] = 1'b1;
      for (int other = 0; other < 4; other++) begin
        if (other < slice) begin
          heaviest[slice] = heaviest[slice] & (backlog[slice] > backlog[other]);
        end else if (other > slice) begin
          heaviest[slice] = heaviest[slice] & (backlog[slice] >= backlog[other]);
        end
      end
    end
  end

  always_comb begin
    heaviest_index = 2'd0;
    for (int slice = 0; slice < 4; slice++) begin
      heaviest_index = heaviest_index | ({2{heaviest[slice]}} & 2'(slice));
    end
  end

  always_ff @(posedge clk) begin
    heaviest_slice <= heaviest_index;
  end

  // ===================================================================
  // Acceptance conditions
  // ===================================================================

  // The counts lag the beat in the input register and the beat taken at
  // this edge, four pairs in all, so a limit is near two beats early.
  logic [3:0] closed_waiting;
  logic       slice_near;

  assign closed_waiting = open_window_q - retired;

  always_comb begin
    slice_near = 1'b0;
    for (int slice = 0; slice < 4; slice++) begin
      slice_near = slice_near | (slice_pairs_q[slice] >= 9'd507);
    end
  end

  assign near_limit  = (window_pairs_q >= 10'd1019) | slice_near;
  assign open_ready  = (half_busy_q[open_window_q[0]] == 4'd0) & (closed_waiting <= 4'd5);
  assign close_ready = (half_busy_q[~open_window_q[0]] == 4'd0) & (closed_waiting <= 4'd3);

  // ===================================================================
  // Distribution register
  // ===================================================================

  logic [1:0]        dist_lane_valid_q;
  logic [1:0][1:0]   dist_slice_q;
  logic [1:0][3:0]   dist_bucket_q;
  logic [1:0][10:0]  dist_slot_q;
  logic [1:0][31:0]  dist_row_id_q;
  logic              close_send;
  logic              dist_close_valid_q;
  logic [3:0]        dist_close_window_q;

  assign close_send = close_before | close_config | close_due_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dist_lane_valid_q  <= 2'b00;
      dist_close_valid_q <= 1'b0;
    end else begin
      dist_lane_valid_q  <= lane_valid;
      dist_close_valid_q <= close_send;
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_dist_lane
    logic        gclk;
    logic [48:0] fields_q;

    pge_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (lane_valid[lane]),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      fields_q <= {lane_slice[lane], digit[lane][3:0], lane_slot[lane], row_id[lane]};
    end

    assign {dist_slice_q[lane], dist_bucket_q[lane], dist_slot_q[lane], dist_row_id_q[lane]} = fields_q;
  end

  // Close window loads every cycle and is qualified by the close valid
  always_ff @(posedge clk) begin
    dist_close_window_q <= close_due_q ? open_window_q - 4'd1 : open_window_q;
  end

  // ===================================================================
  // Slice port registers
  // ===================================================================

  // Valids of each slice
  for (genvar slice = 0; slice < 4; slice++) begin : g_port
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      logic selected;

      assign selected = dist_lane_valid_q[lane] & (dist_slice_q[lane] == 2'(slice));

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          slice_pair_valid[slice][lane] <= 1'b0;
        end else begin
          slice_pair_valid[slice][lane] <= selected;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_close_valid[slice] <= 1'b0;
      end else begin
        slice_close_valid[slice] <= dist_close_valid_q;
      end
    end
  end

  // Bus broadcast to the four slices
  logic [63:0] port_row_id_q;
  logic [21:0] port_slot_q;
  logic [7:0]  port_bucket_q;

  always_ff @(posedge clk) begin
    port_row_id_q      <= dist_row_id_q;
    port_slot_q        <= dist_slot_q;
    port_bucket_q      <= dist_bucket_q;
    slice_close_window <= dist_close_window_q;
  end

  // The close base skips the distribution register. It loads when a close
  // is decided and holds until the slice takes it. A set-base packet carries
  // no pair and leaves the open window empty, so no close is decided in the
  // cycle after base_q changes and a second load keeps the same value.
  always_ff @(posedge clk) begin
    if (close_send) begin
      slice_close_base <= base_q;
    end
  end

  for (genvar slice = 0; slice < 4; slice++) begin : g_bus
    assign slice_pair_row_id[slice] = port_row_id_q;
    assign slice_pair_slot[slice]   = port_slot_q;
    assign slice_pair_bucket[slice] = port_bucket_q;
  end

  // ===================================================================
  // Assertions
  // ===================================================================

  // Six-cycle rule: a pair taken at edge n is on its slice port from edge
  // n+2, which holds only while nothing after the input register stalls.
  logic [1:0] check_lane_valid_q;

  always_ff @(posedge clk) begin
    check_lane_valid_q <= dist_lane_valid_q;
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
        assert (check_lane_valid_q[lane] == (slice_pair_valid[0][lane] | slice_pair_valid[1][lane]
                                           | slice_pair_valid[2][lane] | slice_pair_valid[3][lane]));
      end
      if (lane_valid != 2'b00) begin
        assert (half_busy_q[target_half] == 4'd0);
      end
      if (close_due_q) begin
        assert (!close_before && !close_config);
      end
      if (close_send && dist_close_valid_q) begin
        assert (base_q == slice_close_base);
      end

      // Work left never wraps below zero and stays within two halves and a queue
      for (int slice = 0; slice < 4; slice++) begin
        assert (backlog[slice] <= 11'd1152);
      end
      assert ((heaviest & (heaviest - 4'd1)) == 4'd0 && heaviest != 4'd0);
    end
  end
`endif

endmodule

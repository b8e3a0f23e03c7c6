// ---------------------------------------------------------------------
// pge_tb.sv  Self-checking top-level testbench of the engine
// ---------------------------------------------------------------------

`timescale 1ns/1ps

module pge_tb;

  import pge_ref_model_pkg::*;

  // -------------------------------------------------------------------
  // Clock, reset and run settings
  // -------------------------------------------------------------------

  string test_name;
  int    seed;
  real   period_ns;
  int    workload_windows;
  int    stream_count;
  longint max_cycles;
  int    max_errors;

  logic clk;
  logic rst_n;

  // -------------------------------------------------------------------
  // Engine ports
  // -------------------------------------------------------------------

  logic         pair_valid;
  logic         pair_ready;
  logic [127:0] pair_data;
  logic [1:0]   pair_keep;
  logic         pair_cfg;

  logic         axi_arvalid;
  logic         axi_arready;
  logic [39:0]  axi_araddr;
  logic [6:0]   axi_arid;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [255:0] axi_rdata;
  logic [6:0]   axi_rid;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  logic         payload_valid;
  logic         payload_ready;
  logic [63:0]  payload_data;
  logic [1:0]   payload_keep;

  logic         status_error;
  logic         bist_start;
  logic         bist_done;
  logic         bist_fail;
  logic         test_mode;
  logic         scan_en;
  logic [39:0]  scan_in;
  logic [39:0]  scan_out;

  pge_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pair_valid    (pair_valid),
    .pair_ready    (pair_ready),
    .pair_data     (pair_data),
    .pair_keep     (pair_keep),
    .pair_cfg      (pair_cfg),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_arid      (axi_arid),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rid       (axi_rid),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .payload_valid (payload_valid),
    .payload_ready (payload_ready),
    .payload_data  (payload_data),
    .payload_keep  (payload_keep),
    .status_error  (status_error),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  pge_axi_slave memory (
    .clk     (clk),
    .rst_n   (rst_n),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .araddr  (axi_araddr),
    .arid    (axi_arid),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rdata   (axi_rdata),
    .rid     (axi_rid),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast)
  );

  // -------------------------------------------------------------------
  // Bench state
  // -------------------------------------------------------------------

  typedef struct {
    bit           cfg;
    logic [1:0]   keep;
    logic [127:0] data;
  } beat_t;

  // BIST session: stuck bit, placed late, macro kind, instance or -1 for all
  typedef struct {
    bit fault;
    bit late;
    int kind;
    int number;
  } session_t;

  pge_ref_model model;

  longint cycle;
  int     errors;

  // Reset tracking
  int     reset_edges;
  int     released_edges;
  bit     reset_acted;
  realtime reset_fall_time;

  // Pair driver
  beat_t  stimulus[$];
  longint generated_pairs;
  int     valid_permille;
  logic   pair_valid_q;
  logic [127:0] pair_data_q;
  logic [1:0]   pair_keep_q;
  logic         pair_cfg_q;
  longint beats_accepted;
  bit     beat_accepted_since_reset;

  // Payload consumer
  int     ready_permille;
  bit     payload_hold;
  logic   payload_ready_q;
  bit     payload_waiting;
  logic [63:0] payload_held_data;
  logic [1:0]  payload_held_keep;
  longint payloads_out;
  longint words_keep_low;
  longint words_keep_high;

  // Window timing for the rate
  longint window_first_cycle[int];
  longint window_last_cycle[int];
  longint window_count_before[int];
  longint window_count_after[int];

  // Generator state of the sustained streams
  logic [63:0] stream_state;

  // Round trip from each burst's request to its first beat
  longint request_cycle[128];
  bit     first_beat_due[128];
  longint least_round_trip;

  // Status causes
  bit     error_beat_seen;

  // Lines read since the engine was last idle
  bit     lines_read_since_idle[bit [39:0]];

  // Reset synchronizer bypass
  logic   test_mode_q;

  // BIST
  logic   bist_start_q;
  bit     bist_with_first_beat;
  bit     bist_session;
  longint bist_start_cycle;
  bit     bist_done_seen;
  longint bist_done_cycle;
  bit     bist_fail_seen;

  // Sustained rate goal, and the strided run's length
  localparam real RATE_GOAL       = 1.96;
  localparam int  STRIDED_WINDOWS = 16;

  // Most closed windows seen waiting to stream out
  localparam int OUTPUT_STAGE_WORDS = 4;
  int     most_windows_in_flight;
  longint last_payload_cycle;
  longint sixth_close_cycle;

  assign pair_valid    = pair_valid_q;
  assign pair_data     = pair_data_q;
  assign pair_keep     = pair_keep_q;
  assign pair_cfg      = pair_cfg_q;
  assign payload_ready = payload_ready_q;
  assign bist_start    = bist_start_q || (bist_with_first_beat && pair_valid && pair_ready);
  assign test_mode     = test_mode_q;
  assign scan_en       = 1'b0;
  assign scan_in       = '0;

  // -------------------------------------------------------------------
  // Helpers
  // -------------------------------------------------------------------

  function automatic bit chance(int permille);
    return ($urandom % 1000) < permille;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function void note(string message);
    $display("NOTE  cycle %0d: %s", cycle, message);
  endfunction

  function void finish_run();
    int total;
    total = errors + memory.violations;
    $display("SUMMARY test %s seed %0d cycles %0d beats %0d payloads %0d words 01 %0d words 10 %0d most windows waiting %0d axi requests %0d max outstanding %0d errors %0d",
             test_name, seed, cycle, beats_accepted, payloads_out, words_keep_low, words_keep_high,
             most_windows_in_flight, memory.requests, memory.max_outstanding, total);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function void clear_bench_state();
    model.reset();
    stimulus.delete();
    generated_pairs           = 0;
    beat_accepted_since_reset = 0;
    payload_waiting           = 0;
    window_first_cycle.delete();
    window_last_cycle.delete();
    window_count_before.delete();
    window_count_after.delete();
    error_beat_seen           = 0;
    foreach (first_beat_due[id])
      first_beat_due[id] = 0;
    least_round_trip          = -1;
    lines_read_since_idle.delete();
    bist_session              = 0;
    bist_done_seen            = 0;
    bist_fail_seen            = 0;
    most_windows_in_flight    = 0;
    last_payload_cycle        = 0;
    sixth_close_cycle         = -1;
  endfunction

  // -------------------------------------------------------------------
  // Checks and drivers, once per rising edge
  // -------------------------------------------------------------------

  always @(posedge clk) begin
    bit accepted;
    int in_flight_before;
    int waiting_at_port;
    int waiting_inside;
    accepted = 0;
    cycle++;

    // A reset asserted after the engine has run is checked from its first
    // edge. The power-up reset is checked from its third, because the port
    // registers may hold their start values until then.
    if (!rst_n) begin
      reset_edges++;
      released_edges = 0;
      if (reset_acted || reset_edges >= 3) begin
        reset_acted = 1;
        if (pair_ready || axi_arvalid || axi_rready || payload_valid)
          fail($sformatf("handshake output high at edge %0d in reset: pair_ready %b arvalid %b rready %b payload_valid %b",
                         reset_edges, pair_ready, axi_arvalid, axi_rready, payload_valid));
        if (pair_valid && pair_ready)
          fail($sformatf("beat taken at edge %0d in reset", reset_edges));
        if (payload_valid && payload_ready)
          fail($sformatf("payload word taken at edge %0d in reset", reset_edges));
      end
      if (reset_edges >= 3 && (status_error || bist_done || bist_fail))
        fail($sformatf("status output high in reset: status_error %b bist_done %b bist_fail %b",
                       status_error, bist_done, bist_fail));
    end else begin
      reset_edges = 0;
      released_edges++;
    end

    if (rst_n && reset_acted) begin

      // Outputs after a synchronized release: the handshakes low to the
      // fourth rising edge, the status outputs to the third
      if (released_edges <= 4 && !test_mode) begin
        if (pair_ready || axi_arvalid || axi_rready || payload_valid)
          fail($sformatf("handshake output high at edge %0d after reset release: pair_ready %b arvalid %b rready %b payload_valid %b",
                         released_edges, pair_ready, axi_arvalid, axi_rready, payload_valid));
      end
      if (released_edges <= 3 && !test_mode) begin
        if (status_error || bist_done || bist_fail)
          fail($sformatf("status output high at edge %0d after reset release: status_error %b bist_done %b bist_fail %b",
                         released_edges, status_error, bist_done, bist_fail));
      end

      // First access after a synchronized release
      if (released_edges == 5 && !test_mode) begin
        if (!axi_rready)
          fail("axi_rready low at the fifth edge after reset release");
        if (!pair_ready && !bist_session)
          fail("pair_ready low at the fifth edge after reset release, with no BIST session");
      end

      // Windows waiting, before this edge's payload word is counted
      waiting_at_port = model.windows_in_flight();
      waiting_inside  = model.windows_beyond(OUTPUT_STAGE_WORDS);

      // Status, judged on causes seen at earlier edges
      if (status_error && !(model.error_at_port || error_beat_seen))
        fail("status_error high with no cause");

      // Payload stream
      if (payload_waiting) begin
        if (!payload_valid)
          fail("payload_valid dropped before it was taken");
        else if (payload_data !== payload_held_data || payload_keep !== payload_held_keep)
          fail($sformatf("payload word changed while waiting: keep %b data %h to keep %b data %h",
                         payload_held_keep, payload_held_data, payload_keep, payload_data));
      end
      payload_waiting   = payload_valid && !payload_ready;
      payload_held_data = payload_data;
      payload_held_keep = payload_keep;

      if (payload_valid && payload_ready) begin
        payload_word_t word;
        string problem;
        problem = model.check_word(payload_keep, payload_data, word);
        if (problem != "") begin
          fail(problem);
        end else begin
          if (!window_first_cycle.exists(word.window)) begin
            window_first_cycle[word.window]  = cycle;
            window_count_before[word.window] = payloads_out;
          end
          payloads_out += longint'(payload_keep[0]) + longint'(payload_keep[1]);
          last_payload_cycle = cycle;
          window_last_cycle[word.window]  = cycle;
          window_count_after[word.window] = payloads_out;
          if (payload_keep == 2'b01)
            words_keep_low++;
          if (payload_keep == 2'b10)
            words_keep_high++;
        end
      end

      // Pair stream
      if (pair_valid && pair_ready) begin
        accepted = 1;
        if (stimulus.size() == 0) begin
          fail("beat accepted with nothing offered");
        end else begin
          if (bist_session)
            fail("beat accepted during or after a BIST session");
          if (waiting_at_port >= OUTPUT_STAGE_WORDS + 6)
            fail($sformatf("beat accepted while %0d closed windows wait at the payload port (%0d closed, %0d taken, last payload word taken at cycle %0d)",
                           waiting_at_port, model.closed_windows, model.streamed_windows,
                           last_payload_cycle));
          else if (waiting_inside >= 6)
            fail($sformatf("beat accepted while %0d closed windows have not streamed out (%0d wait at the port, their last words lie past the %0d words an output stage can hold; last payload word taken at cycle %0d, sixth window held at cycle %0d)",
                           waiting_inside, waiting_at_port, OUTPUT_STAGE_WORDS,
                           last_payload_cycle, sixth_close_cycle));
          in_flight_before = model.windows_beyond(OUTPUT_STAGE_WORDS);
          model.accept(pair_cfg, pair_keep, pair_data);
          if (in_flight_before < 6 && model.windows_beyond(OUTPUT_STAGE_WORDS) >= 6)
            sixth_close_cycle = cycle;
          if (model.windows_in_flight() > most_windows_in_flight)
            most_windows_in_flight = model.windows_in_flight();
          void'(stimulus.pop_front());
          beats_accepted++;
        end
      end

      // Read requests and error responses
      if (axi_arvalid && axi_arready && !model.line_needed(axi_araddr))
        fail($sformatf("read of line %h that no accepted pair needs", axi_araddr));
      if (axi_arvalid && axi_arready)
        lines_read_since_idle[{axi_araddr[39:6], 6'd0}] = 1;
      if (axi_rvalid && axi_rready && axi_rresp[1])
        error_beat_seen = 1;

      // Round trip, first beat before a new request of the same edge
      if (axi_rvalid && axi_rready && first_beat_due[axi_rid]) begin
        first_beat_due[axi_rid] = 0;
        if (least_round_trip < 0 || cycle - request_cycle[axi_rid] < least_round_trip)
          least_round_trip = cycle - request_cycle[axi_rid];
      end
      if (axi_arvalid && axi_arready) begin
        request_cycle[axi_arid]  = cycle;
        first_beat_due[axi_arid] = 1;
      end

      // BIST session. No run raises bist_start at the third edge after a
      // release, where either outcome is allowed.
      if (bist_start && released_edges > 3 && !bist_session && !beat_accepted_since_reset && !accepted) begin
        bist_session     = 1;
        bist_start_cycle = cycle;
      end else if (bist_session) begin
        if (pair_ready)
          fail("pair_ready high during or after a BIST session");
        if (axi_arvalid)
          fail("axi_arvalid high during or after a BIST session");
        if (bist_done_seen) begin
          if (!bist_done)
            fail("bist_done fell before reset");
          if (bist_fail !== bist_fail_seen)
            fail("bist_fail changed while bist_done was high");
        end else if (bist_done) begin
          bist_done_seen  = 1;
          bist_done_cycle = cycle;
          bist_fail_seen  = bist_fail;
        end else if (cycle - bist_start_cycle > 3000) begin
          fail("BIST session longer than 3,000 cycles");
          bist_done_seen = 1;
          bist_fail_seen = bist_fail;
        end
      end else if (bist_done) begin
        fail("bist_done high with no BIST session");
      end
      if (accepted)
        beat_accepted_since_reset = 1;

      if (errors + memory.violations >= max_errors) begin
        $display("ERROR too many errors, run stopped");
        finish_run();
      end
    end

    if (cycle > max_cycles) begin
      $display("ERROR watchdog: run passed %0d cycles", max_cycles);
      $display("BENCH FAIL");
      $finish;
    end

    // Drive the next beat, or noise with pair_valid low
    if (!(rst_n && pair_valid_q && !accepted)) begin
      if (stimulus.size() > 0 && (!rst_n || chance(valid_permille))) begin
        pair_valid_q <= 1;
        pair_cfg_q   <= stimulus[0].cfg;
        pair_keep_q  <= stimulus[0].keep;
        pair_data_q  <= stimulus[0].data;
      end else begin
        pair_valid_q <= 0;
        pair_cfg_q   <= 1'($urandom);
        pair_keep_q  <= 2'($urandom);
        pair_data_q  <= {$urandom, $urandom, $urandom, $urandom};
      end
    end

    payload_ready_q <= !payload_hold && chance(ready_permille);
  end

  // -------------------------------------------------------------------
  // Stimulus
  // -------------------------------------------------------------------

  function automatic logic [63:0] make_pair(logic [31:0] row_id);
    logic [63:0] pair;
    pair = {generated_pairs[31:0], row_id};
    generated_pairs++;
    return pair;
  endfunction

  function automatic void push_data(logic [1:0] keep, logic [31:0] row0, logic [31:0] row1);
    beat_t beat;
    beat.cfg  = 0;
    beat.keep = keep;
    beat.data = {$urandom, $urandom, $urandom, $urandom};
    if (keep[0])
      beat.data[63:0] = make_pair(row0);
    if (keep[1])
      beat.data[127:64] = make_pair(row1);
    stimulus.push_back(beat);
  endfunction

  // Packet with noise in the bits that the packet does not use
  function automatic void push_packet(logic [7:0] opcode, logic [4:0] shift, logic [39:0] base);
    beat_t beat;
    beat.cfg          = 1;
    beat.keep         = 2'($urandom);
    beat.data         = {$urandom, $urandom, $urandom, $urandom};
    beat.data[7:0]    = opcode;
    beat.data[12:8]   = shift;
    beat.data[103:70] = base[39:6];
    stimulus.push_back(beat);
  endfunction

  function automatic void push_flush();
    push_packet(8'h01, 5'($urandom), 40'({$urandom, $urandom}));
  endfunction

  function automatic void push_set_base(logic [39:0] base, int shift);
    push_packet(8'h02, 5'(shift), base);
  endfunction

  function automatic logic [39:0] random_base();
    logic [39:0] base;
    base = 40'({$urandom, $urandom});
    return {base[39:6], 6'd0};
  endfunction

  // Row IDs of random lines hit by the given number of pairs each, shuffled
  // slice_mode: -1 uniform, 0 to 3 one slice, 4 uneven (30% to slice 0)
  function automatic void make_rows(ref logic [31:0] rows[$], input int count, input int per_line,
                                    input int slice_mode, input int shift);
    logic [31:0] line;
    int          slice;
    rows.delete();
    while (rows.size() < count) begin
      line = $urandom;
      slice = slice_mode;
      if (slice_mode == 4)
        slice = chance(300) ? 0 : random_range(1, 3);
      if (slice >= 0 && slice <= 3) begin
        line[shift + 4] = slice[0];
        line[shift + 5] = slice[1];
      end
      for (int i = 0; i < per_line && rows.size() < count; i++)
        rows.push_back({line[31:4], 4'($urandom)});
    end
    rows.shuffle();
  endfunction

  // keep_mode 0 packs full beats, 1 draws the lane enables at random
  function automatic void push_rows(ref logic [31:0] rows[$], input int keep_mode);
    int index;
    index = 0;
    while (index < rows.size()) begin
      logic [1:0] keep;
      keep = 2'b11;
      if (keep_mode == 1) begin
        int pick;
        pick = random_range(0, 99);
        keep = pick < 70 ? 2'b11 : pick < 80 ? 2'b01 : pick < 90 ? 2'b10 : 2'b00;
      end
      if (index + 1 >= rows.size() && keep == 2'b11)
        keep = 2'b01;
      case (keep)
        2'b11: begin
          push_data(2'b11, rows[index], rows[index + 1]);
          index += 2;
        end
        2'b01: begin
          push_data(2'b01, rows[index], 32'($urandom));
          index += 1;
        end
        2'b10: begin
          push_data(2'b10, 32'($urandom), rows[index]);
          index += 1;
        end
        default: push_data(2'b00, 32'($urandom), 32'($urandom));
      endcase
    end
  endfunction

  function automatic void push_lines(int count, int per_line, int slice_mode, int shift, int keep_mode);
    logic [31:0] rows[$];
    make_rows(rows, count, per_line, slice_mode, shift);
    push_rows(rows, keep_mode);
  endfunction

  // Sustained streams draw from their own generator (SplitMix64), so that a
  // seed gives the same streams in every build of the bench. The order of
  // $urandom calls made at one edge by different processes is not fixed.
  function automatic logic [31:0] stream_random();
    logic [63:0] mix;
    stream_state = stream_state + 64'h9E37_79B9_7F4A_7C15;
    mix = stream_state;
    mix = (mix ^ (mix >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    mix = (mix ^ (mix >> 27)) * 64'h94D0_49BB_1331_11EB;
    mix = mix ^ (mix >> 31);
    return mix[31:0];
  endfunction

  function automatic int stream_range(int low, int high);
    return low + int'(stream_random() % 32'(high - low + 1));
  endfunction

  // Row IDs of a sustained stream, each line's pairs one after another.
  // Lines hold four pairs each, or in varied streams k and then 8 - k pairs
  // with k from 1 to 7. slice_mode is -1 uniform or 4 uneven, as above.
  function automatic void make_stream(ref logic [31:0] rows[$], input int count, input bit varied,
                                      input int slice_mode, input int shift);
    logic [31:0] line;
    int          slice;
    int          size;
    int          next_size;
    rows.delete();
    next_size = 0;
    while (rows.size() < count) begin
      if (!varied) begin
        size = 4;
      end else if (next_size > 0) begin
        size      = next_size;
        next_size = 0;
      end else begin
        size      = stream_range(1, 7);
        next_size = 8 - size;
      end
      line = stream_random();
      if (slice_mode == 4) begin
        slice = stream_range(0, 999) < 300 ? 0 : stream_range(1, 3);
        line[shift + 4] = slice[0];
        line[shift + 5] = slice[1];
      end
      for (int i = 0; i < size && rows.size() < count; i++)
        rows.push_back({line[31:4], 4'(stream_random())});
    end
  endfunction

  // -------------------------------------------------------------------
  // Sequencing
  // -------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic reset_begin();
    @(posedge clk);
    #(period_ns * (0.1 + 0.8 * real'($urandom % 1000) / 1000.0));
    rst_n = 0;
    reset_fall_time = $realtime;
    clear_bench_state();
  endtask

  // Release after the given number of rising edges, at the phase of the fall
  task automatic reset_end(int length);
    repeat (length) @(posedge clk);
    #(reset_fall_time + length * period_ns - $realtime);
    rst_n = 1;
  endtask

  task automatic reset_engine(int length);
    reset_begin();
    reset_end(length);
  endtask

  task automatic wait_until_taken(int limit);
    longint start;
    start = cycle;
    while (stimulus.size() > 0) begin
      wait_cycles(1);
      if (cycle - start > longint'(limit)) begin
        fail($sformatf("%0d beats not taken within %0d cycles", stimulus.size(), limit));
        finish_run();
      end
    end
  endtask

  // Every payload out and every burst answered, then a quiet output
  task automatic wait_drain(int limit);
    longint start;
    start = cycle;
    if (model.window_pairs > 0 && stimulus.size() == 0)
      fail("drain requested with an open window");
    while (stimulus.size() > 0 || !model.drained() || memory.outstanding > 0 || pair_valid_q) begin
      wait_cycles(1);
      if (cycle - start > longint'(limit)) begin
        fail($sformatf("not drained within %0d cycles: %0d beats, %0d words, %0d bursts left",
                       limit, stimulus.size(), model.expected.size(), memory.outstanding));
        finish_run();
      end
    end
    wait_cycles(64);
    check_lines_read();
  endtask

  // Every staging slot is free once the engine is idle, so a line needed
  // since the last idle point must have been read again since then.
  function void check_lines_read();
    int missing;
    if (model.window_pairs > 0)
      return;
    missing = 0;
    foreach (model.lines_since_idle[line]) begin
      if (!lines_read_since_idle.exists(line)) begin
        if (missing < 4)
          fail($sformatf("line %h needed since the engine was last idle but not read since then", line));
        missing++;
      end
    end
    if (missing > 4)
      fail($sformatf("%0d lines in all needed since the engine was last idle but not read", missing));
    model.lines_since_idle.delete();
    lines_read_since_idle.delete();
  endfunction

  task automatic check_status(string phase);
    wait_cycles(8);
    if (status_error !== model.error_expected)
      fail($sformatf("%s: status_error %b, expected %b (position errors %0d, packet errors %0d, lines with error beats %0d)",
                     phase, status_error, model.error_expected, model.position_errors,
                     model.packet_errors, model.line_errors));
  endtask

  task automatic set_error_rate(int permille);
    model.error_permille  = permille;
    memory.error_permille = permille;
  endtask

  task automatic set_memory(int latency_min, int latency_max, int arready_mode, int rgap, bit interleave);
    memory.latency_min   = latency_min;
    memory.latency_max   = latency_max;
    memory.arready_mode  = arready_mode;
    memory.rgap_permille = rgap;
    memory.interleave    = interleave;
  endtask

  function real rate(int first_window, int last_window);
    longint cycles;
    longint count;
    if (!window_first_cycle.exists(first_window) || !window_last_cycle.exists(last_window))
      return 0.0;
    cycles = window_last_cycle[last_window] - window_first_cycle[first_window] + 1;
    count  = window_count_after[last_window] - window_count_before[first_window];
    return real'(count) / real'(cycles);
  endfunction

  // -------------------------------------------------------------------
  // Tests
  // -------------------------------------------------------------------

  // Sustained streams, each measured on its own after a reset: two pairs
  // offered in every cycle, payload_ready always high, and a memory that
  // answers bursts in request order with their beats back to back
  task automatic test_rate(string kind);
    real worst;
    int  worst_stream;
    worst        = 0.0;
    worst_stream = -1;
    for (int stream = 0; stream < stream_count; stream++) begin
      logic [31:0] rows[$];
      int          latency;
      bit          varied;
      int          slice_pairs[4];
      int          heaviest;
      real         measured;
      string       lines;

      latency = stream % 2 == 0 ? 96 : 99;
      varied  = (stream / 2) % 2 == 1;
      lines   = varied ? "k and 8 - k pairs" : "four pairs";
      reset_engine(10);
      set_memory(latency, latency, 0, 0, 0);
      push_set_base(random_base(), 4);
      stream_state = {32'(seed), 32'(stream)};
      make_stream(rows, workload_windows * 1024, varied, kind == "uneven" ? 4 : -1, 4);
      slice_pairs = '{0, 0, 0, 0};
      foreach (rows[i])
        slice_pairs[radix_slice(rows[i], 4)]++;
      heaviest = 0;
      foreach (slice_pairs[slice])
        if (slice_pairs[slice] > heaviest)
          heaviest = slice_pairs[slice];
      push_rows(rows, 0);
      push_flush();
      wait_drain(20000);

      measured = rate(1, model.closed_windows - 2);
      note($sformatf("%s stream %0d: round trip %0d cycles, lines of %s, slices %0d %0d %0d %0d pairs (heaviest %0.1f%%), %0d windows, payloads per cycle from window 1 to window %0d: %0.4f",
                     kind, stream, latency, lines, slice_pairs[0], slice_pairs[1], slice_pairs[2],
                     slice_pairs[3], 100.0 * real'(heaviest) / real'(rows.size()), model.closed_windows,
                     model.closed_windows - 2, measured));
      if (least_round_trip != latency)
        fail($sformatf("%s stream %0d: least round trip seen at the ports %0d cycles, set to %0d",
                       kind, stream, least_round_trip, latency));
      if (worst_stream < 0 || measured < worst) begin
        worst        = measured;
        worst_stream = stream;
      end
      check_status($sformatf("%s stream %0d", kind, stream));
    end

    if (kind == "workload") begin
      $display("FIGURE payloads_per_cycle %0.4f", worst);
      if (worst < RATE_GOAL)
        fail($sformatf("worst sustained rate %0.4f payloads per cycle (stream %0d) is below the specification's %0.2f",
                       worst, worst_stream, RATE_GOAL));
    end else begin
      $display("RATE %s payloads_per_cycle %0.4f", kind, worst);
    end
  endtask

  // Row IDs 16 x (i mod 64) at shift 4, 96-cycle round trip
  task automatic test_strided();
    real measured;
    reset_engine(10);
    set_memory(96, 96, 0, 0, 0);
    push_set_base(random_base(), 4);
    for (int i = 0; i < STRIDED_WINDOWS * 512; i++) begin
      longint pair;
      pair = generated_pairs;
      push_data(2'b11, 32'(16 * (pair % 64)), 32'(16 * ((pair + 1) % 64)));
    end
    push_flush();
    wait_drain(20000);
    measured = rate(1, model.closed_windows - 2);
    note($sformatf("strided: %0d windows, %0d pairs, payloads per cycle from window 1 to window %0d: %0.4f",
                   model.closed_windows, model.pairs_accepted, model.closed_windows - 2, measured));
    $display("RATE strided payloads_per_cycle %0.4f", measured);
    check_status("strided");
  endtask

  // Configuration packets
  task automatic test_config();
    logic [39:0] base;
    reset_engine(10);
    set_memory(40, 120, 0, 0, 1);
    valid_permille = 900;
    ready_permille = 800;

    // The same lines again once the engine is idle, one burst per line each time
    base = random_base();
    push_set_base(base, 4);
    begin
      logic [31:0] rows[$];
      make_rows(rows, 256, 4, -1, 4);
      for (int round = 0; round < 2; round++) begin
        push_rows(rows, 1);
        push_flush();
        wait_drain(10000);
      end
    end

    // Flushes of an empty window and base changes with no pair
    push_flush();
    push_flush();
    push_set_base(random_base(), 6);
    push_set_base(random_base(), 4);

    // A base change closes a window that then drains from its own base
    push_lines(700, 4, -1, 4, 1);
    push_set_base(random_base(), 9);
    push_lines(300, 4, -1, 9, 1);

    // Back-to-back flushes, then windows ending on odd and even slots
    push_flush();
    push_flush();
    push_lines(37, 4, -1, 9, 0);
    push_flush();
    wait_drain(10000);
    push_lines(1, 1, -1, 9, 0);
    push_flush();
    wait_drain(10000);
    push_lines(2, 1, -1, 9, 0);
    push_flush();
    wait_drain(10000);
    push_set_base(random_base(), 26);
    push_lines(40, 4, -1, 26, 1);
    push_set_base(random_base(), 26);
    push_flush();
    push_lines(97, 4, -1, 26, 0);
    push_set_base(random_base(), 4);
    wait_drain(10000);
    check_status("good packets");

    // Unknown opcode after an odd count: no close, no change
    reset_engine(random_range(8, 12));
    push_set_base(random_base(), 5);
    push_lines(7, 4, -1, 5, 0);
    push_packet(8'(random_range(3, 255)), 5'($urandom), random_base());
    push_lines(5, 4, -1, 5, 0);
    push_flush();
    wait_drain(10000);
    check_status("unknown opcode");

    // Shift outside 4 to 26: no close, base unchanged
    reset_engine(random_range(8, 12));
    push_set_base(random_base(), 7);
    push_lines(7, 4, -1, 7, 0);
    push_set_base(random_base(), chance(500) ? random_range(0, 3) : random_range(27, 31));
    push_lines(9, 4, -1, 7, 0);
    push_flush();
    wait_drain(10000);
    check_status("bad shift");

    // A position out of sequence is still gathered under its slot
    reset_engine(random_range(8, 12));
    push_lines(20, 4, -1, 4, 0);
    begin
      beat_t beat;
      beat.cfg  = 0;
      beat.keep = 2'b11;
      beat.data = {generated_pairs[31:0] + 32'd1, 32'($urandom), generated_pairs[31:0] + 32'd7, 32'($urandom)};
      generated_pairs += 2;
      stimulus.push_back(beat);
    end
    push_lines(21, 4, -1, 4, 0);
    push_flush();
    wait_drain(10000);
    check_status("position out of sequence");
    if (!model.error_expected)
      fail("position error not seen by the model");
  endtask

  // Window limits
  task automatic test_limits();
    reset_engine(10);
    set_memory(96, 96, 0, 0, 0);

    // 1,024 pairs in full beats
    push_lines(1024, 4, -1, 4, 0);

    // A one-pair beat, then full beats across the close at 1,023
    push_lines(1, 1, -1, 4, 0);
    push_lines(1100, 4, -1, 4, 0);
    push_flush();

    // 512 pairs in one slice in full beats
    push_lines(600, 4, 2, 4, 0);
    push_flush();

    // A one-pair beat, then full beats in one slice across the close at 511
    begin
      logic [31:0] rows[$];
      make_rows(rows, 1, 1, 1, 4);
      push_data(2'b10, 32'($urandom), rows[0]);
    end
    push_lines(700, 4, 1, 4, 0);
    push_flush();

    // Lane 0 in one slice, lane 1 spread, so that slice reaches 512 a pair at a time
    begin
      logic [31:0] one_slice[$];
      logic [31:0] spread[$];
      make_rows(one_slice, 600, 4, 3, 4);
      make_rows(spread, 600, 4, -1, 4);
      for (int i = 0; i < 600; i++)
        push_data(2'b11, one_slice[i], spread[i]);
    end
    push_flush();

    // A window closed at 1,024 pairs, then at once a one-pair window and its flush
    for (int i = 0; i < 2; i++) begin
      push_lines(1024, 4, -1, 4, 0);
      push_lines(1, 1, -1, 4, 0);
      push_flush();
    end
    wait_drain(20000);
    check_status("limits");
  endtask

  // Error responses, interleaved beats and address channel patterns
  task automatic test_axi();
    reset_engine(10);
    set_memory(20, 160, 1, 100, 1);
    memory.arready_permille = 500;
    valid_permille = 900;
    ready_permille = 900;
    for (int i = 0; i < 4; i++) begin
      push_lines(random_range(300, 900), 4, -1, 4, 1);
      push_flush();
    end
    wait_drain(20000);
    memory.arready_mode        = 2;
    memory.arready_high_cycles = 30;
    memory.arready_low_cycles  = 50;
    set_memory(96, 96, 2, 0, 1);
    push_lines(1024, 4, -1, 4, 0);
    wait_drain(20000);
    check_status("interleaved beats");

    reset_engine(random_range(8, 16));
    set_memory(30, 120, 1, 50, 1);
    memory.arready_permille = 700;
    memory.exokay = 1;
    set_error_rate(60);
    push_set_base(random_base(), 4);
    for (int i = 0; i < 3; i++) begin
      push_lines(random_range(300, 700), 4, -1, 4, 1);
      push_flush();
    end
    wait_drain(20000);
    check_status("error responses");
    if (memory.error_beats == 0)
      fail("no error beat was sent");
    set_error_rate(0);
    memory.exokay = 0;
  endtask

  // Output held low in mid-stream, and small windows against the six-window limit
  task automatic test_backpressure();
    longint start;
    reset_engine(10);
    set_memory(96, 96, 0, 0, 0);
    for (int window = 0; window < 6; window++)
      for (int group = 0; group < 4; group++)
        push_lines(256, 4, -1, 4, 0);
    start = cycle;
    while (payloads_out < 1500 && cycle - start < 5000)
      wait_cycles(1);
    payload_hold = 1;
    note("payload_ready held low for 2,000 cycles");
    wait_cycles(2000);
    payload_hold = 0;
    wait_drain(20000);

    // Two full windows held at the port while a third, on the same slots,
    // gathers hot lines whose data comes back before their last pairs drain
    set_memory(1, 2, 0, 0, 0);
    payload_hold = 1;
    push_lines(2048, 16, -1, 4, 0);
    begin
      logic [31:0] hot0[$];
      logic [31:0] hot1[$];
      logic [31:0] hot2[$];
      logic [31:0] hot3[$];
      make_rows(hot0, 48, 48, 0, 4);
      make_rows(hot1, 48, 48, 1, 4);
      make_rows(hot2, 48, 48, 2, 4);
      make_rows(hot3, 48, 48, 3, 4);
      for (int i = 0; i < 48; i++) begin
        push_data(2'b11, hot0[i], hot1[i]);
        push_data(2'b11, hot2[i], hot3[i]);
      end
    end
    push_flush();
    start = cycle;
    while (stimulus.size() > 0 && cycle - start < 4000)
      wait_cycles(1);
    if (stimulus.size() > 0)
      fail("a third window was not taken while two full windows waited at the port");
    wait_cycles(1500);
    note($sformatf("%0d closed windows waiting with payload_ready low", model.windows_in_flight()));
    payload_hold = 0;
    wait_drain(20000);
    set_memory(96, 96, 0, 0, 0);

    // The same with a pause, so that both full windows are in the reorder
    // window and every slice is idle when the third window drains. Each
    // slice then gets pairs of a line that has already arrived, and none of
    // them may be extracted before the window on their slots streams out.
    set_memory(1, 2, 0, 0, 0);
    payload_hold = 1;
    push_lines(2048, 16, -1, 4, 0);
    wait_until_taken(4000);
    wait_cycles(600);
    begin
      logic [31:0] hot[4][$];
      for (int slice = 0; slice < 4; slice++)
        make_rows(hot[slice], 80, 80, slice, 4);
      for (int i = 0; i < 80; i++) begin
        push_data(2'b11, hot[0][i], hot[1][i]);
        push_data(2'b11, hot[2][i], hot[3][i]);
      end
    end
    push_flush();
    wait_until_taken(4000);
    wait_cycles(600);
    note($sformatf("%0d closed windows waiting with payload_ready low, the last on the slots of the first",
                   model.windows_in_flight()));
    payload_hold = 0;
    wait_drain(20000);
    set_memory(96, 96, 0, 0, 0);

    // Small windows with payload_ready low: one pair each, then a few words each
    for (int size = 1; size <= 7; size += 6) begin
      payload_hold = 1;
      for (int i = 0; i < 24; i++) begin
        push_lines(size == 1 ? 1 : random_range(3, size), 1, -1, 4, 0);
        push_flush();
      end
      wait_cycles(400);
      note($sformatf("windows of up to %0d pairs: %0d closed windows waiting with payload_ready low, %0d past the output stage, %0d beats left",
                     size, model.windows_in_flight(), model.windows_beyond(OUTPUT_STAGE_WORDS), stimulus.size()));
      if (stimulus.size() == 0)
        fail("every small window was taken with payload_ready low");
      if (model.windows_in_flight() < 6)
        fail($sformatf("pair_ready held low for 400 cycles with only %0d closed windows waiting", model.windows_in_flight()));
      payload_hold = 0;
      ready_permille = 300;
      wait_drain(20000);
      ready_permille = 1000;
    end
    check_status("backpressure");
  endtask

  // Windows that end on an even slot, followed at once by the next window
  task automatic test_even_window();
    int sizes[$];
    reset_engine(10);
    set_memory(60, 110, 0, 0, 1);
    ready_permille = 500;
    sizes = '{777, 1, 2, 1, 130, 255, 1, 64, 3, 511, 1, 1, 900};
    foreach (sizes[i]) begin
      push_lines(sizes[i], 4, -1, 4, 1);
      push_flush();
    end
    wait_drain(20000);

    // Tiny windows, so that a payload of the next window meets the read of its word
    ready_permille = 1000;
    for (int i = 0; i < 80; i++) begin
      if (i % 10 == 0)
        set_memory(random_range(4, 40), random_range(40, 100), 0, 0, 1);
      push_lines(random_range(1, 3), 1, -1, 4, 0);
      push_flush();
      if (i % 10 == 9)
        wait_until_taken(5000);
    end
    wait_drain(20000);
    if (words_keep_low == 0 || words_keep_high == 0)
      fail("no window ended on an even slot");
    check_status("even window ends");
  endtask

  // Waits until the next edge will see a beat offered, a payload word taken
  // and a read waiting with axi_arready low, keeping the input supplied
  task automatic wait_busy_ports(int round, int limit);
    longint start;
    start = cycle;
    wait_cycles(random_range(0, 200));
    while (!(pair_valid && payload_valid && payload_ready && axi_arvalid && !axi_arready)) begin
      if (stimulus.size() < 800)
        push_lines(1024, 4, -1, 4, 0);
      wait_cycles(1);
      if (cycle - start > longint'(limit)) begin
        fail($sformatf("busy-port reset %0d: ports not all busy within %0d cycles", round, limit));
        return;
      end
    end
    note($sformatf("busy-port reset %0d falls after the next edge, with a beat offered, a payload word taken and a read waiting",
                   round));
  endtask

  // Resets alone in mid-traffic, at the minimum length and at random points
  task automatic test_reset();
    reset_engine(10);
    set_memory(60, 120, 1, 0, 1);
    memory.arready_permille = 800;
    ready_permille = 700;
    for (int round = 0; round < 6; round++) begin
      push_lines(random_range(200, 1500), 4, -1, 4, 1);
      push_flush();
      wait_cycles(random_range(20, 900));
      reset_begin();
      push_set_base(random_base(), 4);
      push_lines(random_range(100, 1500), 4, -1, 4, 1);
      push_flush();
      reset_end(round == 0 ? 8 : random_range(8, 20));
      wait_cycles(random_range(5, 400));
      reset_begin();
      push_lines(random_range(1, 4), 4, -1, 4, 1);
      push_flush();
      reset_end(8);
      wait_cycles(random_range(0, 30));
    end
    push_lines(random_range(500, 1500), 4, -1, 4, 1);
    push_flush();
    wait_drain(20000);
    check_status("reset");

    // Resets that fall while every port is busy: a beat offered in every
    // cycle, reset cycles included, payload words leaving with
    // payload_ready high, and a read waiting with axi_arready low
    reset_engine(10);
    set_memory(40, 100, 1, 0, 1);
    memory.arready_permille = 600;
    ready_permille          = 1000;
    push_lines(random_range(2500, 3500), 4, -1, 4, 0);
    push_flush();
    for (int round = 0; round < 4; round++) begin
      wait_busy_ports(round, 3000);
      reset_begin();
      push_lines(random_range(2500, 3500), 4, -1, 4, 0);
      push_flush();
      reset_end(round == 0 ? 8 : random_range(8, 20));
    end
    wait_drain(20000);
    check_status("reset at busy ports");

    // Synchronizer bypassed with test_mode high, and a reset in mid-traffic
    reset_begin();
    test_mode_q = 1;
    reset_end(8);
    push_lines(random_range(200, 800), 4, -1, 4, 1);
    push_flush();
    wait_cycles(random_range(20, 300));
    reset_begin();
    push_lines(random_range(200, 800), 4, -1, 4, 1);
    push_flush();
    reset_end(8);
    wait_drain(20000);
    check_status("reset with test_mode high");
  endtask

  // A staging fault that appears after the third March C- element has read
  // the top row (op 320 of 640 at one op per cycle) and before the session
  // can have ended, so that only the final read element can find it
  task automatic late_fault(int bit_number);
    fork
      begin
        wait_cycles(451);
        pge_sram_fault_pkg::set_fault(pge_sram_fault_pkg::FAKERAM7_64X256, 63, bit_number, 1'b1);
      end
    join_none
  endtask

  // Random stuck bit in one macro kind, in one instance or in all (-1)
  task automatic place_fault(int kind, int number);
    int row;
    int bit_number;
    bit value;
    row        = kind == 0 ? random_range(0, 255) : kind == 1 ? random_range(0, 63) : random_range(0, 127);
    bit_number = kind == 1 ? random_range(0, 255) : random_range(0, 63);
    value      = 1'($urandom);
    if (number < 0)
      pge_sram_fault_pkg::set_fault(kind, row, bit_number, value);
    else
      pge_sram_fault_pkg::set_instance_fault(kind, number, row, bit_number, value);
    note($sformatf("stuck-at-%0d in macro kind %0d (%s) at address %0d bit %0d", value, kind,
                   pge_sram_fault_pkg::instance_path(kind, number), row, bit_number));
  endtask

  // BIST sessions, a stuck bit in each macro kind and in each macro alone,
  // and bist_start during traffic
  task automatic test_bist();
    session_t sessions[$];
    session_t instance_sessions[$];
    int       expected_count[3];

    // Every macro model must have registered by the first clock edge, or a
    // missed instance would go untested
    wait_cycles(1);
    expected_count = '{16, 4, 8};
    foreach (expected_count[kind])
      if (pge_sram_fault_pkg::instance_count(kind) != expected_count[kind])
        fail($sformatf("%0d macro models of kind %0d registered, expected %0d",
                       pge_sram_fault_pkg::instance_count(kind), kind, expected_count[kind]));

    // Fault-free, every macro of a kind, a late staging fault, then one
    // macro at a time, because the result is an OR over 28 fail bits
    sessions.push_back('{fault: 0, late: 0, kind: 0, number: -1});
    for (int kind = 0; kind < 3; kind++)
      sessions.push_back('{fault: 1, late: 0, kind: kind, number: -1});
    sessions.push_back('{fault: 1, late: 1, kind: 1, number: -1});
    foreach (expected_count[kind])
      for (int number = 0; number < pge_sram_fault_pkg::instance_count(kind); number++)
        instance_sessions.push_back('{fault: 1, late: 0, kind: kind, number: number});
    instance_sessions.shuffle();
    foreach (instance_sessions[i])
      sessions.push_back(instance_sessions[i]);

    foreach (sessions[session]) begin
      bit expect_fail;
      reset_engine(10);
      wait_cycles(random_range(12, 40));
      expect_fail = sessions[session].fault;
      if (sessions[session].late) begin
        int bit_number;
        bit_number = random_range(0, 255);
        note($sformatf("stuck-at-1 in macro kind 1 at address 63 bit %0d from cycle 450 of the session", bit_number));
        late_fault(bit_number);
      end else if (expect_fail) begin
        place_fault(sessions[session].kind, sessions[session].number);
      end
      bist_start_q = 1;
      wait_cycles(1);
      bist_start_q = 0;
      if (!bist_session)
        fail("bist_start after reset did not start a session");
      wait_cycles(8);
      push_lines(8, 4, -1, 4, 0);

      // Further requests during and after the session change nothing
      wait_cycles(random_range(10, 1000));
      bist_start_q = 1;
      wait_cycles(1);
      bist_start_q = 0;
      while (bist_session && !bist_done_seen)
        wait_cycles(1);
      wait_cycles(20);
      bist_start_q = 1;
      wait_cycles(2);
      bist_start_q = 0;
      wait_cycles(30);
      note($sformatf("BIST session of %0d cycles, bist_fail %b", bist_done_cycle - bist_start_cycle, bist_fail));
      if (bist_fail !== expect_fail)
        fail($sformatf("bist_fail %b, expected %b", bist_fail, expect_fail));
      pge_sram_fault_pkg::clear_fault();
    end

    // bist_start through reset and its first two edges, then with the first beat.
    // It is low again at the third edge, where the release may already have
    // reached the BIST start logic.
    reset_begin();
    bist_start_q = 1;
    bist_with_first_beat = 1;
    set_memory(96, 96, 0, 0, 0);
    push_lines(3000, 4, -1, 4, 1);
    push_flush();
    reset_end(10);
    repeat (2) @(posedge clk);
    @(negedge clk);
    bist_start_q = 0;
    while (!beat_accepted_since_reset)
      wait_cycles(1);
    bist_with_first_beat = 0;

    // During traffic, with and without a beat in the same cycle
    valid_permille = 700;
    for (int i = 0; i < 6; i++) begin
      wait_cycles(random_range(20, 300));
      bist_start_q = 1;
      wait_cycles(random_range(1, 3));
      bist_start_q = 0;
    end
    wait_drain(20000);

    // With the input idle after traffic
    bist_start_q = 1;
    wait_cycles(random_range(2, 6));
    bist_start_q = 0;
    wait_cycles(random_range(1, 20));
    push_lines(random_range(50, 200), 4, -1, 4, 1);
    push_flush();
    wait_drain(20000);
    valid_permille = 1000;
    check_status("bist_start in traffic");
  endtask

  // Everything at random
  task automatic test_random();
    int shift;
    reset_engine(10);
    shift = 4;
    for (int round = 0; round < 14; round++) begin
      set_memory(random_range(10, 60), random_range(60, 200), random_range(0, 2), random_range(0, 200), 1'($urandom));
      memory.arready_permille    = random_range(200, 1000);
      memory.arready_high_cycles = random_range(1, 20);
      memory.arready_low_cycles  = random_range(0, 20);
      valid_permille = random_range(300, 1000);
      ready_permille = random_range(200, 1000);
      if (chance(400)) begin
        shift = random_range(4, 26);
        push_set_base(random_base(), shift);
      end
      push_lines(random_range(1, 900), random_range(1, 8), chance(300) ? random_range(0, 4) : -1, shift, 1);
      if (chance(700))
        push_flush();
      if (chance(200)) begin
        wait_cycles(random_range(1, 200));
        payload_hold = 1;
        wait_cycles(random_range(1, 600));
        payload_hold = 0;
      end
      if (round == 9) begin
        wait_cycles(random_range(1, 500));
        reset_engine(random_range(8, 14));
        shift = 4;
      end
      wait_until_taken(20000);
    end
    push_flush();
    valid_permille = 1000;
    ready_permille = 1000;
    wait_drain(20000);
    check_status("random");
  endtask

  // -------------------------------------------------------------------
  // Run
  // -------------------------------------------------------------------

  initial begin
    clk                  = 0;
    rst_n                = 0;
    cycle                = 0;
    errors               = 0;
    reset_edges          = 0;
    released_edges       = 0;
    reset_acted          = 0;
    reset_fall_time      = 0;
    valid_permille       = 1000;
    ready_permille       = 1000;
    payload_hold         = 0;
    pair_valid_q         = 0;
    pair_data_q          = '0;
    pair_keep_q          = '0;
    pair_cfg_q           = 0;
    payload_ready_q      = 0;
    payload_held_data    = '0;
    payload_held_keep    = '0;
    payloads_out         = 0;
    words_keep_low       = 0;
    words_keep_high      = 0;
    beats_accepted       = 0;
    bist_start_q         = 0;
    test_mode_q          = 0;
    bist_with_first_beat = 0;
    bist_start_cycle     = 0;
    bist_done_cycle      = 0;
    model                = new();
    clear_bench_state();
    pge_sram_fault_pkg::clear_fault();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("windows=%d", workload_windows))
      workload_windows = 24;
    if (!$value$plusargs("streams=%d", stream_count))
      stream_count = test_name == "workload" ? 8 : 4;

    // The BIST run holds 33 sessions of about 2,700 cycles each, and a
    // sustained stream takes about 520 cycles a window at full rate and
    // about 600 in the uneven split
    if (!$value$plusargs("max_cycles=%d", max_cycles)) begin
      if (test_name == "bist")
        max_cycles = 150000;
      else if (test_name == "workload" || test_name == "uneven")
        max_cycles = longint'(stream_count) * longint'(workload_windows * 640 + 2000);
      else
        max_cycles = 60000;
    end
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 10;
    void'($urandom(seed));
    $display("RUN test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
    join_none

    case (test_name)
      "workload":    test_rate("workload");
      "uneven":      test_rate("uneven");
      "strided":     test_strided();
      "config":      test_config();
      "limits":      test_limits();
      "axi":         test_axi();
      "backpressure": test_backpressure();
      "even_window": test_even_window();
      "reset":       test_reset();
      "bist":        test_bist();
      "random":      test_random();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule

// ---------------------------------------------------------------------
// pge_slice_tb.sv  Self-checking testbench of the slice ports
// ---------------------------------------------------------------------

`timescale 1ns/1ps

module pge_slice_tb;

  import pge_ref_model_pkg::*;

  // -------------------------------------------------------------------
  // Clock, reset and run settings
  // -------------------------------------------------------------------

  string  test_name;
  int     seed;
  real    period_ns;
  longint max_cycles;

  logic clk;
  logic rst_n;

  // -------------------------------------------------------------------
  // Slice ports
  // -------------------------------------------------------------------

  logic [7:0]   scan_out;
  logic [1:0]   pair_valid;
  logic [63:0]  pair_row_id;
  logic [21:0]  pair_slot;
  logic [7:0]   pair_bucket;
  logic         close_valid;
  logic [3:0]   close_window;
  logic [33:0]  close_base;
  logic         drain_done;
  logic         drain_half;
  logic         req_valid;
  logic [33:0]  req_line;
  logic [4:0]   req_slot;
  logic         req_credit;
  logic         resp_valid;
  logic [4:0]   resp_slot;
  logic         resp_last;
  logic         resp_error;
  logic [255:0] resp_data;
  logic [1:0]   pay_valid;
  logic [21:0]  pay_slot;
  logic [63:0]  pay_data;
  logic [1:0]   pay_credit;
  logic [3:0]   retired;
  logic         bist_done;
  logic         bist_fail;

  pge_slice dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out),
    .pair_valid   (pair_valid),
    .pair_row_id  (pair_row_id),
    .pair_slot    (pair_slot),
    .pair_bucket  (pair_bucket),
    .close_valid  (close_valid),
    .close_window (close_window),
    .close_base   (close_base),
    .drain_done   (drain_done),
    .drain_half   (drain_half),
    .req_valid    (req_valid),
    .req_line     (req_line),
    .req_slot     (req_slot),
    .req_credit   (req_credit),
    .resp_valid   (resp_valid),
    .resp_slot    (resp_slot),
    .resp_last    (resp_last),
    .resp_error   (resp_error),
    .resp_data    (resp_data),
    .pay_valid    (pay_valid),
    .pay_slot     (pay_slot),
    .pay_data     (pay_data),
    .pay_credit   (pay_credit),
    .retired      (retired),
    .bist_start   (1'b0),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  // -------------------------------------------------------------------
  // Bench state
  // -------------------------------------------------------------------

  localparam int REQUEST_CREDITS = 4;
  localparam int PAYLOAD_CREDITS = 4;
  localparam int WINDOWS_IN_FLIGHT = 6;

  // A pair beat of the open window, or the close of the open window
  typedef struct {
    bit          close;
    logic [1:0]  valid;
    logic [31:0] row_id [2];
  } item_t;

  typedef struct {
    logic [31:0] row_id;
    int          window;
  } pair_t;

  typedef struct {
    logic [33:0] line;
    logic [4:0]  slot;
  } request_t;

  typedef struct {
    logic [33:0] line;
    logic [4:0]  slot;
    longint      ready_cycle;
    bit          second_beat;
  } burst_t;

  longint cycle;
  int     errors;
  int     reset_edges;

  // Stimulus and windows
  item_t       stimulus[$];
  int          valid_permille;
  int          base_permille;
  int          open_window;
  int          drained_windows;
  int          retired_windows;
  logic [39:0] window_base[int];
  int          window_left[int];
  longint      pairs_sent;
  pair_t       pair_at_slot[int];
  int          pairs_per_line[logic [33:0]];

  // Line requests, the top's request queue and the memory behind it
  request_t    request_queue[$];
  burst_t      bursts[$];
  bit          slot_busy[32];
  int          requests_held;
  int          most_requests_held;
  longint      requests_sent;
  int          credit_permille;
  int          latency_min;
  int          latency_max;
  int          beat_permille;
  int          error_permille;

  // Payload lanes toward the crossbar
  int          lane_held[2];
  int          take_permille;
  longint      payloads_out;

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
    $display("SUMMARY test %s seed %0d cycles %0d windows %0d pairs %0d payloads %0d requests %0d most requests held %0d errors %0d",
             test_name, seed, cycle, open_window, pairs_sent, payloads_out, requests_sent,
             most_requests_held, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic logic [33:0] pair_line(int window, logic [31:0] row_id);
    logic [39:0] line;
    line = line_address(window_base[window], row_id);
    return line[39:6];
  endfunction

  // Payload of a pair, zero when its beat carried an error response
  function automatic logic [31:0] expected_payload(int window, logic [31:0] row_id);
    if (response_error(line_address(window_base[window], row_id), row_id[3], error_permille))
      return 32'd0;
    return memory_word(payload_address(window_base[window], row_id));
  endfunction

  // Pairs of a window may enter its bucket half once the window two
  // before it has drained, and a window may close once the one before it
  // has drained and fewer than six closed windows wait to stream out
  function automatic logic [39:0] random_base();
    logic [39:0] base;
    base = 40'({$urandom, $urandom});
    return {base[39:6], 6'd0};
  endfunction

  function automatic bit half_free(int window);
    return drained_windows >= window - 1;
  endfunction

  function automatic bit close_allowed(int window);
    return drained_windows >= window && window - retired_windows < WINDOWS_IN_FLIGHT;
  endfunction

  // -------------------------------------------------------------------
  // Checks and drivers, once per rising edge
  // -------------------------------------------------------------------

  always @(posedge clk) begin
    cycle++;

    if (!rst_n) begin
      reset_edges++;
      if (reset_edges >= 3 && (req_valid || pay_valid != 2'b00 || drain_done || bist_done))
        fail($sformatf("output high in reset: req_valid %b pay_valid %b drain_done %b bist_done %b",
                       req_valid, pay_valid, drain_done, bist_done));
      req_credit  <= 0;
      resp_valid  <= 0;
      pay_credit  <= 2'b00;
      pair_valid  <= 2'b00;
      close_valid <= 0;
    end else begin
      reset_edges = 0;
      check_outputs();
      drive_memory();
      drive_lanes();
      drive_pairs();
    end

    if (cycle > max_cycles) begin
      $display("ERROR watchdog: run passed %0d cycles", max_cycles);
      $display("BENCH FAIL");
      $finish;
    end
    if (errors >= 10) begin
      $display("ERROR too many errors, run stopped");
      finish_run();
    end
  end

  task automatic check_outputs();

    // Drain results, one per closed window and in order
    if (drain_done) begin
      if (drained_windows >= open_window)
        fail("drain_done with no closed window left to drain");
      else if (drain_half !== 1'(drained_windows))
        fail($sformatf("drain_done for half %b, expected half %0d of window %0d",
                       drain_half, drained_windows % 2, drained_windows));
      drained_windows++;
    end

    // Line requests under credits
    if (req_valid) begin
      requests_sent++;
      if (requests_held >= REQUEST_CREDITS)
        fail($sformatf("request for slot %0d sent with %0d requests already held and no credit",
                       req_slot, requests_held));
      if (slot_busy[req_slot])
        fail($sformatf("request for slot %0d while a burst on that slot is outstanding", req_slot));
      if (!pairs_per_line.exists(req_line))
        fail($sformatf("request for line %h that no waiting pair needs", req_line));
      requests_held++;
      if (requests_held > most_requests_held)
        most_requests_held = requests_held;
      slot_busy[req_slot] = 1;
      request_queue.push_back('{line: req_line, slot: req_slot});
    end

    // Payloads
    for (int lane = 0; lane < 2; lane++) begin
      if (pay_valid[lane]) begin
        int          slot;
        logic [31:0] data;
        slot = int'(pay_slot[11*lane +: 11]);
        data = pay_data[32*lane +: 32];
        if (lane_held[lane] >= PAYLOAD_CREDITS)
          fail($sformatf("payload on lane %0d with %0d payloads already held and no credit",
                         lane, lane_held[lane]));
        lane_held[lane]++;
        if (!pair_at_slot.exists(slot)) begin
          fail($sformatf("payload on lane %0d for slot %0d, which no waiting pair holds", lane, slot));
        end else begin
          pair_t       pair;
          logic [33:0] line;
          logic [31:0] expected;
          pair     = pair_at_slot[slot];
          line     = pair_line(pair.window, pair.row_id);
          expected = expected_payload(pair.window, pair.row_id);
          if (data !== expected)
            fail($sformatf("payload of slot %0d (window %0d, row %h): %h, expected %h",
                           slot, pair.window, pair.row_id, data, expected));
          if (pair.window - retired_windows > 1)
            fail($sformatf("payload of window %0d extracted with only %0d windows retired",
                           pair.window, retired_windows));
          pair_at_slot.delete(slot);
          window_left[pair.window]--;
          pairs_per_line[line]--;
          if (pairs_per_line[line] == 0)
            pairs_per_line.delete(line);
          payloads_out++;
        end
      end
    end

    // Windows whose payloads are all out count as streamed out
    while (retired_windows < drained_windows && window_left[retired_windows] == 0)
      retired_windows++;
    retired <= 4'(retired_windows);
  endtask

  // The top's request queue and the memory behind it. A credit goes back
  // whenever a request leaves the queue toward memory.
  task automatic drive_memory();
    bit pop;
    pop = request_queue.size() > 0 && chance(credit_permille);
    req_credit <= pop;
    if (pop) begin
      request_t request;
      request = request_queue.pop_front();
      requests_held--;
      bursts.push_back('{line: request.line, slot: request.slot,
                         ready_cycle: cycle + longint'(random_range(latency_min, latency_max)),
                         second_beat: 0});
    end

    // One beat per cycle from any burst whose latency has passed
    resp_valid <= 0;
    resp_slot  <= 5'($urandom);
    resp_last  <= 1'($urandom);
    resp_error <= 1'($urandom);
    if (chance(beat_permille)) begin
      int ready[$];
      foreach (bursts[index])
        if (bursts[index].ready_cycle <= cycle)
          ready.push_back(index);
      if (ready.size() > 0) begin
        int          index;
        burst_t      burst;
        logic [39:0] line;
        logic [255:0] data;
        index = ready[$urandom % ready.size()];
        burst = bursts[index];
        line  = {burst.line, 6'd0};
        for (int word = 0; word < 8; word++)
          data[32*word +: 32] = memory_word(line + 40'(32 * int'(burst.second_beat) + 4 * word));
        resp_valid <= 1;
        resp_slot  <= burst.slot;
        resp_last  <= burst.second_beat;
        resp_error <= response_error(line, burst.second_beat, error_permille);
        resp_data  <= data;
        if (burst.second_beat) begin
          slot_busy[burst.slot] = 0;
          bursts.delete(index);
        end else begin
          bursts[index].second_beat = 1;
        end
      end
    end
  endtask

  // The crossbar's input queues, one per lane
  task automatic drive_lanes();
    logic [1:0] take;
    for (int lane = 0; lane < 2; lane++) begin
      take[lane] = lane_held[lane] > 0 && chance(take_permille);
      if (take[lane])
        lane_held[lane]--;
    end
    pay_credit <= take;
  endtask

  // Pairs and closes, with noise on the fields of an idle port
  task automatic drive_pairs();
    logic [1:0]  valid;
    logic [63:0] row_ids;
    logic [21:0] slots;
    logic [7:0]  buckets;
    bit          close;
    valid   = 2'b00;
    close   = 0;
    row_ids = {$urandom, $urandom};
    slots   = 22'($urandom);
    buckets = 8'($urandom);

    if (stimulus.size() > 0 && stimulus[0].close && close_allowed(open_window) && chance(valid_permille)) begin
      close = 1;
      void'(stimulus.pop_front());
      close_window <= 4'(open_window);
      close_base   <= window_base[open_window][39:6];
      open_window++;
      window_left[open_window] = 0;
      window_base[open_window] = chance(base_permille) ? random_base() : window_base[open_window - 1];
    end else begin
      close_window <= 4'($urandom);
      close_base   <= 34'({$urandom, $urandom});
    end

    // A pair beat may follow a close in the same cycle
    if (stimulus.size() > 0 && !stimulus[0].close && half_free(open_window) && chance(valid_permille)) begin
      item_t item;
      item  = stimulus.pop_front();
      valid = item.valid;
      for (int lane = 0; lane < 2; lane++) begin
        if (valid[lane]) begin
          int slot;
          slot = int'(pairs_sent % 2048);
          if (pair_at_slot.exists(slot))
            fail($sformatf("bench reuses slot %0d while its pair waits", slot));
          pair_at_slot[slot] = '{row_id: item.row_id[lane], window: open_window};
          pairs_per_line[pair_line(open_window, item.row_id[lane])]++;
          window_left[open_window]++;
          row_ids[32*lane +: 32] = item.row_id[lane];
          slots[11*lane +: 11]   = 11'(slot);
          buckets[4*lane +: 4]   = item.row_id[lane][7:4];
          pairs_sent++;
        end
      end
    end

    close_valid <= close;
    pair_valid  <= valid;
    pair_row_id <= row_ids;
    pair_slot   <= slots;
    pair_bucket <= buckets;
  endtask

  // -------------------------------------------------------------------
  // Stimulus
  // -------------------------------------------------------------------

  // Pairs of random lines of slice 0 at shift 4, a given number per line,
  // shuffled and packed into beats with random lane enables
  function automatic void push_pairs(int count, int per_line, bit full_beats);
    logic [31:0] rows[$];
    int          index;
    while (rows.size() < count) begin
      logic [31:0] line;
      line = $urandom;
      line[9:8] = 2'd0;
      for (int i = 0; i < per_line && rows.size() < count; i++)
        rows.push_back({line[31:4], 4'($urandom)});
    end
    rows.shuffle();
    index = 0;
    while (index < rows.size()) begin
      item_t item;
      item.close     = 0;
      item.valid     = full_beats ? 2'b11 : 2'(random_range(1, 3));
      item.row_id[0] = $urandom;
      item.row_id[1] = $urandom;
      if (index + 1 >= rows.size() && item.valid == 2'b11)
        item.valid = 2'b01;
      for (int lane = 0; lane < 2; lane++) begin
        if (item.valid[lane]) begin
          item.row_id[lane] = rows[index];
          index++;
        end
      end
      stimulus.push_back(item);
    end
  endfunction

  function automatic void push_close();
    item_t item;
    item.close = 1;
    item.valid = 2'b00;
    stimulus.push_back(item);
  endfunction

  // -------------------------------------------------------------------
  // Sequencing
  // -------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Every pair out and every burst answered, then a quiet port
  task automatic wait_idle(int limit);
    longint start;
    start = cycle;
    while (stimulus.size() > 0 || pair_at_slot.size() > 0 || bursts.size() > 0 ||
           request_queue.size() > 0 || drained_windows < open_window) begin
      wait_cycles(1);
      if (cycle - start > longint'(limit)) begin
        fail($sformatf("not idle within %0d cycles: %0d items, %0d pairs, %0d bursts, %0d requests, %0d of %0d windows drained",
                       limit, stimulus.size(), pair_at_slot.size(), bursts.size(),
                       request_queue.size(), drained_windows, open_window));
        finish_run();
      end
    end
    wait_cycles(40);
    if (requests_held != 0)
      fail($sformatf("%0d requests held with the port idle", requests_held));
  endtask

  // -------------------------------------------------------------------
  // Tests
  // -------------------------------------------------------------------

  // A slow memory: no request leaves the top's queue for 300 cycles after
  // the first one arrives, so the slice must fill its four credits and
  // stop there, then the queue drains one request at a time
  task automatic test_credits();
    longint first_request;
    latency_min     = 40;
    latency_max     = 90;
    credit_permille = 0;
    push_pairs(160, 4, 1);
    push_close();
    push_pairs(100, 2, 0);
    push_close();
    while (requests_sent == 0)
      wait_cycles(1);
    first_request = cycle;
    while (cycle - first_request < 300)
      wait_cycles(1);
    note($sformatf("%0d requests held after 300 cycles without a credit", requests_held));
    if (most_requests_held != REQUEST_CREDITS)
      fail($sformatf("slice held at most %0d requests with its credits withheld, expected %0d",
                     most_requests_held, REQUEST_CREDITS));
    credit_permille = 40;
    wait_cycles(600);
    if (most_requests_held != REQUEST_CREDITS)
      fail($sformatf("slice held at most %0d requests with credits returned slowly, expected %0d",
                     most_requests_held, REQUEST_CREDITS));
    credit_permille = 1000;
    wait_idle(20000);
  endtask

  // Windows of random size, memory and lanes at random
  task automatic test_random();
    for (int window = 0; window < 12; window++) begin
      latency_min     = random_range(2, 40);
      latency_max     = latency_min + random_range(0, 120);
      credit_permille = random_range(100, 1000);
      beat_permille   = random_range(300, 1000);
      take_permille   = random_range(200, 1000);
      valid_permille  = random_range(300, 1000);
      if (!chance(100))
        push_pairs(random_range(1, 300), random_range(1, 8), chance(500));
      push_close();
      if (chance(250))
        wait_idle(20000);
    end
    wait_idle(20000);
  endtask

  // -------------------------------------------------------------------
  // Run
  // -------------------------------------------------------------------

  initial begin
    clk                = 0;
    rst_n              = 0;
    cycle              = 0;
    errors             = 0;
    reset_edges        = 0;
    valid_permille     = 1000;
    base_permille      = 0;
    open_window        = 0;
    drained_windows    = 0;
    retired_windows    = 0;
    pairs_sent         = 0;
    requests_held      = 0;
    most_requests_held = 0;
    requests_sent      = 0;
    credit_permille    = 1000;
    latency_min        = 10;
    latency_max        = 10;
    beat_permille      = 1000;
    error_permille     = 0;
    take_permille      = 1000;
    payloads_out       = 0;
    lane_held          = '{0, 0};
    foreach (slot_busy[slot])
      slot_busy[slot] = 0;
    req_credit   = 0;
    resp_valid   = 0;
    resp_slot    = '0;
    resp_last    = 0;
    resp_error   = 0;
    resp_data    = '0;
    pay_credit   = '0;
    pair_valid   = '0;
    pair_row_id  = '0;
    pair_slot    = '0;
    pair_bucket  = '0;
    close_valid  = 0;
    close_window = '0;
    close_base   = '0;
    retired      = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "credits";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("max_cycles=%d", max_cycles))
      max_cycles = 40000;
    void'($urandom(seed));
    $display("RUN test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    window_base[0] = random_base();
    window_left[0] = 0;
    if (test_name == "random") begin
      error_permille = 50;
      base_permille  = 300;
    end

    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
    join_none

    // Reset for eight cycles, released between edges
    repeat (8) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1;

    case (test_name)
      "credits": test_credits();
      "random":  test_random();
      default:   fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule

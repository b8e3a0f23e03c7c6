// ---------------------------------------------------------------------
// pge_ref_model.sv  Transaction-level reference model of the engine
// ---------------------------------------------------------------------

`timescale 1ns/1ps

package pge_ref_model_pkg;

  // -------------------------------------------------------------------
  // Memory image and response errors
  // -------------------------------------------------------------------

  // Word at a 4-byte aligned byte address, a fixed hash of the address
  function automatic logic [31:0] memory_word(logic [39:0] address);
    logic [63:0] mix;
    mix = {26'd0, address[39:2]} + 64'h9E37_79B9_7F4A_7C15;
    mix = (mix ^ (mix >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    mix = (mix ^ (mix >> 27)) * 64'h94D0_49BB_1331_11EB;
    mix = mix ^ (mix >> 31);
    return mix[31:0];
  endfunction

  // Second hash of a beat, used to pick error beats and response codes
  function automatic logic [31:0] beat_hash(logic [39:0] line, bit beat);
    logic [39:0] key;
    key = {line[39:6], 6'd0} ^ 40'hC3_5A96_0F00;
    if (beat)
      key = key ^ 40'h00_0000_0020;
    return memory_word(key) ^ 32'h7F4A_7C15;
  endfunction

  // SLVERR or DECERR on this beat of this line, for a rate in 1/1000
  function automatic bit response_error(logic [39:0] line, bit beat, int permille);
    if (permille <= 0)
      return 0;
    return (beat_hash(line, beat) % 1000) < permille;
  endfunction

  // Line address and payload address of a pair
  function automatic logic [39:0] payload_address(logic [39:0] base, logic [31:0] row_id);
    return base + {6'd0, row_id, 2'b00};
  endfunction

  function automatic logic [39:0] line_address(logic [39:0] base, logic [31:0] row_id);
    logic [39:0] address;
    address = payload_address(base, row_id);
    return {address[39:6], 6'd0};
  endfunction

  function automatic int radix_slice(logic [31:0] row_id, int shift);
    logic [31:0] digit;
    digit = (row_id >> shift) & 32'h3F;
    return int'(digit[5:4]);
  endfunction

  // -------------------------------------------------------------------
  // Expected payload words
  // -------------------------------------------------------------------

  typedef struct {
    logic [1:0]  keep;
    logic [31:0] low;
    logic [31:0] high;
    int          window;
    int          first_slot;
    bit          window_end;
  } payload_word_t;

  typedef struct {
    int          first_slot;
    int          last_slot;
    int          pairs;
    int          slice_pairs[4];
    logic [39:0] base;
    int          shift;
  } window_info_t;

  // -------------------------------------------------------------------
  // Engine model
  // -------------------------------------------------------------------

  class pge_ref_model;

    localparam int WINDOW_PAIRS = 1024;
    localparam int SLICE_PAIRS  = 512;
    localparam int SLOTS        = 2048;

    int error_permille;

    // Acceptance state
    longint      pairs_accepted;
    logic [39:0] base;
    int          shift;

    // Open window
    int          window;
    int          window_pairs;
    int          slice_pairs[4];
    logic [39:0] window_base;
    int          window_shift;
    int          window_first_slot;

    // Closed and streamed windows
    int           closed_windows;
    int           streamed_windows;
    window_info_t closed[$];

    // Status
    bit error_expected;
    bit error_at_port;
    int position_errors;
    int packet_errors;
    int line_errors;

    // Payload stream
    payload_word_t expected[$];
    payload_word_t pending;
    bit            pending_valid;
    longint        words_checked;
    longint        payloads_checked;

    // Lines that the engine may read, and those needed since it was last idle
    bit lines_used[bit [39:0]];
    bit lines_since_idle[bit [39:0]];

    function new();
      error_permille = 0;
      reset();
    endfunction

    function void reset();
      pairs_accepted    = 0;
      base              = '0;
      shift             = 4;
      window            = 0;
      window_pairs      = 0;
      foreach (slice_pairs[i])
        slice_pairs[i] = 0;
      window_base       = '0;
      window_shift      = 4;
      window_first_slot = 0;
      closed_windows    = 0;
      streamed_windows  = 0;
      closed.delete();
      error_expected    = 0;
      error_at_port     = 0;
      position_errors   = 0;
      packet_errors     = 0;
      line_errors       = 0;
      expected.delete();
      pending           = '{default: '0};
      pending_valid     = 0;
      words_checked     = 0;
      payloads_checked  = 0;
      lines_used.delete();
      lines_since_idle.delete();
    endfunction

    // Close rules
    function void close_window();
      window_info_t info;
      if (window_pairs == 0)
        return;
      if (pending_valid) begin
        pending.window_end = 1;
        expected.push_back(pending);
        pending_valid = 0;
      end else if (expected.size() > 0 && expected[$].window == window) begin
        expected[$].window_end = 1;
      end else begin
        streamed_windows++;
      end
      info.first_slot = window_first_slot;
      info.last_slot  = int'((pairs_accepted - 1) % longint'(SLOTS));
      info.pairs      = window_pairs;
      info.slice_pairs = slice_pairs;
      info.base       = window_base;
      info.shift      = window_shift;
      closed.push_back(info);
      closed_windows++;
      window++;
      window_pairs = 0;
      foreach (slice_pairs[i])
        slice_pairs[i] = 0;
    endfunction

    function bit beat_passes_limit(logic [31:0] row0, logic [31:0] row1);
      int slice0;
      int slice1;
      if (window_pairs == 0)
        return 0;
      if (window_pairs + 2 > WINDOW_PAIRS)
        return 1;
      slice0 = radix_slice(row0, window_shift);
      slice1 = radix_slice(row1, window_shift);
      if (slice0 == slice1)
        return slice_pairs[slice0] + 2 > SLICE_PAIRS;
      return slice_pairs[slice0] + 1 > SLICE_PAIRS || slice_pairs[slice1] + 1 > SLICE_PAIRS;
    endfunction

    function bit window_full();
      if (window_pairs >= WINDOW_PAIRS)
        return 1;
      foreach (slice_pairs[i])
        if (slice_pairs[i] >= SLICE_PAIRS)
          return 1;
      return 0;
    endfunction

    // One pair in slot order
    function void add_pair(logic [63:0] pair);
      logic [31:0] row_id;
      logic [31:0] position;
      logic [39:0] line;
      logic [39:0] address;
      logic [31:0] payload;
      int          slot;
      bit          beat;

      row_id   = pair[31:0];
      position = pair[63:32];
      slot     = int'(pairs_accepted % longint'(SLOTS));

      if (window_pairs == 0) begin
        window_base       = base;
        window_shift      = shift;
        window_first_slot = slot;
      end

      if (position != pairs_accepted[31:0]) begin
        error_expected = 1;
        error_at_port  = 1;
        position_errors++;
      end

      address = payload_address(window_base, row_id);
      line    = {address[39:6], 6'd0};
      beat    = row_id[3];
      lines_used[line] = 1;
      lines_since_idle[line] = 1;
      if (response_error(line, 0, error_permille) || response_error(line, 1, error_permille)) begin
        error_expected = 1;
        line_errors++;
      end
      payload = response_error(line, beat, error_permille) ? 32'd0 : memory_word(address);

      if (slot % 2 == 0) begin
        pending.keep       = 2'b01;
        pending.low        = payload;
        pending.high       = 32'd0;
        pending.window     = window;
        pending.first_slot = slot;
        pending.window_end = 0;
        pending_valid      = 1;
      end else if (pending_valid) begin
        pending.keep = 2'b11;
        pending.high = payload;
        expected.push_back(pending);
        pending_valid = 0;
      end else begin
        payload_word_t word;
        word.keep       = 2'b10;
        word.low        = 32'd0;
        word.high       = payload;
        word.window     = window;
        word.first_slot = slot;
        word.window_end = 0;
        expected.push_back(word);
      end

      slice_pairs[radix_slice(row_id, window_shift)]++;
      window_pairs++;
      pairs_accepted++;
    endfunction

    // One accepted beat
    function void accept(bit cfg, logic [1:0] keep, logic [127:0] data);
      if (cfg) begin
        accept_packet(data);
        return;
      end
      if (keep == 2'b11 && beat_passes_limit(data[31:0], data[95:64]))
        close_window();
      if (keep[0])
        add_pair(data[63:0]);
      if (keep[1])
        add_pair(data[127:64]);
      if (window_full())
        close_window();
    endfunction

    function void accept_packet(logic [127:0] data);
      logic [7:0] opcode;
      int         new_shift;
      opcode    = data[7:0];
      new_shift = int'(data[12:8]);
      if (opcode == 8'h01) begin
        close_window();
      end else if (opcode == 8'h02 && new_shift >= 4 && new_shift <= 26) begin
        close_window();
        base  = {data[103:70], 6'd0};
        shift = new_shift;
      end else begin
        error_expected = 1;
        error_at_port  = 1;
        packet_errors++;
      end
    endfunction

    // Payload word seen at the port, compared with the next expected one
    function string check_word(logic [1:0] keep, logic [63:0] data, output payload_word_t word);
      string problem;
      problem = "";
      word = '{default: '0};
      if (expected.size() == 0)
        return $sformatf("unexpected payload word keep %b data %h", keep, data);
      word = expected.pop_front();
      words_checked++;
      if (keep != word.keep)
        problem = $sformatf("slot %0d keep %b expected %b", word.first_slot, keep, word.keep);
      else if (keep[0] && data[31:0] !== word.low)
        problem = $sformatf("slot %0d payload %h expected %h", word.first_slot, data[31:0], word.low);
      else if (keep[1] && data[63:32] !== word.high)
        problem = $sformatf("slot %0d payload %h expected %h",
                            (word.first_slot / 2) * 2 + 1, data[63:32], word.high);
      payloads_checked += longint'(word.keep[0]) + longint'(word.keep[1]);
      if (word.window_end)
        streamed_windows++;
      return problem;
    endfunction

    function bit line_needed(logic [39:0] line);
      return lines_used.exists(line);
    endfunction

    function int windows_in_flight();
      return closed_windows - streamed_windows;
    endfunction

    // Closed windows whose last word lies beyond the next given words of
    // the stream, so that no output stage of that depth can hold it yet
    function int windows_beyond(int words);
      int count;
      count = windows_in_flight();
      for (int i = 0; i < words && i < expected.size(); i++)
        if (expected[i].window_end)
          count--;
      return count;
    endfunction

    function bit drained();
      return expected.size() == 0 && !pending_valid && window_pairs == 0;
    endfunction

  endclass

endpackage

// ---------------------------------------------------------------------
// pge_axi_slave.sv  AXI4 read slave with hashed memory contents
// ---------------------------------------------------------------------

`timescale 1ns/1ps

module pge_axi_slave (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  input  logic [6:0]   arid,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,

  output logic         rvalid,
  input  logic         rready,
  output logic [255:0] rdata,
  output logic [6:0]   rid,
  output logic [1:0]   rresp,
  output logic         rlast
);

  import pge_ref_model_pkg::*;

  // -------------------------------------------------------------------
  // Settings, written by the testbench
  // -------------------------------------------------------------------

  int latency_min;
  int latency_max;
  int arready_mode;
  int arready_permille;
  int arready_high_cycles;
  int arready_low_cycles;
  int rgap_permille;
  bit interleave;
  int error_permille;
  bit exokay;

  // -------------------------------------------------------------------
  // Results, read by the testbench
  // -------------------------------------------------------------------

  int     violations;
  int     outstanding;
  longint requests;
  longint beats;
  int     error_beats;
  int     max_outstanding;

  // -------------------------------------------------------------------
  // Outstanding bursts, one per ID
  // -------------------------------------------------------------------

  bit          busy[128];
  logic [39:0] burst_line[128];
  longint      burst_ready[128];
  longint      burst_order[128];
  bit          burst_beat[128];

  longint cycle;
  longint order;
  int     cycles_out_of_reset;
  bit     armed;

  // Channel state, and the registers that drive the ports from it
  logic         arready_state;
  logic         rvalid_state;
  logic [255:0] rdata_state;
  logic [6:0]   rid_state;
  logic [1:0]   rresp_state;
  logic         rlast_state;

  logic         arready_q;
  logic         rvalid_q;
  logic [255:0] rdata_q;
  logic [6:0]   rid_q;
  logic [1:0]   rresp_q;
  logic         rlast_q;

  // Held address channel
  bit          ar_waiting;
  logic [39:0] ar_held_addr;
  logic [6:0]  ar_held_id;
  logic [7:0]  ar_held_len;
  logic [2:0]  ar_held_size;
  logic [1:0]  ar_held_burst;

  int arready_phase;

  assign arready = arready_q && rst_n;
  assign rvalid  = rvalid_q && rst_n;
  assign rdata   = rdata_q;
  assign rid     = rid_q;
  assign rresp   = rresp_q;
  assign rlast   = rlast_q;

  initial begin
    latency_min         = 96;
    latency_max         = 96;
    arready_mode        = 0;
    arready_permille    = 1000;
    arready_high_cycles = 1;
    arready_low_cycles  = 0;
    rgap_permille       = 0;
    interleave          = 0;
    error_permille      = 0;
    exokay              = 0;
    violations          = 0;
    armed               = 0;
    cycle               = 0;
    clear();
    arready_q           = 0;
    rvalid_q            = 0;
    rdata_q             = '0;
    rid_q               = '0;
    rresp_q             = '0;
    rlast_q             = 0;
  end

  function void violation(string message);
    violations++;
    $display("ERROR axi cycle %0d: %s", cycle, message);
  endfunction

  function void clear();
    foreach (busy[i]) begin
      busy[i]        = 0;
      burst_line[i]  = '0;
      burst_ready[i] = 0;
      burst_order[i] = 0;
      burst_beat[i]  = 0;
    end
    outstanding         = 0;
    max_outstanding     = 0;
    requests            = 0;
    beats               = 0;
    error_beats         = 0;
    order               = 0;
    cycles_out_of_reset = 0;
    ar_waiting          = 0;
    arready_phase       = 0;
    arready_state       = 0;
    rvalid_state        = 0;
    rdata_state         = '0;
    rid_state           = '0;
    rresp_state         = '0;
    rlast_state         = 0;
  endfunction

  // One beat of a line
  function automatic logic [255:0] beat_data(logic [39:0] line, bit beat);
    logic [255:0] data;
    for (int word = 0; word < 8; word++)
      data[32*word +: 32] = memory_word(line + 40'(32 * int'(beat) + 4 * word));
    return data;
  endfunction

  function automatic logic [1:0] beat_response(logic [39:0] line, bit beat);
    logic [31:0] hash;
    hash = beat_hash(line, beat);
    if (response_error(line, beat, error_permille))
      return {1'b1, hash[12]};
    return {1'b0, exokay & hash[13]};
  endfunction

  function automatic bit arready_next();
    case (arready_mode)
      1: return ($urandom % 1000) < arready_permille;
      2: begin
        arready_phase = (arready_phase + 1) % (arready_high_cycles + arready_low_cycles);
        return arready_phase < arready_high_cycles;
      end
      default: return 1;
    endcase
  endfunction

  // Next beat to send: the oldest ready burst, or a random one when interleaving
  function automatic int pick_burst();
    int     chosen;
    int     candidates[$];
    longint oldest;
    chosen = -1;
    oldest = 0;
    for (int id = 0; id < 128; id++) begin
      if (busy[id] && burst_ready[id] <= cycle) begin
        candidates.push_back(id);
        if (chosen < 0 || burst_order[id] < oldest) begin
          chosen = id;
          oldest = burst_order[id];
        end
      end
    end
    if (interleave && candidates.size() > 0)
      chosen = candidates[$urandom % candidates.size()];
    return chosen;
  endfunction

  // -------------------------------------------------------------------
  // Channel behaviour
  // -------------------------------------------------------------------

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      clear();
      armed = 1;
    end else if (armed) begin
      cycles_out_of_reset++;

      // Read data handshake
      if (rvalid_state && rready) begin
        int id;
        id = int'(rid_state);
        if (!busy[id])
          violation($sformatf("beat for ID %0d that is not outstanding", id));
        beats++;
        if (rresp_state[1])
          error_beats++;
        if (rlast_state) begin
          busy[id] = 0;
          outstanding--;
        end else begin
          burst_beat[id] = 1;
        end
        rvalid_state = 0;
      end
      if (!rready && cycles_out_of_reset > 8)
        violation("axi_rready low out of reset");

      // Address channel rules
      if (ar_waiting) begin
        if (!arvalid)
          violation("axi_arvalid dropped before its handshake");
        else if (araddr !== ar_held_addr || arid !== ar_held_id || arlen !== ar_held_len ||
                 arsize !== ar_held_size || arburst !== ar_held_burst)
          violation($sformatf("address channel changed while waiting: %h id %0d to %h id %0d",
                              ar_held_addr, ar_held_id, araddr, arid));
      end
      if (arvalid) begin
        if (arlen !== 8'd1 || arsize !== 3'd5 || arburst !== 2'b01)
          violation($sformatf("burst shape len %0d size %0d burst %b", arlen, arsize, arburst));
        if (araddr[5:0] !== 6'd0)
          violation($sformatf("address %h not 64-byte aligned", araddr));
      end
      ar_waiting    = arvalid && !arready_state;
      ar_held_addr  = araddr;
      ar_held_id    = arid;
      ar_held_len   = arlen;
      ar_held_size  = arsize;
      ar_held_burst = arburst;

      if (arvalid && arready_state) begin
        int id;
        int latency;
        id = int'(arid);
        if (busy[id]) begin
          violation($sformatf("second burst for outstanding ID %0d", id));
        end else begin
          latency = latency_min;
          if (latency_max > latency_min)
            latency = latency_min + int'($urandom % (latency_max - latency_min + 1));
          busy[id]        = 1;
          burst_line[id]  = {araddr[39:6], 6'd0};
          burst_ready[id] = cycle + longint'(latency) - 1;
          burst_order[id] = order++;
          burst_beat[id]  = 0;
          outstanding++;
          requests++;
          if (outstanding > max_outstanding)
            max_outstanding = outstanding;
        end
      end

      // Next beat
      if (!rvalid_state && (rgap_permille == 0 || ($urandom % 1000) >= rgap_permille)) begin
        int id;
        id = pick_burst();
        if (id >= 0) begin
          rvalid_state = 1;
          rid_state    = 7'(id);
          rdata_state  = beat_data(burst_line[id], burst_beat[id]);
          rresp_state  = beat_response(burst_line[id], burst_beat[id]);
          rlast_state  = burst_beat[id];
        end
      end

      arready_state = arready_next();
    end

    // Nonblocking, so that the engine samples the old values at this edge.
    // The data channel lines carry noise while no beat is offered, in reset
    // too, because the engine must ignore them without axi_rvalid.
    arready_q <= arready_state;
    rvalid_q  <= rvalid_state;
    if (rvalid_state) begin
      rdata_q <= rdata_state;
      rid_q   <= rid_state;
      rresp_q <= rresp_state;
      rlast_q <= rlast_state;
    end else begin
      rdata_q <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      rid_q   <= 7'($urandom);
      rresp_q <= 2'($urandom);
      rlast_q <= 1'($urandom);
    end
  end

endmodule

// ---------------------------------------------------------------------
// pge_bist_control.sv  BIST session start and result collection
// ---------------------------------------------------------------------

module pge_bist_control (
  input  logic       clk,
  input  logic       rst_n,

  // Session request and pair acceptance
  input  logic       bist_start,
  input  logic       accept,
  output logic       session_block,
  output logic       session,

  // Start pulse and results of the controllers
  output logic       start_pulse,
  input  logic       window_done,
  input  logic       window_fail,
  input  logic [3:0] slice_done,
  input  logic [3:0] slice_fail,

  // Session result
  output logic       bist_done,
  output logic       bist_fail
);

  logic accepted_q;
  logic session_start;
  logic all_done;
  logic any_fail;

  // A session starts only before the first beat, the beat of this edge too
  assign session_start = bist_start & ~accepted_q & ~accept & ~session;
  assign session_block = session | session_start;

  assign all_done = window_done & (slice_done == 4'hf);
  assign any_fail = window_fail | (slice_fail != 4'h0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_q  <= 1'b0;
      session     <= 1'b0;
      start_pulse <= 1'b0;
      bist_done   <= 1'b0;
      bist_fail   <= 1'b0;
    end else begin
      accepted_q  <= accepted_q | accept;
      session     <= session | session_start;
      start_pulse <= session_start;
      bist_done   <= session & all_done;
      bist_fail   <= session & all_done & any_fail;
    end
  end

endmodule

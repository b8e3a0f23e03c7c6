// ---------------------------------------------------------------------
// asap7_sequential.v  Zero-delay ASAP7 flip-flop, latch and clock gate models
// ---------------------------------------------------------------------

// These replace the platform's sequential cell models, whose user-defined
// primitives change their outputs in the active region. Behind a clock
// tree of zero-delay buffers that lets a late-clocked flop capture the new
// value of an early one, so every flop here updates with a nonblocking
// assignment instead. The netlists are read with every cell renamed to its
// RVT twin, so only the _R names are modelled.
//
// A rising clock edge into X keeps a flop's value only where the new value
// equals it, and gives X otherwise. An edge from X to 1 counts as a rising
// edge, as in the platform's tables.

`timescale 1ns/10ps

// =====================================================================
// Rising-edge flip-flops
// =====================================================================

`define PGE_FLOP_EDGE(next)                                            \
  always @(posedge CLK)                                                \
    state <= (CLK === 1'b1) ? (next) : ((state === (next)) ? state : 1'bx);

`define PGE_DFFHQN(name)                                               \
  module name (QN, D, CLK);                                            \
    output QN;                                                         \
    input  D, CLK;                                                     \
    reg    state;                                                      \
    `PGE_FLOP_EDGE(~D)                                                 \
    assign QN = state;                                                 \
  endmodule

`define PGE_SDFH(name)                                                 \
  module name (QN, D, SE, SI, CLK);                                    \
    output QN;                                                         \
    input  D, SE, SI, CLK;                                             \
    reg    state;                                                      \
    `PGE_FLOP_EDGE(~(SE ? SI : D))                                     \
    assign QN = state;                                                 \
  endmodule

`PGE_DFFHQN(DFFHQNx1_ASAP7_75t_R)
`PGE_DFFHQN(DFFHQNx2_ASAP7_75t_R)
`PGE_DFFHQN(DFFHQNx3_ASAP7_75t_R)

`PGE_SDFH(SDFHx1_ASAP7_75t_R)
`PGE_SDFH(SDFHx2_ASAP7_75t_R)
`PGE_SDFH(SDFHx3_ASAP7_75t_R)
`PGE_SDFH(SDFHx4_ASAP7_75t_R)

module DFFHQx4_ASAP7_75t_R (Q, D, CLK);
  output Q;
  input  D, CLK;
  reg    state;
  `PGE_FLOP_EDGE(D)
  assign Q = state;
endmodule

// =====================================================================
// Flip-flop with asynchronous reset and set
// =====================================================================

// RESETN low gives QN high, SETN low gives QN low, and SETN wins.
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output QN;
  input  D, RESETN, SETN, CLK;
  reg    state;

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (SETN === 1'b0)
      state <= 1'b0;
    else if (RESETN === 1'b0)
      state <= 1'b1;
    else if (SETN !== 1'b1 || RESETN !== 1'b1)
      state <= 1'bx;
    else
      state <= (CLK === 1'b1) ? ~D : ((state === ~D) ? state : 1'bx);
  end

  assign QN = state;
endmodule

// =====================================================================
// Latches
// =====================================================================

`define PGE_LATCH(name, open)                                          \
  module name (Q, D, CLK);                                             \
    output Q;                                                          \
    input  D, CLK;                                                     \
    reg    state;                                                      \
    always @(CLK or D) begin                                           \
      if (CLK === open)                                                \
        state <= D;                                                    \
      else if (CLK !== !open && state !== D)                           \
        state <= 1'bx;                                                 \
    end                                                                \
    assign Q = state;                                                  \
  endmodule

`PGE_LATCH(DHLx1_ASAP7_75t_R, 1'b1)
`PGE_LATCH(DHLx2_ASAP7_75t_R, 1'b1)
`PGE_LATCH(DHLx3_ASAP7_75t_R, 1'b1)
`PGE_LATCH(DLLx1_ASAP7_75t_R, 1'b0)
`PGE_LATCH(DLLx2_ASAP7_75t_R, 1'b0)
`PGE_LATCH(DLLx3_ASAP7_75t_R, 1'b0)

// =====================================================================
// Clock gates
// =====================================================================

// The enable latch is open while CLK is low and updates at once, so that
// GCLK rises in the same step as CLK.
`define PGE_ICG(name)                                                  \
  module name (GCLK, ENA, SE, CLK);                                    \
    output GCLK;                                                       \
    input  ENA, SE, CLK;                                               \
    reg    enable_latch;                                               \
    always @(CLK or ENA or SE) begin                                   \
      if (CLK === 1'b0)                                                \
        enable_latch = ENA | SE;                                       \
      else if (CLK !== 1'b1 && enable_latch !== (ENA | SE))            \
        enable_latch = 1'bx;                                           \
    end                                                                \
    assign GCLK = CLK & enable_latch;                                  \
  endmodule

`PGE_ICG(ICGx1_ASAP7_75t_R)
`PGE_ICG(ICGx2_ASAP7_75t_R)
`PGE_ICG(ICGx2p67DC_ASAP7_75t_R)
`PGE_ICG(ICGx3_ASAP7_75t_R)
`PGE_ICG(ICGx4DC_ASAP7_75t_R)
`PGE_ICG(ICGx4_ASAP7_75t_R)
`PGE_ICG(ICGx5_ASAP7_75t_R)
`PGE_ICG(ICGx5p33DC_ASAP7_75t_R)
`PGE_ICG(ICGx6p67DC_ASAP7_75t_R)
`PGE_ICG(ICGx8DC_ASAP7_75t_R)

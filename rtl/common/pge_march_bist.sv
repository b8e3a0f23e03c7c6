// ---------------------------------------------------------------------
// pge_march_bist.sv  March C- memory BIST controller
// ---------------------------------------------------------------------

module pge_march_bist #(
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 64
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  output logic                 active,
  output logic                 done,
  output logic                 fail,
  output logic                 mem_ce,
  output logic                 mem_we,
  output logic [ADDR_BITS-1:0] mem_addr,
  output logic [DATA_BITS-1:0] mem_wdata,
  input  logic [DATA_BITS-1:0] mem_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    FINISH,
    DONE
  } state_t;

  // March C- elements
  //   0 up (w0)   1 up (r0,w1)   2 up (r1,w0)
  //   3 down (r0,w1)   4 down (r1,w0)   5 down (r0)
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  state_t               state;
  logic [2:0]           element;
  logic                 second_op;
  logic [ADDR_BITS-1:0] address;
  logic                 check_valid;
  logic                 check_ones;

  logic                 single_op;
  logic                 descending;
  logic                 write_ones;
  logic                 read_ones;
  logic                 last_address;
  logic                 address_done;
  logic                 next_descending;
  logic                 mismatch;

  // Operation decode
  assign single_op    = (element == 3'd0) || (element == LAST_ELEMENT);
  assign descending   = (element >= 3'd3);
  assign write_ones   = (element == 3'd1) || (element == 3'd3);
  assign read_ones    = (element == 3'd2) || (element == 3'd4);
  assign last_address = descending ? (address == '0) : (address == '1);
  assign address_done = single_op || second_op;

  assign next_descending = (element >= 3'd2);

  // Memory side
  assign active    = (state == RUN) || (state == FINISH);
  assign done      = (state == DONE);
  assign mem_ce    = (state == RUN);
  assign mem_we    = (element == 3'd0) || second_op;
  assign mem_addr  = address;
  assign mem_wdata = {DATA_BITS{write_ones}};

  // Sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= IDLE;
      element   <= '0;
      second_op <= 1'b0;
      address   <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state     <= RUN;
            element   <= '0;
            second_op <= 1'b0;
            address   <= '0;
          end
        end
        RUN: begin
          if (!address_done) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 1'b1 : address + 1'b1;
            end else if (element == LAST_ELEMENT) begin
              state <= FINISH;
            end else begin
              element <= element + 1'b1;
              address <= next_descending ? '1 : '0;
            end
          end
        end
        FINISH: begin
          state <= DONE;
        end
        default: begin
          state <= DONE;
        end
      endcase
    end
  end

  // Read compare, one cycle after the read
  assign mismatch = (mem_rdata != {DATA_BITS{check_ones}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_ones  <= 1'b0;
      fail        <= 1'b0;
    end else begin
      check_valid <= mem_ce && !mem_we;
      check_ones  <= read_ones;
      if (check_valid && mismatch)
        fail <= 1'b1;
    end
  end

endmodule

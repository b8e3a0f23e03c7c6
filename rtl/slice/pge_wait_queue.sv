// ---------------------------------------------------------------------
// pge_wait_queue.sv  Waiting-pair queue with two head registers
// ---------------------------------------------------------------------

module pge_wait_queue
  import pge_slice_pkg::*;
#(
  parameter int DEPTH = 64
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Pair from the coalescer's decision register
  input  logic                 push,
  input  wait_entry_t          push_entry,
  input  logic                 reserve,
  output logic                 full,

  // Two oldest pairs toward the extractor
  output logic [1:0]           head_valid,
  output wait_entry_t [1:0]    head_entry,
  input  logic [1:0]           pop_count
);

  // The two oldest entries sit in registers, so the extractor never waits
  // on the wide read mux of the storage.
  localparam int STORE = DEPTH - 2;
  localparam int PTR_BITS = $clog2(STORE);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  wait_entry_t [1:0]      head_q;
  logic [1:0]             head_count_q;
  wait_entry_t            store_q [STORE];
  logic [PTR_BITS-1:0]    read_ptr_q;
  logic [PTR_BITS-1:0]    write_ptr_q;
  logic [COUNT_BITS-1:0]  store_count_q;

  logic [PTR_BITS-1:0]    read_next_ptr;
  wait_entry_t            store_first;
  wait_entry_t            store_second;
  logic [1:0]             keep;
  logic                   store_one;
  logic                   store_two;
  logic [1:0]             refill;
  logic                   push_head;
  logic                   push_store;
  logic [STORE-1:0]       store_write;
  logic [STORE-1:0]       store_clk;

  // Storage read side
  assign read_next_ptr = read_ptr_q == PTR_BITS'(STORE - 1) ? '0 : read_ptr_q + 1'b1;
  assign store_first = store_q[read_ptr_q];
  assign store_second = store_q[read_next_ptr];
  assign store_one = store_count_q != '0;
  assign store_two = store_count_q > COUNT_BITS'(1);

  // Head registers refill from storage, then from the push
  assign keep = head_count_q - pop_count;
  always_comb begin
    case (keep)
      2'd0: refill = store_two ? 2'd2 : {1'b0, store_one};
      2'd1: refill = {1'b0, store_one};
      default: refill = 2'd0;
    endcase
  end

  // Room left in the head registers means the storage is empty
  assign push_head = push && {1'b0, keep} + {1'b0, refill} < 3'd2;
  assign push_store = push && !push_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_count_q <= 2'd0;
    end else begin
      head_count_q <= keep + refill + {1'b0, push_head};
    end
  end

  always_ff @(posedge clk) begin
    case (keep)
      2'd0: begin
        head_q[0] <= store_one ? store_first : push_entry;
        head_q[1] <= store_two ? store_second : push_entry;
      end
      2'd1: begin
        if (pop_count != 2'd0) begin
          head_q[0] <= head_q[1];
        end
        head_q[1] <= store_one ? store_first : push_entry;
      end
      default: begin
      end
    endcase
  end

  assign head_valid = {head_count_q == 2'd2, head_count_q != 2'd0};
  assign head_entry = head_q;

  // Storage pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr_q <= '0;
      write_ptr_q <= '0;
      store_count_q <= '0;
    end else begin
      if (refill == 2'd2) begin
        read_ptr_q <= read_next_ptr == PTR_BITS'(STORE - 1) ? '0 : read_next_ptr + 1'b1;
      end else if (refill == 2'd1) begin
        read_ptr_q <= read_next_ptr;
      end
      if (push_store) begin
        write_ptr_q <= write_ptr_q == PTR_BITS'(STORE - 1) ? '0 : write_ptr_q + 1'b1;
      end
      store_count_q <= store_count_q - COUNT_BITS'(refill) + COUNT_BITS'(push_store);
    end
  end

  // Storage entries, each on its own gated clock
  for (genvar index = 0; index < STORE; index++) begin : g_store
    assign store_write[index] = push_store && write_ptr_q == PTR_BITS'(index);

    pge_clock_gate u_gate (
      .clk         (clk),
      .enable      (store_write[index]),
      .test_enable (scan_en),
      .gclk        (store_clk[index])
    );

    wait_entry_t entry_q;

    always_ff @(posedge store_clk[index]) begin
      entry_q <= push_entry;
    end

    assign store_q[index] = entry_q;
  end

  // The coalescer stops while the queue could not take its next pair
  assign full = COUNT_BITS'(head_count_q) + store_count_q + COUNT_BITS'(reserve) >= COUNT_BITS'(DEPTH);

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
      assert (pop_count <= head_count_q);
      if (push_store) begin
        assert (store_count_q < COUNT_BITS'(STORE));
      end
    end
  end
`endif

endmodule

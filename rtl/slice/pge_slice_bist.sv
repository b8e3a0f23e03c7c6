// ---------------------------------------------------------------------
// pge_slice_bist.sv  March C- controllers for the slice SRAMs
// ---------------------------------------------------------------------

module pge_slice_bist (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,

  // Bucket store
  output logic [3:0]        bucket_active,
  output logic [3:0]        bucket_ce,
  output logic [3:0]        bucket_we,
  output logic [3:0][7:0]   bucket_addr,
  output logic [3:0][63:0]  bucket_wdata,
  input  logic [3:0][63:0]  bucket_rdata,

  // Staging buffer
  output logic              staging_active,
  output logic              staging_ce,
  output logic              staging_we,
  output logic [5:0]        staging_addr,
  output logic [255:0]      staging_wdata,
  input  logic [255:0]      staging_rdata,

  // Result, held until reset
  output logic              done,
  output logic              fail
);

  logic [4:0] macro_done;
  logic [4:0] macro_fail;
  logic       done_q;
  logic       fail_q;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bucket
    pge_march_bist #(
      .ADDR_BITS (8),
      .DATA_BITS (64)
    ) u_bist (
      .clk       (clk),
      .rst_n     (rst_n),
      .start     (start),
      .active    (bucket_active[bank]),
      .done      (macro_done[bank]),
      .fail      (macro_fail[bank]),
      .mem_ce    (bucket_ce[bank]),
      .mem_we    (bucket_we[bank]),
      .mem_addr  (bucket_addr[bank]),
      .mem_wdata (bucket_wdata[bank]),
      .mem_rdata (bucket_rdata[bank])
    );
  end

  pge_march_bist #(
    .ADDR_BITS (6),
    .DATA_BITS (256)
  ) u_staging_bist (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .active    (staging_active),
    .done      (macro_done[4]),
    .fail      (macro_fail[4]),
    .mem_ce    (staging_ce),
    .mem_we    (staging_we),
    .mem_addr  (staging_addr),
    .mem_wdata (staging_wdata),
    .mem_rdata (staging_rdata)
  );

  // Result registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      fail_q <= 1'b0;
    end else begin
      done_q <= &macro_done;
      fail_q <= &macro_done && |macro_fail;
    end
  end

  assign done = done_q;
  assign fail = fail_q;

endmodule

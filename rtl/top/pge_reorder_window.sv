// ---------------------------------------------------------------------
// pge_reorder_window.sv  Eight window banks with slot valid bits
// ---------------------------------------------------------------------

module pge_reorder_window (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Bank writes from the crossbar
  input  logic [7:0]       write_valid,
  input  logic [7:0][6:0]  write_row,
  input  logic [7:0]       write_half,
  input  logic [7:0][31:0] write_data,
  output logic [7:0]       write_hold,

  // Read decision of the output stage
  input  logic             read_valid,
  input  logic [9:0]       read_word,
  input  logic [1:0]       read_halves,
  input  logic             read_advance,

  // Bank read, a cycle after the decision
  input  logic             bank_read_valid,
  input  logic [9:0]       bank_read_word,
  input  logic [1:0]       bank_read_halves,
  output logic [7:0][63:0] read_data,

  // Valid bits of the word at the read pointer
  output logic [1:0]       current_valid,

  // Memory BIST
  input  logic             bist_start,
  output logic             bist_done,
  output logic             bist_fail
);

  logic [2:0] read_bank;
  logic [6:0] read_row;
  logic [7:0] write_enable;

  assign read_bank = bank_read_word[2:0] ^ bank_read_word[5:3] ^ bank_read_word[8:6];
  assign read_row  = bank_read_word[9:3];

  // The register file leaves a read and a write of one word in one cycle
  // undefined. A write waits a cycle in its register whenever its bank is
  // read, which covers that case and keeps each slot valid bit to one gate.
  for (genvar bank = 0; bank < 8; bank++) begin : g_hold
    assign write_hold[bank]   = write_valid[bank] & bank_read_valid & (read_bank == 3'(bank));
    assign write_enable[bank] = write_valid[bank] & ~write_hold[bank];
  end

  // ===================================================================
  // BIST controller, the eight banks side by side as one 512-bit word
  // ===================================================================

  logic         bist_active;
  logic         bist_ce;
  logic         bist_we;
  logic [6:0]   bist_addr;
  logic [511:0] bist_wdata;

  pge_march_bist #(
    .ADDR_BITS (7),
    .DATA_BITS (512)
  ) u_bist (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (bist_start),
    .active    (bist_active),
    .done      (bist_done),
    .fail      (bist_fail),
    .mem_ce    (bist_ce),
    .mem_we    (bist_we),
    .mem_addr  (bist_addr),
    .mem_wdata (bist_wdata),
    .mem_rdata (read_data)
  );

  // ===================================================================
  // Banks
  // ===================================================================

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    pge_window_ram u_ram (
      .clk         (clk),
      .wen         (write_enable[bank]),
      .waddr       (write_row[bank]),
      .wdata       ({2{write_data[bank]}}),
      .wmask       (write_half[bank] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}}),
      .ren         (bank_read_valid && read_bank == 3'(bank)),
      .raddr       (read_row),
      .rdata       (read_data[bank]),
      .bist_active (bist_active),
      .bist_wen    (bist_ce & bist_we),
      .bist_waddr  (bist_addr),
      .bist_wdata  (bist_wdata[64*bank +: 64]),
      .bist_ren    (bist_ce & ~bist_we),
      .bist_raddr  (bist_addr)
    );
  end

  // ===================================================================
  // Slot valid bits
  // ===================================================================

  pge_slot_valid u_slot_valid (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .set_valid         (write_enable),
    .set_row           (write_row),
    .set_half          (write_half),
    .read_valid        (read_valid),
    .read_word         (read_word),
    .read_halves       (read_halves),
    .advance           (read_advance),
    .bank_read_valid   (bank_read_valid),
    .bank_read_word    (bank_read_word),
    .bank_read_halves  (bank_read_halves),
    .current_valid     (current_valid)
  );

endmodule

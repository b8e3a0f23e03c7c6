// ---------------------------------------------------------------------
// pge_slice_pkg.sv  Shared types of the slice
// ---------------------------------------------------------------------

package pge_slice_pkg;

  // Bucket entry, one 64-bit word of the bucket store:
  // {11'd0, last, link[8:0], reorder slot[10:0], row ID[31:0]}
  localparam int ENTRY_ROW_LSB  = 0;
  localparam int ENTRY_SLOT_LSB = 32;
  localparam int ENTRY_LINK_LSB = 43;
  localparam int ENTRY_LAST_BIT = 52;

  // Pair waiting for its line
  typedef struct packed {
    logic [3:0]  window;
    logic [10:0] reorder;
    logic [3:0]  word;
    logic [4:0]  slot;
  } wait_entry_t;

  // Drained pair with its line address
  typedef struct packed {
    logic [3:0]  window;
    logic [10:0] reorder;
    logic [3:0]  word;
    logic [33:0] line;
  } line_pair_t;

endpackage

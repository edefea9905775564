// Generated copy of release 1.1's rtl/fbs_pkg.sv (8db8946) by scripts/release_reference.sh
// Shared sizes, field layouts and codes of the fault batcher
package fbs_pkg;

  // Sizes
  localparam int BATCH_DEPTH = 40;
  localparam int STREAMS = 4;
  localparam int PORTS = 4;
  localparam int ENGINES = 16;
  localparam int TAGS = 256;
  localparam int SETS = 128;
  localparam int WAYS = 4;
  localparam int QUEUE_DEPTH = 128;
  localparam int TAG_QUEUE_DEPTH = 4;
  localparam int REPLAY_DEPTH = 4;
  localparam int SCAN_CHAINS = 8;

  // Write access and above make a migration writable
  localparam logic [1:0] ACCESS_WRITE = 2'd2;

  // Table entry states
  localparam logic [1:0] STATE_FREE = 2'd0;
  localparam logic [1:0] STATE_IN_FLIGHT = 2'd1;

  // Descriptor opcodes
  localparam logic [1:0] OPCODE_MIGRATE = 2'd0;

  // Table entry, one 64-bit word of a way
  typedef struct packed {
    logic [1:0] state;
    logic writable;
    logic [36:0] page_tag;
    logic [15:0] engines;
    logic [7:0] tag;
  } entry_t;

endpackage

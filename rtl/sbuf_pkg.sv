// Shared sizes and spine field widths of the cell buffer.
package sbuf_pkg;

  // PORTS AND BANKS
  localparam int PORTS = 8;
  localparam int PORT_W = 3;
  localparam int SLICE_BANKS = 3;       // payload banks per partition, chosen at trial synthesis
  localparam int BANK_W = 5;
  localparam int BEAT_W = 128;

  // CELLS AND SLOTS
  localparam int CELLS_PER_BANK = 128;
  localparam int ADDR_W = 7;
  localparam int SLOT_W = 10;
  localparam int SLOTS = 1024;
  localparam int LATENCY_SLOTS = 8;      // L, from batch slot to earliest departure slot
  localparam int OUTPUT_CAP = 1024;
  localparam int ADMIT_BANKS = 22;       // banks with free addresses needed to admit a batch
  localparam int FREE_THRESHOLD = 4;     // a bank reports free while it holds at least this many

  // STAGING
  localparam int STAGE_CELLS = 16;

  // REGISTER RING
  localparam int NODE_W = 4;
  localparam int REG_W = 10;
  localparam int DATA_W = 32;
  localparam int TOP_NODE = 8;

  // SCAN
  localparam int SLICE_CHAINS = 4;
  localparam int TOP_CORE_CHAINS = 3;
  localparam int TOP_CHAINS = PORTS * SLICE_CHAINS + TOP_CORE_CHAINS + 1;

endpackage

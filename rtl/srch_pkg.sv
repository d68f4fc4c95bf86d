// Searcher constants

package srch_pkg;

  // search types
  localparam logic [2:0] TYPE_PSC = 3'd0;
  localparam logic [2:0] TYPE_SSC = 3'd1;
  localparam logic [2:0] TYPE_SCR = 3'd2;
  localparam logic [2:0] TYPE_SYNCDL = 3'd3;
  localparam logic [2:0] TYPE_MIDAMBLE = 3'd4;

  // report status
  localparam logic [3:0] STATUS_DONE = 4'd0;
  localparam logic [3:0] STATUS_OVERRUN = 4'd1;
  localparam logic [3:0] STATUS_OVERLAP = 4'd2;
  localparam logic [3:0] STATUS_QUEUE_FULL = 4'd3;
  localparam logic [3:0] STATUS_BAD = 4'd4;
  localparam logic [3:0] STATUS_MISSED = 4'd5;
  localparam logic [3:0] STATUS_DROPPED = 4'd6;

  // sample numbering and ring
  localparam int SMP_MOD = 12582912;
  localparam int RING_SAMPLES = 6144;
  localparam int RING_WORDS = 1536;
  localparam int OVERRUN_MARGIN = 6080;

  // modem timer
  localparam int TMR_MOD = 1036800;
  localparam int SLOT_CHIPS = 2560;
  localparam int SUBFRAME_CHIPS = 19200;
  localparam int SLOTS_PER_FRAME = 15;
  localparam int TMR_HALF = 518400;
  localparam int FRAME_CHIPS = 38400;

  // periods in samples
  localparam int PERIOD_WCDMA = 5120;
  localparam int PERIOD_TDSCDMA = 12800;

  // batch lengths in chips
  localparam int BATCH_CHIPS_WCDMA = 256;
  localparam int BATCH_CHIPS_SYNCDL = 64;
  localparam int BATCH_CHIPS_MIDAMBLE = 128;

  // code sets
  localparam int SSC_CODES = 16;
  localparam int SCR_CODES = 8;
  localparam int SYNCDL_CODES = 32;
  localparam int MIDAMBLE_CODES = 16;

  // energy memory
  localparam int ENERGIES = 6144;
  localparam int HYPOTHESES = 960;

  // queues
  localparam int NORMAL_DEPTH = 4;
  localparam int GAP_DEPTH = 2;
  localparam int QUEUE_WORDS = 256;
  localparam int REPORT_WORDS = 17;
  localparam int REPORT_ENTRIES = 16;

  // register map
  localparam logic [31:0] ID_VALUE = 32'h5352_4348;
  localparam int METAL_REVISION = 1;

endpackage

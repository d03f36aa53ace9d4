package ers_pkg;

  localparam int CONN_W = 10;
  localparam int SEQ_W = 16;
  localparam int TIME_W = 24;
  localparam int ROW_W = 8;
  localparam int LINKS = 4;
  localparam int PLANE_W = 2;
  localparam int BEAT_W = 70;
  localparam int CELL_BEATS = 10;
  localparam int PAYLOAD_W = 512;
  localparam int DESC_W = 64;
  localparam int ENTRY_W = 64;
  localparam int NQ_ENTRIES = 32;
  localparam int NQ_W = 5;
  localparam int WB_ENTRIES = 32;

  // slot states
  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_RESERVED = 2'd1;
  localparam logic [1:0] SLOT_HELD = 2'd2;
  localparam logic [1:0] SLOT_DONE = 2'd3;

  // slot updates from the release step
  localparam logic [1:0] SU_RELEASE = 2'd0;
  localparam logic [1:0] SU_RESCUE = 2'd1;
  localparam logic [1:0] SU_RETIRE = 2'd2;

  // descriptor fields
  localparam int DESC_CONN_LSB = 54;
  localparam int DESC_SEQ_LSB = 38;
  localparam int DESC_DUE_LSB = 14;
  localparam int DESC_PLANE_LSB = 12;
  localparam int DESC_LINK_END = 8;

  // connection table entry fields
  localparam int ENT_ENABLE = 0;
  localparam int ENT_BASE_LSB = 1;
  localparam int ENT_SIZE_LSB = 12;
  localparam int ENT_EXP_LSB = 16;
  localparam int ENT_OFFSET_LSB = 32;
  localparam int ENT_ADVANCE = 44;

  // counters
  localparam int CNT_ACCEPTED0 = 0;
  localparam int CNT_RELEASED = 4;
  localparam int CNT_DROP_HEADER = 5;
  localparam int CNT_DROP_DISABLED = 6;
  localparam int CNT_DROP_EARLY = 7;
  localparam int CNT_DROP_DUPLICATE = 8;
  localparam int CNT_DROP_BEYOND = 9;
  localparam int CNT_DROP_LATE = 10;
  localparam int CNT_MISSING = 11;
  localparam int CNT_RESTART = 12;
  localparam int CNT_LATE_RELEASE = 13;
  localparam int CNT_RESCUE = 14;
  localparam int CNT_MISMATCH = 15;
  localparam int CNT_LINK_DISCARD0 = 16;
  localparam int CNT_FRAME_ERROR0 = 20;
  localparam int CNT_CRC_ERROR0 = 24;
  localparam int CNT_TABLE_REFUSED = 28;
  localparam int CNT_NUM = 29;
  localparam int CNT_ADD_W = 16;

endpackage

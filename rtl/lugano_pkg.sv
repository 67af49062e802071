package lugano_pkg;

  // sizes
  localparam int SLOTS        = 32;
  localparam int SLOT_BITS    = $clog2(SLOTS);
  localparam int LINE_BITS    = 34;
  localparam int PAGE_BITS    = 28;
  localparam int FRAME_BITS   = 24;
  localparam int NEAR_BITS    = 30;
  localparam int TAG_BITS     = 16;
  localparam int SET_BITS     = 8;
  localparam int DIR_TAG_BITS = PAGE_BITS - SET_BITS;
  localparam int WAYS         = 4;
  localparam int WBUF_ENTRIES = 16;
  localparam int WBUF_BITS    = 4;
  localparam int WBUF_CAP     = 8;
  localparam int PARK_ENTRIES = 256;
  localparam int PARK_BITS    = 8;
  localparam int TRACKERS     = 32;
  localparam int TRACKER_BITS = 5;
  localparam int STREAM_LINES = 24;
  localparam int FAR_TAG_BITS = 5;

  // M2S opcodes
  localparam logic [2:0] M2S_MEM_RD = 3'd0;
  localparam logic [2:0] M2S_MEM_WR = 3'd1;
  localparam logic [2:0] M2S_CFG_RD = 3'd2;
  localparam logic [2:0] M2S_CFG_WR = 3'd3;

  // S2M opcodes
  localparam logic [1:0] S2M_MEM_DATA = 2'd0;
  localparam logic [1:0] S2M_CMP      = 2'd1;
  localparam logic [1:0] S2M_CFG_DATA = 2'd2;
  localparam logic [1:0] S2M_ERR      = 2'd3;

  // CfgWr commands
  localparam logic [3:0] CMD_PROMOTE      = 4'd1;
  localparam logic [3:0] CMD_UNMAP        = 4'd2;
  localparam logic [3:0] CMD_CLEAR_STATUS = 4'd3;

  // error codes
  localparam logic [7:0] ERR_OPCODE       = 8'd1;
  localparam logic [7:0] ERR_COMMAND      = 8'd2;
  localparam logic [7:0] ERR_NO_SLOT      = 8'd3;
  localparam logic [7:0] ERR_NO_WAY       = 8'd4;
  localparam logic [7:0] ERR_MIGRATING    = 8'd5;
  localparam logic [7:0] ERR_MAPPED       = 8'd6;

endpackage

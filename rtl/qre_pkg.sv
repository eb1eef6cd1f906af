package qre_pkg;

  // line address and slice split
  localparam int LINE_W = 46;
  localparam int SET_W = 8;
  localparam int TAG_W = 36;
  localparam int HOST_TAG_W = 12;
  localparam int ATTR_W = 34;

  // channel widths
  localparam int REQ_W = 96;
  localparam int RSP_W = 64;
  localparam int DATA_W = 256;

  // header fields, request (96 bits) and response (64 bits) share the low 62
  localparam int OPC_LSB = 0;
  localparam int HTAG_LSB = 4;
  localparam int LINE_LSB = 16;
  localparam int ATTR_LSB = 62;

  // host requests (host_h2d_req) and their copies to the device (dev_h2d_req)
  localparam logic [3:0] OP_SNP_INV = 4'h1;
  localparam logic [3:0] OP_SNP_DATA = 4'h2;
  localparam logic [3:0] OP_SNP_CUR = 4'h3;
  localparam logic [3:0] OP_GNT_S = 4'h4;
  localparam logic [3:0] OP_GNT_E = 4'h5;

  // device messages (dev_d2h_rsp)
  localparam logic [3:0] OP_DRSP_I = 4'h1;
  localparam logic [3:0] OP_DRSP_S = 4'h2;
  localparam logic [3:0] OP_DRSP_I_D = 4'h3;
  localparam logic [3:0] OP_DRSP_S_D = 4'h4;
  localparam logic [3:0] OP_EVICT_CLEAN = 4'h8;
  localparam logic [3:0] OP_EVICT_DIRTY = 4'h9;

  // engine to host (host_d2h_rsp)
  localparam logic [3:0] OP_HRSP_I = 4'h1;
  localparam logic [3:0] OP_HRSP_S = 4'h2;
  localparam logic [3:0] OP_HRSP_I_D = 4'h3;
  localparam logic [3:0] OP_HRSP_S_D = 4'h4;
  localparam logic [3:0] OP_HRSP_POISON = 4'h5;
  localparam logic [3:0] OP_HRSP_PULL = 4'h6;
  localparam logic [3:0] OP_HRSP_ERROR = 4'h7;
  localparam logic [3:0] OP_HWB_DIRTY = 4'h8;
  localparam logic [3:0] OP_HWB_POISON = 4'h9;

  // containment states
  localparam logic [2:0] CS_QUIESCED = 3'd0;
  localparam logic [2:0] CS_ONLINE = 3'd1;
  localparam logic [2:0] CS_QUIESCING = 3'd2;
  localparam logic [2:0] CS_REJOINING = 3'd3;
  localparam logic [2:0] CS_FAILED = 3'd4;
  localparam logic [2:0] CS_RECOVERING = 3'd5;

  // snoop-filter way state
  localparam logic [1:0] FS_INVALID = 2'd0;
  localparam logic [1:0] FS_SHARED = 2'd1;
  localparam logic [1:0] FS_EXCLUSIVE = 2'd2;

  // device tag {0, slice, generation, entry}
  localparam int GEN_W = 4;
  localparam int ENTRY_W = 5;
  localparam int STAGE_LINES = 32;
  localparam int STAGE_IDX_W = 5;

  // register map (csr_addr, word addresses)
  localparam logic [7:0] CSR_ID = 8'h00;
  localparam logic [7:0] CSR_STATE = 8'h04;
  localparam logic [7:0] CSR_COMMAND = 8'h08;
  localparam logic [7:0] CSR_TIMEOUT = 8'h0c;
  localparam logic [7:0] CSR_FAIL_CAUSE = 8'h10;
  localparam logic [7:0] CSR_ECC_INJECT = 8'h14;
  localparam logic [7:0] CSR_ECC_LOG = 8'h18;
  localparam logic [7:0] CSR_ECC_COUNT = 8'h1c;
  localparam logic [7:0] CSR_QUEUE = 8'h20;

  localparam logic [31:0] QRE_ID = 32'h5152_4501;

  localparam logic [2:0] CMD_QUIESCE = 3'd1;
  localparam logic [2:0] CMD_REJOIN = 3'd2;
  localparam logic [2:0] CMD_FAIL = 3'd3;
  localparam logic [2:0] CMD_RECOVER = 3'd4;

  // slice to top: release a staging line without a host message
  localparam logic [3:0] OP_HMSG_DROP = 4'h0;

  // slice pipeline access kinds
  localparam logic [2:0] ACC_REQUEST = 3'd0;
  localparam logic [2:0] ACC_REPLAY = 3'd1;
  localparam logic [2:0] ACC_RECALL_WALK = 3'd3;
  localparam logic [2:0] ACC_CLEAR_WALK = 3'd4;

  // most host requests a slice holds between taking them and deciding them
  localparam int SLICE_REQ_MAX = 16;

endpackage

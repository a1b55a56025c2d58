package ula_pkg;

  // sizes
  localparam int ADDR_W = 40;
  localparam int DATA_W = 128;
  localparam int RID_W = 5;
  localparam int GATHER_TAGS = 16;
  localparam int CMD_DEPTH = 16;
  localparam int STAGE_ROWS = 512;
  localparam int BLOCK_SIZE_W = 20;
  localparam int LENGTH_W = 16;
  localparam logic [RID_W-1:0] RING_RID = 5'd16;

  // axi responses
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // error causes, as in the status register
  typedef enum logic [3:0] {
    CAUSE_NONE = 4'd0,
    CAUSE_RING_READ = 4'd1,
    CAUSE_DATA_READ = 4'd2,
    CAUSE_WRITE = 4'd3,
    CAUSE_KIND = 4'd4,
    CAUSE_FRAGMENTS = 4'd5,
    CAUSE_LENGTH = 4'd6,
    CAUSE_OFFSET = 4'd7,
    CAUSE_SPACE = 4'd8,
    CAUSE_BEARER = 4'd9,
    CAUSE_COUNT = 4'd10,
    CAUSE_SEQUENCE = 4'd11
  } cause_t;

  // rlc header forms
  typedef enum logic [1:0] {
    RLC_UM = 2'd0,
    RLC_AM12 = 2'd1,
    RLC_AM18 = 2'd2
  } rlc_mode_t;

  // bearer context row, 256 bits
  typedef struct packed {
    logic [61:0] reserved;
    logic enable;
    logic cipher;
    logic pdcp_sn18;
    rlc_mode_t rlc_mode;
    logic [5:0] lcid;
    logic [4:0] nea_bearer;
    logic [17:0] rlc_sn;
    logic [31:0] count;
    logic [127:0] key;
  } context_t;

  // walker to gather reader: one fragment
  typedef struct packed {
    logic [ADDR_W-1:0] addr;
    logic [LENGTH_W-1:0] length;
    logic last;
  } frag_cmd_t;

  // walker to key store: one packet's counter blocks, with the key of its row
  typedef struct packed {
    logic [127:0] key;
    logic [4:0] bearer;
    logic [5:0] row;
    logic [31:0] count;
    logic [11:0] blocks;  // 0 stands for 4096
  } ks_post_t;

  // key store to keystream unit
  localparam int KEY_SLOTS = 8;

  typedef struct packed {
    logic [31:0] count;
    logic [11:0] blocks;  // 0 stands for 4096
    logic [2:0] slot;
  } ks_cmd_t;

  // walker to aligner
  typedef enum logic [1:0] {
    ALIGN_SUBPDU = 2'd0,
    ALIGN_OPEN = 2'd1,
    ALIGN_CLOSE = 2'd2
  } align_kind_t;

  // data holds the subheader bytes (SUBPDU), the block address bits 39:6 in 33:0 and the
  // block size in 53:34 (OPEN), or the failed flag in 0 (CLOSE)
  typedef struct packed {
    align_kind_t kind;
    logic [71:0] data;
    logic [3:0] header_length;
    logic [LENGTH_W-1:0] cipher_offset;
    logic cipher;
  } align_cmd_t;

  // gather reader to aligner: one burst, in tag and row order
  typedef struct packed {
    logic [3:0] last_beat;
    logic [3:0] first_lane;
    logic [3:0] last_lane;
    logic packet_end;
  } placement_t;

  // aligner to writer: one filled output staging bank
  typedef struct packed {
    logic bank;
    logic [8:0] beats;
    logic first;
    logic last;
    logic failed;
    logic [ADDR_W-1:0] block_addr;
    logic [BLOCK_SIZE_W-1:0] block_size;
  } handoff_t;

endpackage

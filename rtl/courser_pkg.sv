// ----------------------------------------------------------------------
// courser_pkg.sv  Shared widths, codes and word formats
// ----------------------------------------------------------------------
package courser_pkg;

  // ====================================================================
  // Sizes
  // ====================================================================
  localparam int CONNS    = 1024;
  localparam int CONN_W   = 10;
  localparam int PSN_W    = 24;
  localparam int LEN_W    = 22;
  localparam int WR_W     = 16;
  localparam int ADDR_W   = 64;
  localparam int TIME_W   = 40;
  localparam int LANES    = 4;

  // Records a connection keeps in its ring
  localparam int RING_SLOTS = 4;

  // Queue depths that the credit loops are sized to
  localparam int REQ_QUEUE_DEPTH   = 13;
  localparam int ACK_QUEUE_DEPTH   = 14;
  localparam int REGEN_QUEUE_DEPTH = 4;
  localparam int REWIND_CREDITS    = 1;
  localparam int PARK_DEPTH        = 4;
  localparam int LANE_QUEUE_DEPTH  = 5;
  localparam int CPL_QUEUE_DEPTH   = 4;

  // ====================================================================
  // Codes
  // ====================================================================
  typedef enum logic [1:0] {
    PLACE_FIRST  = 2'd0,
    PLACE_MIDDLE = 2'd1,
    PLACE_LAST   = 2'd2,
    PLACE_ONLY   = 2'd3
  } place_t;

  typedef enum logic [1:0] {
    KIND_SEND       = 2'd0,
    KIND_SEND_IMM   = 2'd1,
    KIND_WRITE      = 2'd2,
    KIND_WRITE_IMM  = 2'd3
  } kind_t;

  typedef enum logic [1:0] {
    ACK_ACK      = 2'd0,
    ACK_NAK_SEQ  = 2'd1,
    ACK_NAK_RNR  = 2'd2,
    ACK_RESERVED = 2'd3
  } ack_code_t;

  typedef enum logic [2:0] {
    CPL_OK             = 3'd0,
    CPL_RETRY_EXCEEDED = 3'd1,
    CPL_RNR_EXCEEDED   = 3'd2,
    CPL_FLUSHED        = 3'd3,
    CPL_NOT_OPEN       = 3'd4
  } cpl_status_t;

  // Header stream notices
  typedef enum logic [1:0] {
    NOTICE_PACKET  = 2'd0,
    NOTICE_HOLD    = 2'd1,
    NOTICE_RELEASE = 2'd2,
    NOTICE_REFUSE  = 2'd3
  } notice_t;

  // Items on a bank's output lane
  typedef enum logic [2:0] {
    OUT_PACKET  = 3'd0,
    OUT_HOLD    = 3'd1,
    OUT_RELEASE = 3'd2,
    OUT_REWIND  = 3'd3,
    OUT_RECORD  = 3'd4,
    OUT_FOLLOW  = 3'd5,
    OUT_REFUSE  = 3'd6
  } out_kind_t;

  // Timer kinds
  typedef enum logic [1:0] {
    TIMER_OFF = 2'd0,
    TIMER_ACK = 2'd1,
    TIMER_RNR = 2'd2
  } timer_kind_t;

  // Configuration operations
  typedef enum logic [1:0] {
    CFG_OPEN  = 2'd0,
    CFG_CLOSE = 2'd1,
    CFG_READ  = 2'd2
  } cfg_op_t;

  typedef enum logic [1:0] {
    CFG_DONE    = 2'd0,
    CFG_BUSY    = 2'd1,
    CFG_REFUSED = 2'd2
  } cfg_status_t;

  // Requests from the regenerator to a bank
  typedef enum logic {
    REGEN_FETCH = 1'b0,
    REGEN_DONE  = 1'b1
  } regen_op_t;

  // ====================================================================
  // Port words
  // ====================================================================
  typedef struct packed {
    logic [26:0]  reserved3;
    logic         resume;
    kind_t        kind;
    place_t       place;
    logic [5:0]   reserved2;
    logic [9:0]   conn;
    logic [15:0]  wr_index;
    logic [9:0]   reserved1;
    logic [21:0]  offset;
    logic [9:0]   reserved0;
    logic [21:0]  msg_len;
    logic [63:0]  addr;
  } req_word_t;

  typedef struct packed {
    logic [92:0]  reserved2;
    logic         retransmit;
    notice_t      notice;
    logic [5:0]   reserved1;
    logic [9:0]   conn;
    logic [15:0]  wr_index;
    logic [7:0]   opcode;
    logic [23:0]  psn;
    logic [9:0]   reserved0;
    logic [21:0]  offset;
    logic [63:0]  addr;
  } hdr_word_t;

  typedef struct packed {
    logic [13:0]  reserved2;
    ack_code_t    code;
    logic [5:0]   reserved1;
    logic [9:0]   conn;
    logic [2:0]   reserved0;
    logic [4:0]   rnr_code;
    logic [23:0]  psn;
  } ack_word_t;

  typedef struct packed {
    logic [26:0]  reserved1;
    kind_t        kind;
    cpl_status_t  status;
    logic [5:0]   reserved0;
    logic [9:0]   conn;
    logic [15:0]  wr_index;
  } cpl_word_t;

  // ====================================================================
  // Stored words
  // ====================================================================
  // Send state, one word a connection
  typedef struct packed {
    logic         rewind_pending;
    logic         error;
    logic         parked;
    logic         replaying;
    logic         open;
    logic [2:0]   ring_count;
    logic [1:0]   ring_head;
    logic [2:0]   rnr_left;
    logic [2:0]   retry_left;
    logic [23:0]  oldest_psn;
    logic [23:0]  next_psn;
  } state_word_t;

  // Timer half word, two connections a macro word
  typedef struct packed {
    logic [2:0]   rnr_limit;
    logic [2:0]   retry_limit;
    logic [2:0]   mtu;
    logic [4:0]   timeout;
    logic [4:0]   scale;
    logic [10:0]  deadline;
    timer_kind_t  kind;
  } timer_word_t;

  // Outstanding-message record, two a ring word
  typedef struct packed {
    logic [63:0]  addr;
    logic [15:0]  wr_index;
    kind_t        kind;
    logic [21:0]  msg_len;
    logic [23:0]  first_psn;
  } record_t;

  // ====================================================================
  // Internal events and items
  // ====================================================================
  typedef struct packed {
    logic         resume;
    logic [9:0]   conn;
    place_t       place;
    kind_t        kind;
    logic [15:0]  wr_index;
    logic [21:0]  msg_len;
    logic [21:0]  offset;
    logic [63:0]  addr;
  } req_event_t;

  typedef struct packed {
    logic [9:0]   conn;
    ack_code_t    code;
    logic [4:0]   rnr_code;
    logic [23:0]  psn;
  } ack_event_t;

  typedef struct packed {
    cfg_op_t      op;
    logic [9:0]   conn;
    logic [23:0]  start_psn;
    logic [4:0]   timeout;
    logic [2:0]   mtu;
    logic [2:0]   retry_limit;
    logic [2:0]   rnr_limit;
  } cfg_req_t;

  typedef struct packed {
    cfg_status_t  status;
    timer_word_t  timer;
    state_word_t  state;
  } cfg_rsp_t;

  typedef struct packed {
    regen_op_t    op;
    logic [9:0]   conn;
    logic [1:0]   slot;
  } regen_req_t;

  // One item on a bank's output lane. Fields that a kind does not use are zero.
  //   OUT_PACKET   conn, psn, opcode, offset, record.wr_index, record.addr
  //   OUT_HOLD     conn
  //   OUT_RELEASE  conn
  //   OUT_REWIND   conn, psn (restart), next_psn, mtu, slot and record of the
  //                message holding the restart PSN, count of records from it
  //                to the ring tail
  //   OUT_RECORD   conn, slot, record (reply to a REGEN_FETCH)
  //   OUT_FOLLOW   conn, slot, record, sent by the bank behind its rewind
  //   OUT_REFUSE   conn, offset, record.wr_index of a request that found
  //                the park queue full
  typedef struct packed {
    logic         urgent;
    out_kind_t    kind;
    logic [9:0]   conn;
    logic [23:0]  psn;
    logic [23:0]  next_psn;
    logic [7:0]   opcode;
    logic [21:0]  offset;
    logic [2:0]   mtu;
    logic [1:0]   slot;
    logic [2:0]   count;
    record_t      record;
  } lane_item_t;

  typedef struct packed {
    logic [9:0]   conn;
    logic [15:0]  wr_index;
    cpl_status_t  status;
    kind_t        kind;
  } cpl_item_t;

  // ====================================================================
  // Opcodes (InfiniBand reliable connection)
  // ====================================================================
  function automatic logic [7:0] opcode_of(input kind_t kind, input place_t place);
    logic [7:0] base;
    logic [7:0] step;
    base = (kind == KIND_WRITE || kind == KIND_WRITE_IMM) ? 8'h06 : 8'h00;
    case (place)
      PLACE_FIRST:  step = 8'h00;
      PLACE_MIDDLE: step = 8'h01;
      PLACE_LAST:   step = (kind == KIND_SEND_IMM || kind == KIND_WRITE_IMM) ? 8'h03 : 8'h02;
      default:      step = (kind == KIND_SEND_IMM || kind == KIND_WRITE_IMM) ? 8'h05 : 8'h04;
    endcase
    return base + step;
  endfunction

endpackage

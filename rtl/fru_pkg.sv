package fru_pkg;

  // sizes
  localparam int HOLES = 6;
  localparam int CTX_BITS = 8;
  localparam int CONTEXTS = 256;
  localparam int BUCKET_BITS = 6;
  localparam int WAYS = 4;
  localparam int SIG_BITS = 64;
  localparam int PAGES = 128;
  localparam int PAGE_BITS = 7;
  localparam int PAGE_INDEX_BITS = 6;
  localparam int UNIT_BITS = 13;
  localparam int SLOT_BITS = 6;
  localparam int BANKS = 8;
  localparam int CHAINS = 17;

  localparam int JOB_DEPTH = 8;

  // A metadata credit is taken at D0. An op without a record gives it back at D6, so it is held
  // for 3 issue slots. A record keeps it until its first beat leaves. That is 6 cycles to D6,
  // about 14 waiting behind the payload that JOB_DEPTH lets run ahead, 7 from the hand-off to the
  // first beat and 2 for the return, so about 15 slots, plus any wait at the egress. The sustained
  // workload has 13 credits out at its peak, and we keep one spare.
  localparam int META_DEPTH = 14;

  localparam logic [UNIT_BITS-1:0] UNIT_OPEN = '1;
  localparam logic [15:0] MAX_DATAGRAM = 16'd16384;

  // drop reasons
  localparam logic [2:0] REASON_NONE = 3'd0;
  localparam logic [2:0] REASON_EXPIRED = 3'd1;
  localparam logic [2:0] REASON_HOLE_OVERFLOW = 3'd2;
  localparam logic [2:0] REASON_BUFFER_OVERFLOW = 3'd3;
  localparam logic [2:0] REASON_OVERSIZE = 3'd4;

  // ingress check result
  localparam logic [1:0] CHECK_OK = 2'd0;
  localparam logic [1:0] CHECK_MALFORMED = 2'd1;
  localparam logic [1:0] CHECK_OVERSIZE = 2'd2;

  // ring flit kinds
  localparam logic [1:0] FLIT_READ = 2'd0;
  localparam logic [1:0] FLIT_WRITE = 2'd1;
  localparam logic [1:0] FLIT_RESPONSE = 2'd2;
  localparam logic [1:0] FLIT_RETRY = 2'd3;

  // register map
  localparam logic [9:0] REG_POLICY = 10'h000;
  localparam logic [9:0] REG_TIMEOUT = 10'h001;
  localparam logic [9:0] REG_TICK = 10'h002;
  localparam logic [9:0] REG_MAXLEN = 10'h003;
  localparam logic [9:0] REG_SIGMASK_LO = 10'h004;
  localparam logic [9:0] REG_SIGMASK_HI = 10'h005;
  localparam logic [9:0] REG_COUNTER_BASE = 10'h010;

  // counter order, from REG_COUNTER_BASE upward
  localparam int COUNTERS = 14;
  localparam int CNT_ACCEPTED = 0;
  localparam int CNT_MALFORMED = 1;
  localparam int CNT_NO_CONTEXT = 2;
  localparam int CNT_COLLISION = 3;
  localparam int CNT_DUPLICATE = 4;
  localparam int CNT_COMPLETED = 5;
  localparam int CNT_EXPIRED = 6;
  localparam int CNT_HOLE_OVERFLOW = 7;
  localparam int CNT_BUFFER_OVERFLOW = 8;
  localparam int CNT_OVERSIZE = 9;
  localparam int CNT_CLOSED = 10;
  localparam int CNT_CONFLICT = 11;
  localparam int CNT_FRAMING = 12;
  localparam int CNT_EGRESS_BEATS = 13;

  typedef struct packed {
    logic [2:0] port;
    logic ipv6;
    logic [127:0] src;
    logic [127:0] dst;
    logic [31:0] ident;
    logic [7:0] proto;
    logic [12:0] offset;
    logic more;
    logic [15:0] length;
    logic [31:0] arrival;
  } desc_t;

  typedef struct packed {
    logic [15:0] first;
    logic [15:0] last;
  } hole_t;

  typedef hole_t [HOLES-1:0] hole_list_t;

  typedef struct packed {
    logic [4:0] spare;
    logic complete;
    logic [SLOT_BITS-1:0] slot;
    logic [PAGE_BITS-1:0] anchor;
    logic [15:0] received;
    logic total_valid;
    logic [15:0] total;
    logic [31:0] first_arrival;
    logic ipv6;
    logic [2:0] port;
    logic [7:0] proto;
    logic [31:0] ident;
  } record_t;

  typedef struct packed {
    // payload part: take ceil(length/32) beats, write them or discard them
    logic has_payload;
    logic write;
    logic keep_all;
    logic [CTX_BITS-1:0] ctx;
    logic [PAGE_BITS-1:0] anchor;
    logic [UNIT_BITS-1:0] offset;
    logic [15:0] length;
    hole_list_t holes;
    logic [PAGE_BITS:0] reserved;
    // record part, after the payload
    logic has_record;
    logic [2:0] reason;
    logic [15:0] total;
    logic [SLOT_BITS-1:0] slot;
  } job_t;

  typedef struct packed {
    logic [2:0] reason;
    logic [2:0] port;
    logic ipv6;
    logic [127:0] src;
    logic [127:0] dst;
    logic [31:0] ident;
    logic [7:0] proto;
    logic [15:0] length;
    logic [31:0] arrival;
  } meta_t;

  typedef struct packed {
    logic [7:0] policy_last;
    logic [SLOT_BITS-1:0] timeout;
    logic [23:0] tick;
    logic [14:0] max_len;
    logic [SIG_BITS-1:0] sig_mask;
  } config_t;

  typedef logic [COUNTERS-1:0] events_t;

endpackage

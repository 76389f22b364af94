// Shared types and constants

/* verilator lint_off UNUSEDPARAM */
package fallow_pkg;

  // slot geometry
  localparam int SLOT_CYCLES   = 90000;
  localparam int SYMBOLS       = 14;
  localparam int MAX_PRB       = 106;
  localparam int MAX_POSITIONS = MAX_PRB * 12;
  localparam int R0_DEFAULT    = 7650;
  localparam int WINDOW_DEFAULT = 90;

  // symbol start offsets in core cycles, floor(samples * 375 / 128)
  function automatic int symbol_start(input int k);
    case (k)
      0:  symbol_start = 0;
      1:  symbol_start = 6468;
      2:  symbol_start = 12890;
      3:  symbol_start = 19312;
      4:  symbol_start = 25734;
      5:  symbol_start = 32156;
      6:  symbol_start = 38578;
      7:  symbol_start = 45000;
      8:  symbol_start = 51468;
      9:  symbol_start = 57890;
      10: symbol_start = 64312;
      11: symbol_start = 70734;
      12: symbol_start = 77156;
      default: symbol_start = 83578;
    endcase
  endfunction

  // codeblock store
  localparam int STORE_WORDS   = 8192;
  localparam int STORE_AW      = 13;
  localparam int READY_LOW_FREE = 1800;
  localparam int CB_TABLE      = 64;
  localparam int CB_TABLE_READY = 56;

  // event FIFO beat types
  localparam logic [3:0] BEAT_DESC_HDR  = 4'h1;
  localparam logic [3:0] BEAT_DESC_DATA = 4'h2;
  localparam logic [3:0] BEAT_CB        = 4'h3;
  localparam logic [3:0] BEAT_CB_LOC    = 4'h4;
  localparam logic [3:0] BEAT_ERR       = 4'h5;

  // error causes
  localparam logic [3:0] CAUSE_CRC       = 4'd1;
  localparam logic [3:0] CAUSE_CODE      = 4'd2;
  localparam logic [3:0] CAUSE_OVERFLOW  = 4'd3;
  localparam logic [3:0] CAUSE_MISSING   = 4'd4;
  localparam logic [3:0] CAUSE_CLOCK     = 4'd5;

  // frame trailer status bits
  localparam int STATUS_EMPTY       = 0;
  localparam int STATUS_INPUT_ERROR = 1;
  localparam int STATUS_BAD_DESC    = 2;
  localparam int STATUS_LATE        = 3;
  localparam int STATUS_ABORTED     = 4;
  localparam int STATUS_CUT         = 5;

  // release entry kinds
  localparam logic [1:0] KIND_BUFFERED = 2'd0;
  localparam logic [1:0] KIND_SYNTH    = 2'd1;
  localparam logic [1:0] KIND_DISCARD  = 2'd2;

  // symbol buffer
  localparam int FRAME_SLOTS      = 4;
  localparam int FRAME_SLOT_WORDS = 1536;
  localparam int FRAME_ADDR_W     = 13;
  localparam int HEADER_WORDS     = 7;

  // first word of a frame slot, as a table so that synthesis maps no multiplier
  function automatic logic [FRAME_ADDR_W-1:0] frame_slot_base(input logic [1:0] slot);
    case (slot)
      2'd0:    return FRAME_ADDR_W'(0);
      2'd1:    return FRAME_ADDR_W'(FRAME_SLOT_WORDS);
      2'd2:    return FRAME_ADDR_W'(2 * FRAME_SLOT_WORDS);
      default: return FRAME_ADDR_W'(3 * FRAME_SLOT_WORDS);
    endcase
  endfunction

  // release entry: frame slot, kind, status, frame, slot, symbol
  localparam int RELEASE_W = 30;

  typedef struct packed {
    logic [9:0]   frame;
    logic [3:0]   slot;
    logic         has_data;
    logic [7:0]   status;
    logic [105:0] prb;
    logic [3:0]   s_first;
    logic [3:0]   l_len;
    logic [13:0]  dmrs;
    logic         cdm2;
    logic         mbsfn;
    logic [3:0]   qm;
    logic [2:0]   layers;
    logic         bg2;
    logic [8:0]   zc;
    logic [13:0]  kp;
    logic [14:0]  ncb;
    logic [1:0]   rv;
    logic [6:0]   c;
    logic [2:0]   crs_ports;
    logic [2:0]   vshift;
    logic [6:0]   lte_rbs;
    logic [11:0]  lte_dc;
    logic [11:0]  reserve;
    logic         bank;
  } slot_ctx_t;

  typedef struct packed {
    logic [2:0]  ports;
    logic [2:0]  vshift;
    logic [6:0]  lte_rbs;
    logic [11:0] lte_dc;
  } crs_cfg_t;

  // reserved resource patterns
  localparam int PRB_PATTERNS = 4;
  localparam int RE_PATTERNS  = 8;

  localparam logic [1:0] STEP_EVERY = 2'd0;
  localparam logic [1:0] STEP_EVEN  = 2'd1;
  localparam logic [1:0] STEP_ODD   = 2'd2;

  typedef struct packed {
    logic desc_bound;
    logic desc_dropped;
    logic cb_dropped;
    logic slot_empty;
    logic slot_error;
    logic bad_desc;
    logic crc_error;
    logic overflow;
    logic missing_cb;
  } carrier_events_t;

endpackage
/* verilator lint_on UNUSEDPARAM */

// Pisces-RSB shared types

package rsb_pkg;

  // block sizes
  localparam int STREAMS = 4;
  localparam int BANKS = 16;
  localparam int WORD_BITS = 128;
  localparam int ADDR_BITS = 12;
  localparam int PAGE_WORDS = 64;
  localparam int COUNT_BITS = 13;
  localparam int TABLE_ENTRIES = 32;
  localparam int DESC_DEPTH = 4;
  localparam int WQ_DEPTH = 4;

  // read pipeline: cycles from rd_req at the bank array input to rd_data at its output
  localparam int BANK_RD_LATENCY = 4;

  // write pipeline: cycles from wr_req at the bank array input to wr_done
  localparam int BANK_WR_LATENCY = 3;

  // output FIFO depth in beats, which is also the scheduler's credit count
  localparam int FIFO_DEPTH = 20;

  // per-stream settings in the core domain
  typedef struct packed {
    logic        enable;
    logic [3:0]  log2n;
    logic [4:0]  wwords;
    logic [4:0]  table_last;
    logic [31:0] fcw;
    logic [5:0]  base_page;
    logic [6:0]  pages;
  } stream_cfg_t;

  // symbol descriptor, fixed at the symbol's first kept sample
  typedef struct packed {
    logic [31:0] phase;
    logic [31:0] fcw;
    logic [3:0]  log2n;
    logic [4:0]  wwords;
    logic [4:0]  entry;
    logic [11:0] start;
  } desc_t;

  // head of an ingress write queue
  typedef struct packed {
    logic [11:0]  addr;
    logic [127:0] data;
    logic [1:0]   slot;
    logic         last_prefix;
    logic         last_body;
  } wq_entry_t;

  // side information of one bank read, from the scheduler to the emission path
  typedef struct packed {
    logic        emit;
    logic [1:0]  stream;
    logic [31:0] phase;
    logic [31:0] fcw;
    logic        window;
    logic [6:0]  coef_addr;
    logic        tail;
    logic [5:0]  stage_addr;
    logic        first;
    logic        last;
    logic [4:0]  entry;
    logic        tail_last;
  } read_ctx_t;

endpackage

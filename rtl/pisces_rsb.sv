// Pisces-RSB top level

module pisces_rsb
  import rsb_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic [3:0]   ing_valid,
  input  logic [3:0]   ing_sync,
  input  logic [127:0] ing_data,

  output logic         fft_valid,
  input  logic         fft_ready,
  output logic [127:0] fft_data,
  output logic [1:0]   fft_stream,
  output logic [4:0]   fft_symbol,
  output logic         fft_first,
  output logic         fft_last,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,

  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  // resets
  logic rst_core;
  logic rst_apb;
  logic core_rst_apb;

  rsb_reset_sync u_rst_core (
    .clk     (clk),
    .rst_n   (rst_n),
    .rst     (rst_core)
  );

  rsb_reset_sync u_rst_apb (
    .clk     (pclk),
    .rst_n   (presetn),
    .rst     (rst_apb)
  );

  rsb_reset_sync u_rst_core_apb (
    .clk     (pclk),
    .rst_n   (rst_n),
    .rst     (core_rst_apb)
  );

  // settings
  stream_cfg_t [STREAMS-1:0]                       cfg;
  logic [STREAMS-1:0][TABLE_ENTRIES-1:0][10:0]     prefix_table;

  // ingress to scheduler
  logic [STREAMS-1:0]                  wq_valid;
  wq_entry_t [STREAMS-1:0]             wq_head;
  logic [STREAMS-1:0]                  wq_pop;
  logic [STREAMS-1:0]                  desc_push;
  logic [STREAMS-1:0][1:0]             desc_slot;
  desc_t [STREAMS-1:0]                 desc;
  logic [STREAMS-1:0]                  desc_full;
  logic [STREAMS-1:0]                  desc_near_full;
  logic [STREAMS-1:0]                  discard;
  logic [STREAMS-1:0][1:0]             discard_slot;
  logic [STREAMS-1:0][COUNT_BITS-1:0]  discard_count;
  logic [STREAMS-1:0][COUNT_BITS-1:0]  freed_count;
  logic [STREAMS-1:0][15:0]            slack;
  logic [STREAMS-1:0]                  overrun;
  logic [STREAMS-1:0]                  ingress_busy;

  // scheduler to banks and emission
  logic                  rd_req;
  logic [ADDR_BITS-1:0]  rd_addr;
  read_ctx_t             rd_ctx;
  logic                  rd_valid;
  logic [WORD_BITS-1:0]  rd_data;
  logic                  wr_req;
  logic [ADDR_BITS-1:0]  wr_addr;
  logic [WORD_BITS-1:0]  wr_data;
  logic [5:0]            wr_tag;
  logic                  wr_done;
  logic [5:0]            wr_done_tag;
  logic                  credit_return;
  logic                  retire_valid;
  logic [1:0]            retire_stream;
  logic                  tail_done_valid;
  logic [1:0]            tail_done_stream;
  logic [STREAMS-1:0]    sched_busy;
  logic [STREAMS-1:0][2:0] queued;

  // coefficient reads
  logic        coef_ren;
  logic [6:0]  coef_raddr;
  logic [63:0] coef_rdata;

  // ingress, one per stream
  for (genvar s = 0; s < STREAMS; s++) begin : g_ingress
    rsb_ingress u_ingress (
      .clk           (clk),
      .rst           (rst_core),
      .scan_en       (scan_en),
      .in_valid      (ing_valid[s]),
      .in_sync       (ing_sync[s]),
      .in_data       (ing_data[32*s +: 32]),
      .cfg           (cfg[s]),
      .prefix_table  (prefix_table[s]),
      .wq_valid      (wq_valid[s]),
      .wq_head       (wq_head[s]),
      .wq_pop        (wq_pop[s]),
      .desc_push     (desc_push[s]),
      .desc_slot     (desc_slot[s]),
      .desc          (desc[s]),
      .desc_full     (desc_full[s]),
      .desc_near_full(desc_near_full[s]),
      .discard       (discard[s]),
      .discard_slot  (discard_slot[s]),
      .discard_count (discard_count[s]),
      .freed_count   (freed_count[s]),
      .slack         (slack[s]),
      .overrun       (overrun[s]),
      .busy          (ingress_busy[s])
    );
  end

  rsb_scheduler #(
    .LANES (LANES)
  ) u_scheduler (
    .clk              (clk),
    .rst              (rst_core),
    .scan_en          (scan_en),
    .cfg              (cfg),
    .wq_valid         (wq_valid),
    .wq_head          (wq_head),
    .wq_pop           (wq_pop),
    .desc_push        (desc_push),
    .desc_slot        (desc_slot),
    .desc             (desc),
    .desc_full        (desc_full),
    .desc_near_full   (desc_near_full),
    .discard          (discard),
    .discard_slot     (discard_slot),
    .discard_count    (discard_count),
    .freed_count      (freed_count),
    .slack            (slack),
    .rd_req           (rd_req),
    .rd_addr          (rd_addr),
    .rd_ctx           (rd_ctx),
    .wr_req           (wr_req),
    .wr_addr          (wr_addr),
    .wr_data          (wr_data),
    .wr_tag           (wr_tag),
    .wr_done          (wr_done),
    .wr_done_tag      (wr_done_tag),
    .credit_return    (credit_return),
    .retire_valid     (retire_valid),
    .retire_stream    (retire_stream),
    .tail_done_valid  (tail_done_valid),
    .tail_done_stream (tail_done_stream),
    .busy             (sched_busy),
    .queued           (queued)
  );

  rsb_bank_array u_banks (
    .clk         (clk),
    .rst         (rst_core),
    .scan_en     (scan_en),
    .rd_req      (rd_req),
    .rd_addr     (rd_addr),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .wr_req      (wr_req),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .wr_tag      (wr_tag),
    .wr_done     (wr_done),
    .wr_done_tag (wr_done_tag)
  );

  rsb_emit #(
    .LANES (LANES)
  ) u_emit (
    .clk              (clk),
    .rst              (rst_core),
    .scan_en          (scan_en),
    .rd_req           (rd_req),
    .rd_ctx           (rd_ctx),
    .rd_valid         (rd_valid),
    .rd_data          (rd_data),
    .coef_ren         (coef_ren),
    .coef_raddr       (coef_raddr),
    .coef_rdata       (coef_rdata),
    .credit_return    (credit_return),
    .retire_valid     (retire_valid),
    .retire_stream    (retire_stream),
    .tail_done_valid  (tail_done_valid),
    .tail_done_stream (tail_done_stream),
    .fft_valid        (fft_valid),
    .fft_ready        (fft_ready),
    .fft_data         (fft_data),
    .fft_stream       (fft_stream),
    .fft_symbol       (fft_symbol),
    .fft_first        (fft_first),
    .fft_last         (fft_last)
  );

  rsb_config #(
    .LANES (LANES)
  ) u_config (
    .pclk         (pclk),
    .prst         (rst_apb),
    .core_rst_p   (core_rst_apb),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .apb_irq      (apb_irq),
    .clk          (clk),
    .rst          (rst_core),
    .scan_en      (scan_en),
    .cfg          (cfg),
    .prefix_table (prefix_table),
    .busy         (sched_busy | ingress_busy),
    .overrun      (overrun),
    .queued       (queued),
    .coef_ren     (coef_ren),
    .coef_raddr   (coef_raddr),
    .coef_rdata   (coef_rdata)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule

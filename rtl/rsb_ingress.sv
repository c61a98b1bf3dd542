// Stream ingress

module rsb_ingress
  import rsb_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,

  input  logic                            in_valid,
  input  logic                            in_sync,
  input  logic [31:0]                     in_data,

  input  stream_cfg_t                     cfg,
  input  logic [TABLE_ENTRIES-1:0][10:0]  prefix_table,

  output logic                            wq_valid,
  output wq_entry_t                       wq_head,
  input  logic                            wq_pop,

  output logic                            desc_push,
  output logic [1:0]                      desc_slot,
  output desc_t                           desc,
  input  logic                            desc_full,
  input  logic                            desc_near_full,

  output logic                            discard,
  output logic [1:0]                      discard_slot,
  output logic [COUNT_BITS-1:0]           discard_count,
  input  logic [COUNT_BITS-1:0]           freed_count,

  output logic [15:0]                     slack,
  output logic                            overrun,
  output logic                            busy
);

  // register port inputs
  logic        sample_valid;
  logic        sample_sync;
  logic [31:0] sample_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
      sample_sync <= 1'b0;
    end else begin
      sample_valid <= in_valid;
      sample_sync <= in_sync;
    end
  end

  always_ff @(posedge clk) begin
    sample_data <= in_data;
  end

  // derive symbol sizes
  logic [6:0]  window_samples;
  logic [4:0]  entry;
  logic [4:0]  following_entry;
  logic [12:0] last_kept;
  logic [4:0]  last_prefix_word;
  logic        has_window;
  logic [10:0] first_drop;
  logic [10:0] following_length;
  logic [10:0] next_length;
  logic [10:0] next_drop;

  assign window_samples = {cfg.wwords, 2'b00};

  always_comb begin
    if (entry == cfg.table_last) begin
      following_entry = '0;
    end else begin
      following_entry = entry + 5'd1;
    end
  end

  // look up the next prefix
  always_comb begin
    following_length = '0;
    for (int index = 0; index < TABLE_ENTRIES; index++) begin
      following_length |= prefix_table[index] & {11{following_entry == 5'(index)}};
    end
  end

  // These lag the settings and the entry by up to two cycles. That is safe
  // because the settings only change while the stream is idle, and a symbol
  // lasts at least 128 samples.
  always_ff @(posedge clk) begin
    last_kept <= 13'(window_samples) + (13'd1 << cfg.log2n) - 13'd1;
    last_prefix_word <= cfg.wwords - 5'd1;
    has_window <= cfg.wwords != '0;
    first_drop <= prefix_table[0] - 11'(window_samples);
    next_length <= following_length;
    next_drop <= next_length - 11'(window_samples);
  end

  // derive region bounds
  logic [11:0]           region_base;
  logic [11:0]           region_last;
  logic [COUNT_BITS-1:0] region_words;

  assign region_base = {cfg.base_page, 6'd0};
  assign region_words = {cfg.pages, 6'd0};

  always_ff @(posedge clk) begin
    region_last <= region_base + 12'(region_words) - 12'd1;
  end

  // place the current sample
  logic        synced;
  logic        in_drop;
  logic [10:0] drop_left;
  logic [12:0] kept_index;
  logic        symbol_first;
  logic        skipping;
  logic        take;
  logic        sync_start;
  logic        in_symbol;
  logic        symbol_start;
  logic        drop_sample;
  logic [10:0] drop_count;
  logic [12:0] kept;
  logic [4:0]  sample_entry;
  logic        skip;
  logic        kept_sample;
  logic        drop_end;
  logic        body_end;

  always_comb begin
    take = sample_valid && cfg.enable;
    sync_start = take && sample_sync;
    in_symbol = take && (synced || sample_sync);
    symbol_start = sync_start || (take && synced && symbol_first);
    if (sample_sync) begin
      drop_sample = first_drop != '0;
      drop_count = first_drop;
      kept = '0;
      sample_entry = '0;
      skip = 1'b0;
    end else begin
      drop_sample = in_drop;
      drop_count = drop_left;
      kept = kept_index;
      sample_entry = entry;
      skip = skipping;
    end
    kept_sample = in_symbol && !drop_sample;
    drop_end = drop_count == 11'd1;
    body_end = kept == last_kept;
  end

  // decide push, word and overrun
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] wq_count;
  logic       pop_ok;
  logic       region_full;
  logic       symbol_open;
  logic       push_try;
  logic       push_ok;
  logic       word_try;
  logic       word_ok;
  logic       last_prefix_now;
  logic       overrun_now;
  logic       discard_now;

  // desc_full and desc_near_full are registered from the queue's next count,
  // which does not yet hold a push sent in the previous cycle. In the cycle
  // after a push (a sync on the sample after a kept sample 0), the queue is
  // full when it held one slot free before that push.
  always_comb begin
    push_try = kept_sample && !skip && kept == '0;
    push_ok = push_try && !desc_full && !(desc_push && desc_near_full);
    word_try = kept_sample && !skip && kept[1:0] == 2'b11;
    word_ok = word_try && !region_full && wq_count != 3'(WQ_DEPTH);
    last_prefix_now = has_window && kept[12:2] == 11'(last_prefix_word);
    overrun_now = (push_try && !push_ok) || (word_try && !word_ok);
    discard_now = (word_try && !word_ok) || (sync_start && symbol_open) || (!cfg.enable && symbol_open);
  end

  // advance symbol timing
  always_ff @(posedge clk) begin
    if (rst) begin
      synced <= 1'b0;
      in_drop <= 1'b0;
      drop_left <= '0;
      kept_index <= '0;
      entry <= '0;
      symbol_first <= 1'b0;
      skipping <= 1'b0;
    end else if (!cfg.enable) begin
      synced <= 1'b0;
      in_drop <= 1'b0;
      skipping <= 1'b0;
    end else if (in_symbol) begin
      synced <= 1'b1;
      symbol_first <= 1'b0;
      entry <= sample_entry;
      if (drop_sample) begin
        drop_left <= drop_count - 11'd1;
        in_drop <= !drop_end;
        kept_index <= '0;
      end else if (body_end) begin
        entry <= following_entry;
        drop_left <= next_drop;
        in_drop <= next_drop != '0;
        kept_index <= '0;
        symbol_first <= 1'b1;
      end else begin
        in_drop <= 1'b0;
        kept_index <= kept + 13'd1;
      end
      if (kept_sample && body_end) begin
        skipping <= 1'b0;
      end else if (overrun_now) begin
        skipping <= 1'b1;
      end else if (sync_start) begin
        skipping <= 1'b0;
      end
    end
  end

  // load the control word
  logic        fcw_fresh;
  logic        fcw_load;
  logic [31:0] fcw_held;
  logic [31:0] advance;
  logic        fcw_clk;

  assign fcw_load = take && (fcw_fresh || symbol_start);
  assign advance = fcw_load ? cfg.fcw : fcw_held;

  rsb_clock_gate u_fcw_gate (
    .clk     (clk),
    .enable  (fcw_load),
    .test_en (scan_en),
    .gclk    (fcw_clk)
  );

  always_ff @(posedge fcw_clk) begin
    fcw_held <= cfg.fcw;
  end

  // accumulate the phase
  logic [31:0] phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
      fcw_fresh <= 1'b1;
    end else if (!cfg.enable) begin
      phase <= '0;
      fcw_fresh <= 1'b1;
    end else if (take) begin
      phase <= phase + advance;
      fcw_fresh <= 1'b0;
    end
  end

  // count descriptor slots
  logic [1:0] push_count;
  logic [1:0] symbol_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      push_count <= '0;
      symbol_slot <= '0;
      symbol_open <= 1'b0;
    end else begin
      if (push_ok) begin
        push_count <= push_count + 2'd1;
        symbol_slot <= push_count;
      end
      if (push_ok) begin
        symbol_open <= 1'b1;
      end else if (discard_now || (word_ok && body_end)) begin
        symbol_open <= 1'b0;
      end
    end
  end

  // allocate word addresses
  logic [11:0]           write_addr;
  logic [11:0]           head_addr;
  logic [COUNT_BITS-1:0] alloc_count;
  logic [COUNT_BITS-1:0] used_words;
  logic [COUNT_BITS-1:0] free_words;
  logic                  region_idle;

  assign pop_ok = wq_pop && wq_valid;
  assign region_idle = !cfg.enable && used_words == '0 && wq_count == '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_addr <= '0;
      alloc_count <= '0;
    end else if (word_ok) begin
      write_addr <= (write_addr == region_last) ? region_base : write_addr + 12'd1;
      alloc_count <= alloc_count + 13'd1;
    end else if (region_idle) begin
      write_addr <= region_base;
    end
  end

  // Queued words have consecutive addresses, so the head address is counted
  // rather than stored with each entry.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_addr <= '0;
    end else if (pop_ok) begin
      head_addr <= (head_addr == region_last) ? region_base : head_addr + 12'd1;
    end else if (region_idle) begin
      head_addr <= region_base;
    end
  end

  // Words are at least four cycles apart, so region_full may lag an
  // allocation by two cycles and still be current at the next word.
  always_ff @(posedge clk) begin
    if (rst) begin
      used_words <= '0;
      free_words <= '0;
      region_full <= 1'b1;
    end else begin
      used_words <= alloc_count - freed_count;
      free_words <= region_words - used_words;
      region_full <= used_words >= region_words;
    end
  end

  // drive the descriptor
  logic        desc_clk;
  logic [31:0] first_phase;

  rsb_clock_gate u_desc_gate (
    .clk     (clk),
    .enable  (push_ok),
    .test_en (scan_en),
    .gclk    (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    first_phase <= phase;
  end

  // Only the phase moves on after a push. The slot, control word, entry and
  // start address still hold their pushed values in the desc_push cycle.
  assign desc_slot = symbol_slot;
  assign desc.phase = first_phase;
  assign desc.fcw = fcw_held;
  assign desc.log2n = cfg.log2n;
  assign desc.wwords = cfg.wwords;
  assign desc.entry = entry;
  assign desc.start = write_addr;

  // register events
  always_ff @(posedge clk) begin
    if (rst) begin
      desc_push <= 1'b0;
      discard <= 1'b0;
      overrun <= 1'b0;
      busy <= 1'b0;
      slack <= '0;
    end else begin
      desc_push <= push_ok;
      discard <= discard_now;
      overrun <= overrun_now;
      busy <= wq_count != '0 || synced || symbol_open || desc_push || discard;
      slack <= (in_drop ? 16'(drop_left) : 16'd0) + 16'({free_words, 2'b00});
    end
  end

  always_ff @(posedge clk) begin
    discard_slot <= symbol_slot;
    discard_count <= alloc_count;
  end

  // pack kept samples
  logic [2:0][31:0] packed_samples;

  for (genvar lane = 0; lane < 3; lane++) begin : g_pack
    logic        lane_clk;
    logic [31:0] stored_sample;

    rsb_clock_gate u_lane_gate (
      .clk     (clk),
      .enable  (kept_sample && kept[1:0] == 2'(lane)),
      .test_en (scan_en),
      .gclk    (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      stored_sample <= sample_data;
    end

    assign packed_samples[lane] = stored_sample;
  end

  // move queue pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      wq_count <= '0;
      wq_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 2'(word_ok);
      read_pointer <= read_pointer + 2'(pop_ok);
      wq_count <= wq_count + 3'(word_ok) - 3'(pop_ok);
      wq_valid <= wq_count + 3'(word_ok) - 3'(pop_ok) != '0;
    end
  end

  // store queue entries
  logic [WORD_BITS-1:0] entry_data [WQ_DEPTH];
  logic [1:0]           entry_slot [WQ_DEPTH];
  logic [WQ_DEPTH-1:0]  entry_last_prefix;
  logic [WQ_DEPTH-1:0]  entry_last_body;

  for (genvar index = 0; index < WQ_DEPTH; index++) begin : g_entry
    logic                 entry_write;
    logic                 entry_clk;
    logic [WORD_BITS-1:0] stored_data;
    logic [1:0]           stored_slot;

    assign entry_write = word_ok && write_pointer == 2'(index);

    rsb_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (entry_write),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_data <= {sample_data, packed_samples[2], packed_samples[1], packed_samples[0]};
      stored_slot <= symbol_slot;
    end

    assign entry_data[index] = stored_data;
    assign entry_slot[index] = stored_slot;

    // A discarded symbol's queued words are still written, but their flags
    // are cleared so that a later push to the same slot sees no stale event.
    always_ff @(posedge clk) begin
      if (rst) begin
        entry_last_prefix[index] <= 1'b0;
        entry_last_body[index] <= 1'b0;
      end else if (entry_write) begin
        entry_last_prefix[index] <= last_prefix_now;
        entry_last_body[index] <= body_end;
      end else if (discard_now && entry_slot[index] == symbol_slot) begin
        entry_last_prefix[index] <= 1'b0;
        entry_last_body[index] <= 1'b0;
      end
    end
  end

  // select the queue head
  always_comb begin
    wq_head.addr = head_addr;
    wq_head.data = '0;
    for (int index = 0; index < WQ_DEPTH; index++) begin
      wq_head.data |= entry_data[index] & {WORD_BITS{read_pointer == 2'(index)}};
    end
    wq_head.slot = entry_slot[read_pointer];
    wq_head.last_prefix = entry_last_prefix[read_pointer];
    wq_head.last_body = entry_last_body[read_pointer];
  end

endmodule

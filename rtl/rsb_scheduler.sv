// Symbol scheduler

module rsb_scheduler
  import rsb_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,

  input  stream_cfg_t [STREAMS-1:0]          cfg,

  input  logic [STREAMS-1:0]                 wq_valid,
  input  wq_entry_t [STREAMS-1:0]            wq_head,
  output logic [STREAMS-1:0]                 wq_pop,

  input  logic [STREAMS-1:0]                 desc_push,
  input  logic [STREAMS-1:0][1:0]            desc_slot,
  input  desc_t [STREAMS-1:0]                desc,
  output logic [STREAMS-1:0]                 desc_full,
  output logic [STREAMS-1:0]                 desc_near_full,
  input  logic [STREAMS-1:0]                 discard,
  input  logic [STREAMS-1:0][1:0]            discard_slot,
  input  logic [STREAMS-1:0][COUNT_BITS-1:0] discard_count,
  output logic [STREAMS-1:0][COUNT_BITS-1:0] freed_count,
  input  logic [STREAMS-1:0][15:0]           slack,

  output logic                               rd_req,
  output logic [ADDR_BITS-1:0]               rd_addr,
  output read_ctx_t                          rd_ctx,
  output logic                               wr_req,
  output logic [ADDR_BITS-1:0]               wr_addr,
  output logic [WORD_BITS-1:0]               wr_data,
  output logic [5:0]                         wr_tag,
  input  logic                               wr_done,
  input  logic [5:0]                         wr_done_tag,

  input  logic                               credit_return,
  input  logic                               retire_valid,
  input  logic [1:0]                         retire_stream,
  input  logic                               tail_done_valid,
  input  logic [1:0]                         tail_done_stream,

  output logic [STREAMS-1:0]                 busy,
  output logic [STREAMS-1:0][2:0]            queued
);

  localparam int PAGE_BITS = $clog2(PAGE_WORDS);
  localparam int PAGE_INDEX_BITS = ADDR_BITS - PAGE_BITS;
  localparam int SLOT_BITS = $clog2(DESC_DEPTH);
  localparam int HELD_BITS = $clog2(DESC_DEPTH + 1);
  localparam int CREDIT_BITS = $clog2(FIFO_DEPTH + 1);
  localparam int STAGE_READ_BITS = 5;
  localparam int WORD_COUNT_BITS = 10;

  // The emission reads of one stream in flight never exceed the credits.
  localparam int EMIT_READ_BITS = CREDIT_BITS;

  function automatic logic [ADDR_BITS-1:0] next_address(
    input logic [ADDR_BITS-1:0]       address,
    input logic [PAGE_INDEX_BITS-1:0] first_page,
    input logic [PAGE_INDEX_BITS-1:0] final_page
  );
    if (&address[PAGE_BITS-1:0] && address[ADDR_BITS-1:PAGE_BITS] == final_page) begin
      return {first_page, {PAGE_BITS{1'b0}}};
    end
    return address + 1'b1;
  endfunction

  function automatic logic [STREAMS-1:0] least_slack(
    input logic [STREAMS-1:0]              request,
    input logic [STREAMS-1:0][STREAMS-1:0] ahead
  );
    logic [STREAMS-1:0] choice;
    for (int s = 0; s < STREAMS; s++) begin
      choice[s] = request[s];
      for (int t = 0; t < STREAMS; t++) begin
        if (t != s && request[t] && !ahead[s][t]) begin
          choice[s] = 1'b0;
        end
      end
    end
    return choice;
  endfunction

  function automatic logic [STREAMS-1:0] round_robin(
    input logic [STREAMS-1:0] request,
    input logic [1:0]         last
  );
    logic [STREAMS-1:0] choice;
    logic [1:0]         rank [STREAMS];
    for (int s = 0; s < STREAMS; s++) begin
      rank[s] = 2'(s) - last - 1'b1;
    end
    for (int s = 0; s < STREAMS; s++) begin
      choice[s] = request[s];
      for (int t = 0; t < STREAMS; t++) begin
        if (t != s && request[t] && rank[t] < rank[s]) begin
          choice[s] = 1'b0;
        end
      end
    end
    return choice;
  endfunction

  function automatic logic [1:0] stream_index(input logic [STREAMS-1:0] one_hot);
    logic [1:0] index;
    index = '0;
    for (int s = 0; s < STREAMS; s++) begin
      if (one_hot[s]) begin
        index = index | 2'(s);
      end
    end
    return index;
  endfunction

  function automatic logic [WORD_COUNT_BITS-1:0] last_word_index(input logic [3:0] log2n);
    logic [WORD_COUNT_BITS-1:0] index;
    for (int i = 0; i < WORD_COUNT_BITS; i++) begin
      index[i] = (i + 2) < int'(log2n);
    end
    return index;
  endfunction

  // descriptor queue state
  logic [STREAMS-1:0][SLOT_BITS-1:0]       head_slot;
  logic [STREAMS-1:0][HELD_BITS-1:0]       held_count;
  logic [STREAMS-1:0][DESC_DEPTH-1:0]      prefix_written;
  logic [STREAMS-1:0][DESC_DEPTH-1:0]      complete;
  logic [STREAMS-1:0][DESC_DEPTH-1:0]      discarded;
  logic [STREAMS-1:0]                      start_pick;
  logic                                    emit_start;
  logic [31:0]                             held_phase [STREAMS][DESC_DEPTH];
  logic [31:0]                             held_fcw [STREAMS][DESC_DEPTH];
  logic [4:0]                              held_entry [STREAMS][DESC_DEPTH];
  logic [ADDR_BITS-1:0]                    held_start [STREAMS][DESC_DEPTH];
  logic [COUNT_BITS-1:0]                   held_discard_count [STREAMS][DESC_DEPTH];
  logic [3:0]                              format_log2n [STREAMS];
  logic [4:0]                              format_wwords [STREAMS];

  // staging slot state
  logic [STREAMS-1:0]                      stage_slot_busy;
  logic [STREAMS-1:0]                      stage_slot_issued;
  logic [STREAMS-1:0]                      stage_slot_full;
  logic [STREAMS-1:0]                      stage_slot_dead;
  logic [STREAMS-1:0][SLOT_BITS-1:0]       stage_slot_owner;
  logic [ADDR_BITS-1:0]                    body_addr [STREAMS];
  logic [31:0]                             body_phase [STREAMS];

  // stream counters
  logic [STREAMS-1:0][EMIT_READ_BITS-1:0]  emit_reads;
  logic [STREAMS-1:0][STAGE_READ_BITS-1:0] stage_reads;
  logic [STREAMS-1:0][PAGE_INDEX_BITS-1:0] final_page;
  logic [STREAMS-1:0][STREAMS-1:0]         ahead;

  // emission sequencer state
  logic                                    emit_active;
  logic [1:0]                              emit_stream;
  logic [ADDR_BITS-1:0]                    emit_addr;
  logic [31:0]                             emit_phase;
  logic [31:0]                             emit_fcw;
  logic [4:0]                              emit_entry;
  logic [4:0]                              emit_wwords;
  logic [WORD_COUNT_BITS-1:0]              emit_left;
  logic [3:0]                              emit_tail_index;
  logic [3:0]                              emit_next_bank;
  logic [PAGE_INDEX_BITS-1:0]              emit_first_page;
  logic [PAGE_INDEX_BITS-1:0]              emit_final_page;

  // staging sequencer state
  logic                                    stage_active;
  logic [1:0]                              stage_stream;
  logic [ADDR_BITS-1:0]                    stage_addr;
  logic [31:0]                             stage_phase;
  logic [31:0]                             stage_fcw;
  logic [4:0]                              stage_entry;
  logic [3:0]                              stage_index;
  logic [3:0]                              stage_last_index;
  logic [PAGE_INDEX_BITS-1:0]              stage_first_page;
  logic [PAGE_INDEX_BITS-1:0]              stage_final_page;

  // issue state
  logic [CREDIT_BITS-1:0]                  credits;
  logic                                    credit_available;
  logic                                    lane_free;
  logic [1:0]                              write_last;
  logic [BANK_WR_LATENCY:1][1:0]           track_stream;
  logic [BANK_WR_LATENCY:1][1:0]           track_slot;
  logic [BANK_WR_LATENCY:1]                track_kill;

  // decode descriptor events
  logic [STREAMS-1:0][DESC_DEPTH-1:0] push_hit;
  logic [STREAMS-1:0][DESC_DEPTH-1:0] discard_hit;
  logic [STREAMS-1:0][DESC_DEPTH-1:0] prefix_hit;
  logic [STREAMS-1:0][DESC_DEPTH-1:0] body_hit;
  logic [STREAMS-1:0][DESC_DEPTH-1:0] head_hit;
  logic                               done_prefix;
  logic                               done_body;

  assign done_prefix = wr_done && wr_done_tag[1] && !track_kill[BANK_WR_LATENCY];
  assign done_body = wr_done && wr_done_tag[0] && !track_kill[BANK_WR_LATENCY];

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      for (int q = 0; q < DESC_DEPTH; q++) begin
        push_hit[s][q] = desc_push[s] && desc_slot[s] == SLOT_BITS'(q);
        discard_hit[s][q] = discard[s] && discard_slot[s] == SLOT_BITS'(q);
        prefix_hit[s][q] = done_prefix && wr_done_tag[5:4] == 2'(s) && wr_done_tag[3:2] == SLOT_BITS'(q);
        body_hit[s][q] = done_body && wr_done_tag[5:4] == 2'(s) && wr_done_tag[3:2] == SLOT_BITS'(q);
        head_hit[s][q] = head_slot[s] == SLOT_BITS'(q);
      end
    end
  end

  // store descriptors
  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    for (genvar q = 0; q < DESC_DEPTH; q++) begin : g_slot
      logic                  desc_clk;
      logic                  count_clk;
      logic [31:0]           stored_phase;
      logic [31:0]           stored_fcw;
      logic [4:0]            stored_entry;
      logic [ADDR_BITS-1:0]  stored_start;
      logic [COUNT_BITS-1:0] stored_count;

      rsb_clock_gate u_desc_gate (
        .clk     (clk),
        .enable  (push_hit[s][q]),
        .test_en (scan_en),
        .gclk    (desc_clk)
      );

      rsb_clock_gate u_count_gate (
        .clk     (clk),
        .enable  (discard_hit[s][q]),
        .test_en (scan_en),
        .gclk    (count_clk)
      );

      always_ff @(posedge desc_clk) begin
        stored_phase <= desc[s].phase;
        stored_fcw <= desc[s].fcw;
        stored_entry <= desc[s].entry;
        stored_start <= desc[s].start;
      end

      always_ff @(posedge count_clk) begin
        stored_count <= discard_count[s];
      end

      assign held_phase[s][q] = stored_phase;
      assign held_fcw[s][q] = stored_fcw;
      assign held_entry[s][q] = stored_entry;
      assign held_start[s][q] = stored_start;
      assign held_discard_count[s][q] = stored_count;
    end

    // FORMAT cannot change while a stream holds a symbol, so N and W are kept once per stream.
    logic       format_clk;
    logic [3:0] stored_log2n;
    logic [4:0] stored_wwords;

    rsb_clock_gate u_format_gate (
      .clk     (clk),
      .enable  (desc_push[s]),
      .test_en (scan_en),
      .gclk    (format_clk)
    );

    always_ff @(posedge format_clk) begin
      stored_log2n <= desc[s].log2n;
      stored_wwords <= desc[s].wwords;
    end

    assign format_log2n[s] = stored_log2n;
    assign format_wwords[s] = stored_wwords;
  end

  // select queue heads
  logic [STREAMS-1:0]                 head_held;
  logic [STREAMS-1:0]                 head_prefix_written;
  logic [STREAMS-1:0]                 head_discarded;
  logic [STREAMS-1:0][COUNT_BITS-1:0] head_discard_count;
  logic [STREAMS-1:0]                 no_prefix;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      head_held[s] = held_count[s] != '0;
      head_prefix_written[s] = |(head_hit[s] & prefix_written[s]);
      head_discarded[s] = |(head_hit[s] & discarded[s]);
      head_discard_count[s] = held_discard_count[s][head_slot[s]];
      no_prefix[s] = format_wwords[s] == '0;
    end
  end

  // find region end pages
  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      final_page[s] <= cfg[s].base_page + cfg[s].pages[PAGE_INDEX_BITS-1:0] - 1'b1;
    end
  end

  // collect unused settings
  logic unused_inputs;

  always_comb begin
    unused_inputs = 1'b0;
    for (int s = 0; s < STREAMS; s++) begin
      unused_inputs = unused_inputs ^ cfg[s].enable ^ (^cfg[s].log2n) ^ (^cfg[s].wwords) ^ (^cfg[s].table_last) ^ (^cfg[s].fcw) ^ cfg[s].pages[PAGE_INDEX_BITS];
    end
  end

  // Compare the slacks one cycle before the choice to keep the 16-bit compares off the issue path.
  always_ff @(posedge clk) begin
    for (int a = 0; a < STREAMS; a++) begin
      for (int b = 0; b < STREAMS; b++) begin
        if (a < b) begin
          ahead[a][b] <= (slack[a] <= slack[b]);
        end else if (a > b) begin
          ahead[a][b] <= !(slack[b] <= slack[a]);
        end else begin
          ahead[a][b] <= 1'b1;
        end
      end
    end
  end

  // decide read issue
  logic [1:0]         start_stream;
  logic               emit_go;
  logic               emit_last;
  logic               emit_tail;
  logic               stage_go;
  logic               stage_done;
  logic               stage_abort;
  logic               read_issue;
  logic [STREAMS-1:0] emit_issue;
  logic [STREAMS-1:0] stage_issue;
  logic [STREAMS-1:0] release_emit;
  logic [STREAMS-1:0] release_discard;

  assign start_stream = stream_index(start_pick);
  assign emit_go = emit_active && credit_available && lane_free;
  assign emit_last = emit_left == WORD_COUNT_BITS'(1);
  assign emit_tail = emit_left <= WORD_COUNT_BITS'(emit_wwords);
  assign stage_go = stage_active && lane_free && !emit_go && !emit_start && !stage_slot_dead[stage_stream];
  assign stage_done = stage_go && stage_index == stage_last_index;
  assign stage_abort = stage_active && stage_slot_dead[stage_stream];
  assign read_issue = emit_start || emit_go || stage_go;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      emit_issue[s] = (emit_start && start_pick[s]) || (emit_go && emit_stream == 2'(s));
      stage_issue[s] = stage_go && stage_stream == 2'(s);
      release_emit[s] = emit_go && emit_last && emit_stream == 2'(s);
      release_discard[s] = head_held[s] && head_discarded[s];
    end
  end

  // choose staging stream
  logic [STREAMS-1:0] stage_request;
  logic [STREAMS-1:0] stage_pick;
  logic [STREAMS-1:0] stage_begin;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      stage_request[s] = !stage_slot_busy[s] && head_held[s] && head_prefix_written[s] && !head_discarded[s] && !no_prefix[s];
    end
  end

  // Register the staging choice to keep it off the descriptor read port, and drop it if its request has gone meanwhile.
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_pick <= '0;
    end else begin
      stage_pick <= least_slack(stage_request, ahead);
    end
  end

  assign stage_begin = (stage_active || emit_start) ? '0 : stage_pick & stage_request;

  // read head descriptors
  logic [STREAMS-1:0]                 port_pick;
  logic [STREAMS-1:0][DESC_DEPTH-1:0] port_select;
  logic [31:0]                        port_phase;
  logic [31:0]                        port_fcw;
  logic [4:0]                         port_entry;
  logic [ADDR_BITS-1:0]               port_start;

  // One read port serves the emission start and the staging start, and an emission start takes it first.
  assign port_pick = emit_start ? start_pick : stage_pick;

  always_comb begin
    port_phase = '0;
    port_fcw = '0;
    port_entry = '0;
    port_start = '0;
    for (int s = 0; s < STREAMS; s++) begin
      for (int q = 0; q < DESC_DEPTH; q++) begin
        port_select[s][q] = port_pick[s] && head_hit[s][q];
        port_phase = port_phase | ({32{port_select[s][q]}} & held_phase[s][q]);
        port_fcw = port_fcw | ({32{port_select[s][q]}} & held_fcw[s][q]);
        port_entry = port_entry | ({5{port_select[s][q]}} & held_entry[s][q]);
        port_start = port_start | ({ADDR_BITS{port_select[s][q]}} & held_start[s][q]);
      end
    end
  end

  // select stream settings
  logic                       start_no_prefix;
  logic [ADDR_BITS-1:0]       start_body_addr;
  logic [31:0]                start_body_phase;
  logic [4:0]                 start_wwords;
  logic [3:0]                 start_log2n;
  logic [PAGE_INDEX_BITS-1:0] start_first_page;
  logic [PAGE_INDEX_BITS-1:0] start_final_page;
  logic [ADDR_BITS-1:0]       start_addr;
  logic [31:0]                start_phase;
  logic [1:0]                 stage_pick_stream;
  logic [SLOT_BITS-1:0]       stage_pick_slot;
  logic [4:0]                 stage_pick_wwords;
  logic [PAGE_INDEX_BITS-1:0] stage_pick_first_page;
  logic [PAGE_INDEX_BITS-1:0] stage_pick_final_page;

  always_comb begin
    start_no_prefix = 1'b0;
    start_body_addr = '0;
    start_body_phase = '0;
    start_wwords = '0;
    start_log2n = '0;
    start_first_page = '0;
    start_final_page = '0;
    stage_pick_slot = '0;
    stage_pick_wwords = '0;
    stage_pick_first_page = '0;
    stage_pick_final_page = '0;
    for (int s = 0; s < STREAMS; s++) begin
      start_no_prefix = start_no_prefix | (start_pick[s] & no_prefix[s]);
      start_body_addr = start_body_addr | ({ADDR_BITS{start_pick[s]}} & body_addr[s]);
      start_body_phase = start_body_phase | ({32{start_pick[s]}} & body_phase[s]);
      start_wwords = start_wwords | ({5{start_pick[s]}} & format_wwords[s]);
      start_log2n = start_log2n | ({4{start_pick[s]}} & format_log2n[s]);
      start_first_page = start_first_page | ({PAGE_INDEX_BITS{start_pick[s]}} & cfg[s].base_page);
      start_final_page = start_final_page | ({PAGE_INDEX_BITS{start_pick[s]}} & final_page[s]);
      stage_pick_slot = stage_pick_slot | ({SLOT_BITS{stage_pick[s]}} & head_slot[s]);
      stage_pick_wwords = stage_pick_wwords | ({5{stage_pick[s]}} & format_wwords[s]);
      stage_pick_first_page = stage_pick_first_page | ({PAGE_INDEX_BITS{stage_pick[s]}} & cfg[s].base_page);
      stage_pick_final_page = stage_pick_final_page | ({PAGE_INDEX_BITS{stage_pick[s]}} & final_page[s]);
    end
  end

  assign stage_pick_stream = stream_index(stage_pick);
  assign start_addr = start_no_prefix ? port_start : start_body_addr;
  assign start_phase = start_no_prefix ? port_phase : start_body_phase;

  // step emission word
  logic [ADDR_BITS-1:0] emit_next_addr;
  logic [31:0]          emit_next_phase;

  assign emit_next_addr = next_address(emit_addr, emit_first_page, emit_final_page);
  assign emit_next_phase = emit_phase + {emit_fcw[29:0], 2'b00};

  // step staging word
  logic [ADDR_BITS-1:0] stage_next_addr;
  logic [31:0]          stage_next_phase;

  assign stage_next_addr = next_address(stage_addr, stage_first_page, stage_final_page);
  assign stage_next_phase = stage_phase + {stage_fcw[29:0], 2'b00};

  // build read request
  logic [ADDR_BITS-1:0] read_addr;
  read_ctx_t            read_ctx;

  always_comb begin
    if (emit_start) begin
      read_addr = start_addr;
      read_ctx = '{
        emit:       1'b1,
        stream:     start_stream,
        phase:      start_phase,
        fcw:        port_fcw,
        window:     1'b0,
        coef_addr:  {start_stream, 1'b1, 4'd0},
        tail:       1'b0,
        stage_addr: {start_stream, 4'd0},
        first:      1'b1,
        last:       1'b0,
        entry:      port_entry,
        tail_last:  1'b0
      };
    end else if (emit_go) begin
      read_addr = emit_next_addr;
      read_ctx = '{
        emit:       1'b1,
        stream:     emit_stream,
        phase:      emit_next_phase,
        fcw:        emit_fcw,
        window:     emit_tail,
        coef_addr:  {emit_stream, 1'b1, emit_tail_index},
        tail:       emit_tail,
        stage_addr: {emit_stream, emit_tail_index},
        first:      1'b0,
        last:       emit_last,
        entry:      emit_entry,
        tail_last:  emit_tail && emit_last
      };
    end else begin
      read_addr = stage_addr;
      read_ctx = '{
        emit:       1'b0,
        stream:     stage_stream,
        phase:      stage_phase,
        fcw:        stage_fcw,
        window:     1'b1,
        coef_addr:  {stage_stream, 1'b0, stage_index},
        tail:       1'b0,
        stage_addr: {stage_stream, stage_index},
        first:      1'b0,
        last:       1'b0,
        entry:      stage_entry,
        tail_last:  1'b0
      };
    end
  end

  // register read request
  logic read_clk;

  rsb_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_issue),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_addr <= read_addr;
    rd_ctx <= read_ctx;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_req <= 1'b0;
    end else begin
      rd_req <= read_issue;
    end
  end

  // pace the lanes
  logic lane_free_next;

  if (LANES >= 4) begin : g_full_rate
    assign lane_free_next = 1'b1;
    assign lane_free = 1'b1;
  end else begin : g_half_rate
    assign lane_free_next = !read_issue;

    always_ff @(posedge clk) begin
      if (rst) begin
        lane_free <= 1'b1;
      end else begin
        lane_free <= lane_free_next;
      end
    end
  end

  // count output credits
  logic [CREDIT_BITS-1:0] credits_next;

  // Add a returned credit and take one for an emission read in the same cycle, because both can happen at once.
  assign credits_next = credits - CREDIT_BITS'(emit_start || emit_go) + CREDIT_BITS'(credit_return);

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDIT_BITS'(FIFO_DEPTH);
      credit_available <= 1'b1;
    end else begin
      credits <= credits_next;
      credit_available <= credits_next != '0;
    end
  end

  // run emission sequencer
  logic emit_clk;
  logic emit_active_next;

  assign emit_active_next = emit_start || (emit_active && !(emit_go && emit_last));

  rsb_clock_gate u_emit_gate (
    .clk     (clk),
    .enable  (emit_start || emit_go),
    .test_en (scan_en),
    .gclk    (emit_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      emit_active <= 1'b0;
    end else begin
      emit_active <= emit_active_next;
    end
  end

  always_ff @(posedge emit_clk) begin
    if (emit_start) begin
      emit_stream <= start_stream;
      emit_addr <= start_addr;
      emit_phase <= start_phase;
      emit_fcw <= port_fcw;
      emit_entry <= port_entry;
      emit_wwords <= start_wwords;
      emit_left <= last_word_index(start_log2n);
      emit_tail_index <= '0;
      emit_next_bank <= start_addr[3:0] + 1'b1;
      emit_first_page <= start_first_page;
      emit_final_page <= start_final_page;
    end else begin
      emit_addr <= emit_next_addr;
      emit_phase <= emit_next_phase;
      emit_left <= emit_left - 1'b1;
      emit_tail_index <= emit_tail_index + 4'(emit_tail);
      emit_next_bank <= emit_next_bank + 1'b1;
    end
  end

  // run staging sequencer
  logic stage_clk;

  rsb_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (|stage_begin || stage_go),
    .test_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_active <= 1'b0;
    end else if (|stage_begin) begin
      stage_active <= 1'b1;
    end else if (stage_done || stage_abort) begin
      stage_active <= 1'b0;
    end
  end

  always_ff @(posedge stage_clk) begin
    if (!stage_active) begin
      stage_stream <= stage_pick_stream;
      stage_addr <= port_start;
      stage_phase <= port_phase;
      stage_fcw <= port_fcw;
      stage_entry <= port_entry;
      stage_index <= '0;
      stage_last_index <= 4'(stage_pick_wwords - 1'b1);
      stage_first_page <= stage_pick_first_page;
      stage_final_page <= stage_pick_final_page;
    end else begin
      stage_addr <= stage_next_addr;
      stage_phase <= stage_next_phase;
      stage_index <= stage_index + 1'b1;
    end
  end

  // keep body start
  logic body_load;

  // Copy the body start from the sequencer a cycle after its last read, once it has stepped past the prefix, to keep the adder off this load.
  always_ff @(posedge clk) begin
    if (rst) begin
      body_load <= 1'b0;
    end else begin
      body_load <= stage_done;
    end
  end

  for (genvar s = 0; s < STREAMS; s++) begin : g_body
    logic                 body_clk;
    logic [ADDR_BITS-1:0] stored_addr;
    logic [31:0]          stored_phase;

    rsb_clock_gate u_body_gate (
      .clk     (clk),
      .enable  (body_load && stage_stream == 2'(s)),
      .test_en (scan_en),
      .gclk    (body_clk)
    );

    always_ff @(posedge body_clk) begin
      stored_addr <= stage_addr;
      stored_phase <= stage_phase;
    end

    assign body_addr[s] = stored_addr;
    assign body_phase[s] = stored_phase;
  end

  // update descriptor queues
  logic [STREAMS-1:0]                 release_head;
  logic [STREAMS-1:0][SLOT_BITS-1:0]  head_next;
  logic [STREAMS-1:0][HELD_BITS-1:0]  held_next;
  logic [STREAMS-1:0][DESC_DEPTH-1:0] complete_next;
  logic [STREAMS-1:0][DESC_DEPTH-1:0] discarded_next;
  logic [STREAMS-1:0]                 ready_next;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      release_head[s] = release_emit[s] || release_discard[s];
      head_next[s] = head_slot[s] + SLOT_BITS'(release_head[s]);

      // Add a push and take a release in the same cycle, because a push can meet the release of the head.
      held_next[s] = held_count[s] + HELD_BITS'(desc_push[s]) - HELD_BITS'(release_head[s]);

      // Let a push win over a wr_done for the same slot, because such a wr_done belongs to an older, discarded symbol.
      // A wr_done in the cycle of a discard may still mark the discarded entry, which is harmless because it is never staged or emitted.
      for (int q = 0; q < DESC_DEPTH; q++) begin
        complete_next[s][q] = push_hit[s][q] ? 1'b0 : complete[s][q] || body_hit[s][q];
        discarded_next[s][q] = (discarded[s][q] && !push_hit[s][q]) || discard_hit[s][q];
      end

      // Take ready from next-state values to keep completion to read issue within two cycles.
      ready_next[s] = held_next[s] != '0
                   && complete_next[s][head_next[s]]
                   && !discarded_next[s][head_next[s]]
                   && (no_prefix[s] || (stage_slot_full[s] && stage_slot_owner[s] == head_next[s]));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_slot <= '0;
      held_count <= '0;
      desc_full <= '0;
      desc_near_full <= '0;
      prefix_written <= '0;
      complete <= '0;
      discarded <= '0;
    end else begin
      head_slot <= head_next;
      held_count <= held_next;
      complete <= complete_next;
      discarded <= discarded_next;
      for (int s = 0; s < STREAMS; s++) begin
        desc_full[s] <= held_next[s] == HELD_BITS'(DESC_DEPTH);
        desc_near_full[s] <= held_next[s] == HELD_BITS'(DESC_DEPTH - 1);
        for (int q = 0; q < DESC_DEPTH; q++) begin
          if (push_hit[s][q]) begin
            prefix_written[s][q] <= desc[s].wwords == '0;
          end else if (prefix_hit[s][q]) begin
            prefix_written[s][q] <= 1'b1;
          end
        end
      end
    end
  end

  assign queued = held_count;

  // Decide the next emission start a cycle ahead from next-state values, so that the start is a register on every path it steers.
  always_ff @(posedge clk) begin
    if (rst) begin
      emit_start <= 1'b0;
      start_pick <= '0;
    end else begin
      emit_start <= !emit_active_next && credits_next != '0 && lane_free_next && |ready_next;
      start_pick <= least_slack(ready_next, ahead);
    end
  end

  // count freed words
  always_ff @(posedge clk) begin
    if (rst) begin
      freed_count <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        if (release_discard[s]) begin
          freed_count[s] <= head_discard_count[s];
        end else if (emit_issue[s] || stage_issue[s]) begin
          freed_count[s] <= freed_count[s] + 1'b1;
        end
      end
    end
  end

  // track staging slots
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_slot_busy <= '0;
      stage_slot_issued <= '0;
      stage_slot_full <= '0;
      stage_slot_dead <= '0;
      stage_slot_owner <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        if (stage_begin[s]) begin
          stage_slot_busy[s] <= 1'b1;
          stage_slot_issued[s] <= 1'b0;
          stage_slot_full[s] <= 1'b0;
          stage_slot_dead[s] <= discard_hit[s][stage_pick_slot];
          stage_slot_owner[s] <= stage_pick_slot;
        end else if (stage_slot_busy[s]) begin

          // Mark the slot of a discarded symbol and free it only once its issued staging reads have retired, because they still write the slot.
          if (discard_hit[s][stage_slot_owner[s]]) begin
            stage_slot_dead[s] <= 1'b1;
          end
          if (stage_done && stage_stream == 2'(s)) begin
            stage_slot_issued[s] <= 1'b1;
          end
          if (stage_slot_issued[s] && !stage_slot_dead[s] && stage_reads[s] == '0) begin
            stage_slot_full[s] <= 1'b1;
          end
          if (stage_slot_full[s] && tail_done_valid && tail_done_stream == 2'(s)) begin
            stage_slot_busy[s] <= 1'b0;
            stage_slot_issued[s] <= 1'b0;
            stage_slot_full[s] <= 1'b0;
          end
          if (stage_slot_dead[s] && stage_reads[s] == '0 && !(stage_active && stage_stream == 2'(s))) begin
            stage_slot_busy[s] <= 1'b0;
            stage_slot_issued[s] <= 1'b0;
            stage_slot_full[s] <= 1'b0;
            stage_slot_dead[s] <= 1'b0;
          end
        end
      end
    end
  end

  // count reads in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      emit_reads <= '0;
      stage_reads <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin

        // Count a retire against the emission reads first, because a stream's emission reads in flight are always older than its staging reads.
        if (retire_valid && retire_stream == 2'(s) && emit_reads[s] != '0) begin
          emit_reads[s] <= emit_reads[s] + EMIT_READ_BITS'(emit_issue[s]) - 1'b1;
          stage_reads[s] <= stage_reads[s] + STAGE_READ_BITS'(stage_issue[s]);
        end else if (retire_valid && retire_stream == 2'(s)) begin
          emit_reads[s] <= emit_reads[s] + EMIT_READ_BITS'(emit_issue[s]);
          stage_reads[s] <= stage_reads[s] + STAGE_READ_BITS'(stage_issue[s]) - 1'b1;
        end else begin
          emit_reads[s] <= emit_reads[s] + EMIT_READ_BITS'(emit_issue[s]);
          stage_reads[s] <= stage_reads[s] + STAGE_READ_BITS'(stage_issue[s]);
        end
      end
    end
  end

  // report busy streams
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      busy[s] = held_count[s] != '0 || stage_slot_busy[s] || emit_reads[s] != '0 || stage_reads[s] != '0;
    end
  end

  // arbitrate writes
  logic               stage_may_go;
  logic [STREAMS-1:0] write_request;
  logic [STREAMS-1:0] write_keep;
  logic [STREAMS-1:0] write_grant;
  wq_entry_t          write_entry;
  logic [1:0]         write_stream;

  // Block the staging bank only when staging can issue. An emission that is
  // running takes every lane slot, and blocking the bank through it would
  // hold one stream's writes for a whole symbol. The terms are all registers.
  // Leave out the dead-slot term to keep its multiplexer off the pop path,
  // at the cost of one blocked cycle before a discarded staging stops.
  assign stage_may_go = stage_active && lane_free && !emit_start && !(emit_active && credit_available);

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      write_request[s] = wq_valid[s]
                      && !(emit_go && wq_head[s].addr[3:0] == emit_next_bank)
                      && !(stage_may_go && wq_head[s].addr[3:0] == stage_addr[3:0]);

      // Clear the flags of a word whose symbol is already discarded, in case it leaves the queue in the discard cycle.
      write_keep[s] = !discarded[s][wq_head[s].slot] && !discard_hit[s][wq_head[s].slot];
    end
  end

  // Hold every write in a cycle that starts an emission, so that the start's bank needs no compare on this path.
  assign write_grant = emit_start ? '0 : round_robin(write_request, write_last);
  assign wq_pop = write_grant;
  assign write_stream = stream_index(write_grant);

  always_comb begin
    write_entry = '0;
    for (int s = 0; s < STREAMS; s++) begin
      write_entry.addr = write_entry.addr | ({ADDR_BITS{write_grant[s]}} & wq_head[s].addr);
      write_entry.data = write_entry.data | ({WORD_BITS{write_grant[s]}} & wq_head[s].data);
      write_entry.slot = write_entry.slot | ({SLOT_BITS{write_grant[s]}} & wq_head[s].slot);
      write_entry.last_prefix = write_entry.last_prefix | (write_grant[s] & write_keep[s] & wq_head[s].last_prefix);
      write_entry.last_body = write_entry.last_body | (write_grant[s] & write_keep[s] & wq_head[s].last_body);
    end
  end

  // register write request
  logic write_clk;

  rsb_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (|write_grant),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    wr_addr <= write_entry.addr;
    wr_data <= write_entry.data;
    wr_tag <= {write_stream, write_entry.slot, write_entry.last_prefix, write_entry.last_body};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_req <= 1'b0;
      write_last <= 2'd3;
    end else begin
      wr_req <= |write_grant;
      if (|write_grant) begin
        write_last <= write_stream;
      end
    end
  end

  // Follow each issued write to its wr_done and drop its flags if its symbol is discarded meanwhile, because the slot may be pushed again before the wr_done returns.
  always_ff @(posedge clk) begin
    track_stream[1] <= wr_tag[5:4];
    track_slot[1] <= wr_tag[3:2];
    for (int i = 2; i <= BANK_WR_LATENCY; i++) begin
      track_stream[i] <= track_stream[i-1];
      track_slot[i] <= track_slot[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      track_kill <= '0;
    end else begin
      track_kill[1] <= wr_req && discard_hit[wr_tag[5:4]][wr_tag[3:2]];
      for (int i = 2; i <= BANK_WR_LATENCY; i++) begin
        track_kill[i] <= track_kill[i-1] || discard_hit[track_stream[i-1]][track_slot[i-1]];
      end
    end
  end

endmodule

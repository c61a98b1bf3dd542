// Configuration unit

module rsb_config
  import rsb_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                                     pclk,
  input  logic                                     prst,
  input  logic                                     core_rst_p,
  input  logic                                     apb_psel,
  input  logic                                     apb_penable,
  input  logic                                     apb_pwrite,
  input  logic [11:0]                              apb_paddr,
  input  logic [31:0]                              apb_pwdata,
  output logic [31:0]                              apb_prdata,
  output logic                                     apb_pready,
  output logic                                     apb_pslverr,
  output logic                                     apb_irq,

  input  logic                                     clk,
  input  logic                                     rst,
  input  logic                                     scan_en,
  output stream_cfg_t [STREAMS-1:0]                cfg,
  output logic [STREAMS-1:0][TABLE_ENTRIES-1:0][10:0] prefix_table,
  input  logic [STREAMS-1:0]                       busy,
  input  logic [STREAMS-1:0]                       overrun,
  input  logic [STREAMS-1:0][2:0]                  queued,
  input  logic                                     coef_ren,
  input  logic [6:0]                               coef_raddr,
  output logic [63:0]                              coef_rdata
);

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_ISSUE,
    APB_WAIT
  } apb_state_t;

  // crossing signals
  logic        apb_req;
  logic [11:2] apb_addr_hold;
  logic [31:0] apb_wdata_hold;
  logic        apb_write_hold;
  logic        core_ack;
  logic [31:0] core_rdata_hold;
  logic        core_error_hold;
  logic        core_irq;

  // APB domain

  // register APB inputs
  logic        psel_q;
  logic        penable_q;
  logic        pwrite_q;
  logic [11:2] paddr_q;
  logic [31:0] pwdata_q;

  always_ff @(posedge pclk) begin
    if (prst) begin
      psel_q <= 1'b0;
      penable_q <= 1'b0;
    end else begin
      psel_q <= apb_psel;
      penable_q <= apb_penable;
    end
  end

  always_ff @(posedge pclk) begin
    pwrite_q <= apb_pwrite;
    paddr_q <= apb_paddr[11:2];
    pwdata_q <= apb_pwdata;
  end

  // hold off after APB reset
  logic [1:0] wake_count;
  logic       awake;

  assign awake = wake_count == 2'd3;

  always_ff @(posedge pclk) begin
    if (prst) begin
      wake_count <= '0;
    end else if (!awake) begin
      wake_count <= wake_count + 2'd1;
    end
  end

  // synchronize core answers
  logic ack_seen;
  logic irq_seen;

  rsb_sync u_ack_sync (
    .clk (pclk),
    .rst (prst),
    .d   (core_ack),
    .q   (ack_seen)
  );

  rsb_sync u_irq_sync (
    .clk (pclk),
    .rst (prst),
    .d   (core_irq),
    .q   (irq_seen)
  );

  // detect a new access
  apb_state_t apb_state;
  apb_state_t apb_state_next;
  logic       ready_last;
  logic       recently_answered;
  logic       access_begin;
  logic       local_error;

  assign recently_answered = apb_pready || ready_last;

  // An access phase whose setup fell inside the reset hold-off is taken as a
  // new access, so a master that left reset earlier does not hang.
  assign access_begin = apb_state == APB_IDLE
                     && awake
                     && psel_q
                     && (!penable_q || !recently_answered);

  assign local_error = core_rst_p || (paddr_q[11:10] == 2'b10 && !pwrite_q);

  // sequence the access
  logic issue;
  logic respond;
  logic respond_error;
  logic answer_taken;

  always_comb begin
    apb_state_next = apb_state;
    issue = 1'b0;
    respond = 1'b0;
    respond_error = 1'b0;
    answer_taken = 1'b0;

    case (apb_state)
      APB_IDLE: begin
        if (access_begin && local_error) begin
          respond = 1'b1;
          respond_error = 1'b1;
        end else if (access_begin && !ack_seen) begin
          issue = 1'b1;
          apb_state_next = APB_WAIT;
        end else if (access_begin) begin
          apb_state_next = APB_ISSUE;
        end
      end

      APB_ISSUE: begin
        if (core_rst_p) begin
          respond = 1'b1;
          respond_error = 1'b1;
          apb_state_next = APB_IDLE;
        end else if (!ack_seen) begin
          issue = 1'b1;
          apb_state_next = APB_WAIT;
        end
      end

      APB_WAIT: begin
        if (core_rst_p) begin
          respond = 1'b1;
          respond_error = 1'b1;
          apb_state_next = APB_IDLE;
        end else if (ack_seen) begin
          respond = 1'b1;
          respond_error = core_error_hold;
          answer_taken = 1'b1;
          apb_state_next = APB_IDLE;
        end
      end

      default: begin
        apb_state_next = APB_IDLE;
      end
    endcase
  end

  // hold the request fields
  logic hold_clk;

  rsb_clock_gate u_hold_gate (
    .clk     (pclk),
    .enable  (issue),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    apb_addr_hold <= paddr_q;
    apb_wdata_hold <= pwdata_q;
    apb_write_hold <= pwrite_q;
  end

  // update state and outputs
  logic coef_wen;
  logic coef_target;

  assign coef_target = apb_write_hold && apb_addr_hold[11:10] == 2'b10;

  always_ff @(posedge pclk) begin
    if (prst) begin
      apb_state <= APB_IDLE;
      apb_req <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      apb_irq <= 1'b0;
      ready_last <= 1'b0;
      coef_wen <= 1'b0;
    end else begin
      apb_state <= apb_state_next;
      apb_req <= issue || (apb_req && !respond);
      apb_pready <= respond;
      apb_pslverr <= respond_error;
      apb_prdata <= answer_taken ? core_rdata_hold : '0;
      apb_irq <= awake && irq_seen;
      ready_last <= apb_pready;
      coef_wen <= answer_taken && !core_error_hold && coef_target;
    end
  end

  // write coefficients
  logic [31:0] coef_pair;
  logic [63:0] coef_wdata;
  logic [63:0] coef_wmask;

  assign coef_pair = apb_wdata_hold & 32'h1FFF_1FFF;
  assign coef_wdata = {coef_pair, coef_pair};
  assign coef_wmask = apb_addr_hold[2] ? {{32{1'b1}}, 32'b0} : {32'b0, {32{1'b1}}};

  rsb_regfile_128x64 u_coef (
    .wclk    (pclk),
    .scan_en (scan_en),
    .wen     (coef_wen),
    .waddr   (apb_addr_hold[9:3]),
    .wdata   (coef_wdata),
    .wmask   (coef_wmask),
    .rclk    (clk),
    .ren     (coef_ren),
    .raddr   (coef_raddr),
    .rdata   (coef_rdata)
  );

  // core domain

  // synchronize the request
  logic req_seen;
  logic req_prev;
  logic access_start;

  // Reset the synchronizer and the previous request high, so a request that
  // was already up when the core left reset must be seen low first.
  rsb_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk (clk),
    .rst (rst),
    .d   (apb_req),
    .q   (req_seen)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      req_prev <= 1'b1;
    end else begin
      req_prev <= req_seen;
    end
  end

  assign access_start = req_seen && !req_prev;

  // capture the held request
  logic        capture_clk;
  logic [11:2] core_addr;
  logic [31:0] core_wdata;
  logic        core_write;

  rsb_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (access_start),
    .test_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    core_addr <= apb_addr_hold;
    core_wdata <= apb_wdata_hold;
    core_write <= apb_write_hold;
  end

  // step the access
  logic decode_step;
  logic commit_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      decode_step <= 1'b0;
      commit_step <= 1'b0;
    end else begin
      decode_step <= access_start;
      commit_step <= decode_step;
    end
  end

  // stream state
  logic [STREAMS-1:0]       stream_enable;
  logic [STREAMS-1:0]       idle;
  logic [STREAMS-1:0][15:0] overrun_total;
  logic [3:0]               irq_status;
  logic [3:0]               irq_enable;
  logic [STREAMS-1:0]       idle_prev;
  logic [STREAMS-1:0]       drain_status;
  logic [STREAMS-1:0]       drain_enable;

  assign idle = ~stream_enable & ~busy;

  // decode the address
  logic [2:0] stream_offset;
  logic       global_space;
  logic       stream_space;
  logic       table_space;
  logic       coef_space;
  logic       read_only;
  logic       idle_only;
  logic [1:0] target_stream;
  logic       access_error;
  logic       write_ok;

  assign stream_offset = core_addr[4:2];
  assign global_space = core_addr[11:4] == 8'h00;
  assign stream_space = core_addr[11:7] == 5'b00010 && stream_offset <= 3'd5;
  assign table_space = core_addr[11:9] == 3'b001;
  assign coef_space = core_addr[11:10] == 2'b10;

  assign read_only = (global_space && !core_addr[3]) || (stream_space && stream_offset == 3'd5);

  assign idle_only = (stream_space && (stream_offset == 3'd2 || stream_offset == 3'd3))
                  || table_space
                  || coef_space;

  always_comb begin
    if (stream_space) begin
      target_stream = core_addr[6:5];
    end else if (table_space) begin
      target_stream = core_addr[8:7];
    end else begin
      target_stream = core_addr[9:8];
    end
  end

  always_comb begin
    access_error = 1'b0;

    if (!(global_space || stream_space || table_space || (coef_space && core_write))) begin
      access_error = 1'b1;
    end else if (core_write && read_only) begin
      access_error = 1'b1;
    end else if (core_write && idle_only && !idle[target_stream]) begin
      access_error = 1'b1;
    end
  end

  assign write_ok = decode_step && core_write && !access_error;

  // register write strobes
  logic                 write_irq_status;
  logic                 write_irq_enable;
  logic                 write_table;
  logic [STREAMS-1:0]   write_control;
  logic [STREAMS-1:0]   write_fcw;
  logic [STREAMS-1:0]   write_format;
  logic [STREAMS-1:0]   write_region;
  logic [STREAMS-1:0]   write_overruns;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_irq_status <= 1'b0;
      write_irq_enable <= 1'b0;
      write_table <= 1'b0;
      write_control <= '0;
      write_fcw <= '0;
      write_format <= '0;
      write_region <= '0;
      write_overruns <= '0;
    end else begin
      write_irq_status <= write_ok && global_space && core_addr[3:2] == 2'd2;
      write_irq_enable <= write_ok && global_space && core_addr[3:2] == 2'd3;
      write_table <= write_ok && table_space;
      for (int s = 0; s < STREAMS; s++) begin
        write_control[s] <= write_ok && stream_space && core_addr[6:5] == 2'(s) && stream_offset == 3'd0;
        write_fcw[s] <= write_ok && stream_space && core_addr[6:5] == 2'(s) && stream_offset == 3'd1;
        write_format[s] <= write_ok && stream_space && core_addr[6:5] == 2'(s) && stream_offset == 3'd2;
        write_region[s] <= write_ok && stream_space && core_addr[6:5] == 2'(s) && stream_offset == 3'd3;
        write_overruns[s] <= write_ok && stream_space && core_addr[6:5] == 2'(s) && stream_offset == 3'd4;
      end
    end
  end

  // pick read candidates
  logic [31:0] global_word;
  logic [31:0] stream_word;
  stream_cfg_t read_cfg;
  logic [1:0]  read_stream;

  assign read_stream = core_addr[6:5];
  assign read_cfg = cfg[read_stream];

  always_comb begin
    case (core_addr[3:2])
      2'd0: begin
        global_word = {8'd2, 8'(BANKS), 8'(STREAMS), 8'(LANES)};
      end
      2'd1: begin
        global_word = {24'b0, stream_enable, idle};
      end
      2'd2: begin
        global_word = {24'b0, drain_status, irq_status};
      end
      default: begin
        global_word = {24'b0, drain_enable, irq_enable};
      end
    endcase
  end

  always_comb begin
    case (stream_offset)
      3'd0: begin
        stream_word = {31'b0, read_cfg.enable};
      end
      3'd1: begin
        stream_word = read_cfg.fcw;
      end
      3'd2: begin
        stream_word = {11'b0, read_cfg.table_last, 3'b0, read_cfg.wwords, 4'b0, read_cfg.log2n};
      end
      3'd3: begin
        stream_word = {17'b0, read_cfg.pages, 2'b0, read_cfg.base_page};
      end
      3'd4: begin
        stream_word = {16'b0, overrun_total[read_stream]};
      end
      default: begin
        stream_word = {29'b0, queued[read_stream]};
      end
    endcase
  end

  // register read candidates
  logic                     pick_clk;
  logic [31:0]              global_pick;
  logic [31:0]              stream_pick;
  logic [STREAMS-1:0][10:0] table_pick;
  logic                     read_global;
  logic                     read_stream_word;
  logic                     read_table;
  logic                     error_pick;

  rsb_clock_gate u_pick_gate (
    .clk     (clk),
    .enable  (decode_step),
    .test_en (scan_en),
    .gclk    (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    global_pick <= global_word;
    stream_pick <= stream_word;
    read_global <= !core_write && global_space;
    read_stream_word <= !core_write && stream_space;
    read_table <= !core_write && table_space;
    error_pick <= access_error;
  end

  for (genvar s = 0; s < STREAMS; s++) begin : g_pick
    always_ff @(posedge pick_clk) begin
      table_pick[s] <= prefix_table[s][core_addr[6:2]];
    end
  end

  // hold the answer
  logic answer_clk;

  rsb_clock_gate u_answer_gate (
    .clk     (clk),
    .enable  (commit_step),
    .test_en (scan_en),
    .gclk    (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (read_global) begin
      core_rdata_hold <= global_pick;
    end else if (read_stream_word) begin
      core_rdata_hold <= stream_pick;
    end else if (read_table) begin
      core_rdata_hold <= {21'b0, table_pick[core_addr[8:7]]};
    end else begin
      core_rdata_hold <= '0;
    end
    core_error_hold <= error_pick;
  end

  // Raise the acknowledge only while the request is still up, so a request
  // dropped by an APB reset leaves no stale acknowledge behind.
  always_ff @(posedge clk) begin
    if (rst) begin
      core_ack <= 1'b0;
    end else begin
      core_ack <= (core_ack || commit_step) && req_seen;
    end
  end

  // control and interrupt registers
  always_ff @(posedge clk) begin
    if (rst) begin
      stream_enable <= '0;
      irq_status <= '0;
      irq_enable <= '0;
      core_irq <= 1'b0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        if (write_control[s]) begin
          stream_enable[s] <= core_wdata[0];
        end
      end
      irq_status <= (irq_status & ~(write_irq_status ? core_wdata[3:0] : 4'b0)) | overrun;
      if (write_irq_enable) begin
        irq_enable <= core_wdata[3:0];
      end
      core_irq <= |(irq_status & irq_enable) || |(drain_status & drain_enable);
    end
  end

  // drain interrupt
  // A drain flag is set in the cycle after its stream's idle condition rises.
  // The stored idle value resets to 1, since every stream is idle in reset,
  // so leaving reset sets no flag. A clear in the cycle of a set leaves the
  // flag set.
  always_ff @(posedge clk) begin
    if (rst) begin
      idle_prev <= '1;
      drain_status <= '0;
      drain_enable <= '0;
    end else begin
      idle_prev <= idle;
      drain_status <= (drain_status & ~(write_irq_status ? core_wdata[7:4] : 4'b0)) | (idle & ~idle_prev);
      if (write_irq_enable) begin
        drain_enable <= core_wdata[7:4];
      end
    end
  end

  // per-stream settings
  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic        fcw_clk;
    logic        format_clk;
    logic        region_clk;
    logic        overruns_clk;
    logic [31:0] fcw;
    logic [3:0]  log2n;
    logic [4:0]  wwords;
    logic [4:0]  table_last;
    logic [5:0]  base_page;
    logic [6:0]  pages;
    logic [15:0] overruns;
    logic        count_overrun;

    rsb_clock_gate u_fcw_gate (
      .clk     (clk),
      .enable  (rst || write_fcw[s]),
      .test_en (scan_en),
      .gclk    (fcw_clk)
    );

    always_ff @(posedge fcw_clk) begin
      if (rst) begin
        fcw <= '0;
      end else begin
        fcw <= core_wdata;
      end
    end

    rsb_clock_gate u_format_gate (
      .clk     (clk),
      .enable  (rst || write_format[s]),
      .test_en (scan_en),
      .gclk    (format_clk)
    );

    always_ff @(posedge format_clk) begin
      if (rst) begin
        log2n <= '0;
        wwords <= '0;
        table_last <= '0;
      end else begin
        log2n <= core_wdata[3:0];
        wwords <= core_wdata[12:8];
        table_last <= core_wdata[20:16];
      end
    end

    rsb_clock_gate u_region_gate (
      .clk     (clk),
      .enable  (rst || write_region[s]),
      .test_en (scan_en),
      .gclk    (region_clk)
    );

    always_ff @(posedge region_clk) begin
      if (rst) begin
        base_page <= '0;
        pages <= '0;
      end else begin
        base_page <= core_wdata[5:0];
        pages <= core_wdata[14:8];
      end
    end

    // count overruns, saturating
    assign count_overrun = overrun[s] && (write_overruns[s] || overruns != 16'hFFFF);

    rsb_clock_gate u_overruns_gate (
      .clk     (clk),
      .enable  (rst || write_overruns[s] || count_overrun),
      .test_en (scan_en),
      .gclk    (overruns_clk)
    );

    always_ff @(posedge overruns_clk) begin
      if (rst) begin
        overruns <= '0;
      end else if (write_overruns[s]) begin
        overruns <= {15'b0, count_overrun};
      end else begin
        overruns <= overruns + 16'd1;
      end
    end

    assign overrun_total[s] = overruns;

    assign cfg[s].enable = stream_enable[s];
    assign cfg[s].log2n = log2n;
    assign cfg[s].wwords = wwords;
    assign cfg[s].table_last = table_last;
    assign cfg[s].fcw = fcw;
    assign cfg[s].base_page = base_page;
    assign cfg[s].pages = pages;

    // prefix table entries
    for (genvar e = 0; e < TABLE_ENTRIES; e++) begin : g_entry
      logic        entry_clk;
      logic [10:0] entry;

      rsb_clock_gate u_entry_gate (
        .clk     (clk),
        .enable  (rst || (write_table && core_addr[8:7] == 2'(s) && core_addr[6:2] == 5'(e))),
        .test_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (rst) begin
          entry <= '0;
        end else begin
          entry <= core_wdata[10:0];
        end
      end

      assign prefix_table[s][e] = entry;
    end
  end

endmodule

// Emission unit

module rsb_emit
  import rsb_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 rd_req,
  input  read_ctx_t            rd_ctx,
  input  logic                 rd_valid,
  input  logic [WORD_BITS-1:0] rd_data,

  output logic                 coef_ren,
  output logic [6:0]           coef_raddr,
  input  logic [63:0]          coef_rdata,

  output logic                 credit_return,
  output logic                 retire_valid,
  output logic [1:0]           retire_stream,
  output logic                 tail_done_valid,
  output logic [1:0]           tail_done_stream,

  output logic                 fft_valid,
  input  logic                 fft_ready,
  output logic [WORD_BITS-1:0] fft_data,
  output logic [1:0]           fft_stream,
  output logic [4:0]           fft_symbol,
  output logic                 fft_first,
  output logic                 fft_last
);

  // count lane stages from entry
  localparam int LANE_DEPTH = 9;
  localparam int COEF_READ_STAGE = 4;
  localparam int COEF_STAGE = 5;
  localparam int PREFIX_READ_STAGE = 6;
  localparam int PREFIX_STAGE = 7;

  // size the word parts
  localparam int HALVES = 4 / LANES;
  localparam int LANE_BITS = 32 * LANES;
  localparam int POINTER_BITS = $clog2(FIFO_DEPTH);
  localparam int LEVEL_BITS = $clog2(FIFO_DEPTH + 1);
  localparam logic [12:0] UNIT_COEFFICIENT = 13'd4096;

  // delay the context to the data
  logic [BANK_RD_LATENCY:1] context_valid;
  logic                     delay_enable;
  logic                     delay_clk;
  read_ctx_t                delay_ctx [1:BANK_RD_LATENCY-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      context_valid <= '0;
    end else begin
      context_valid <= {context_valid[BANK_RD_LATENCY-1:1], rd_req};
    end
  end

  assign delay_enable = rd_req | (|context_valid[BANK_RD_LATENCY-2:1]);

  rsb_clock_gate u_delay_gate (
    .clk     (clk),
    .enable  (delay_enable),
    .test_en (scan_en),
    .gclk    (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    delay_ctx[1] <= rd_ctx;
    for (int stage = 2; stage < BANK_RD_LATENCY; stage++) begin
      delay_ctx[stage] <= delay_ctx[stage-1];
    end
  end

  // step the sample phases
  read_ctx_t    last_ctx;
  logic [31:10] phase_1;
  logic [31:10] phase_2;
  logic [31:10] phase_3;
  logic [9:0]   unused_phase_1_low;
  logic [9:0]   unused_phase_2_low;
  logic [9:0]   unused_phase_3_low;

  assign last_ctx = delay_ctx[BANK_RD_LATENCY-1];
  assign {phase_1, unused_phase_1_low} = last_ctx.phase + last_ctx.fcw;
  assign {phase_2, unused_phase_2_low} = last_ctx.phase + {last_ctx.fcw[30:0], 1'b0};
  assign {phase_3, unused_phase_3_low} = last_ctx.phase + last_ctx.fcw + {last_ctx.fcw[30:0], 1'b0};

  // hold the word context
  logic              word_clk;
  logic [3:0][31:10] word_phase;
  logic              word_emit;
  logic [1:0]        word_stream;
  logic              word_window;
  logic [6:0]        word_coef_addr;
  logic              word_tail;
  logic [5:0]        word_stage_addr;
  logic              word_first;
  logic              word_last;
  logic [4:0]        word_entry;
  logic              word_tail_last;

  rsb_clock_gate u_word_gate (
    .clk     (clk),
    .enable  (context_valid[BANK_RD_LATENCY-1]),
    .test_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_phase[0] <= last_ctx.phase[31:10];
    word_phase[1] <= phase_1;
    word_phase[2] <= phase_2;
    word_phase[3] <= phase_3;
    word_emit <= last_ctx.emit;
    word_stream <= last_ctx.stream;
    word_window <= last_ctx.window;
    word_coef_addr <= last_ctx.coef_addr;
    word_tail <= last_ctx.tail;
    word_stage_addr <= last_ctx.stage_addr;
    word_first <= last_ctx.first;
    word_last <= last_ctx.last;
    word_entry <= last_ctx.entry;
    word_tail_last <= last_ctx.tail_last;
  end

  // dispatch to the lanes
  logic                          second_half;
  logic                          lane_valid;
  logic [LANES-1:0][31:10]       lane_phase;
  logic [LANES-1:0][31:0]        lane_sample;

  if (LANES == 4) begin : g_dispatch_four
    assign second_half = 1'b0;
    assign lane_valid = rd_valid;
    assign lane_phase = word_phase;
    assign lane_sample = rd_data;
  end else begin : g_dispatch_two
    logic        hold_clk;
    logic [63:0] hold_data;

    always_ff @(posedge clk) begin
      if (rst) begin
        second_half <= 1'b0;
      end else begin
        second_half <= rd_valid;
      end
    end

    rsb_clock_gate u_hold_gate (
      .clk     (clk),
      .enable  (rd_valid),
      .test_en (scan_en),
      .gclk    (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_data <= rd_data[127:64];
    end

    assign lane_valid = rd_valid | second_half;
    assign lane_phase = second_half ? word_phase[3:2] : word_phase[1:0];
    assign lane_sample = second_half ? hold_data : rd_data[63:0];
  end

  // carry the side band
  logic [LANE_DEPTH:1] pipe_valid;
  logic                pipe_enable;
  logic                pipe_clk;
  logic                pipe_half [1:LANE_DEPTH];
  logic                pipe_emit [1:LANE_DEPTH];
  logic [1:0]          pipe_stream [1:LANE_DEPTH];
  logic [5:0]          pipe_stage_addr [1:LANE_DEPTH];
  logic                pipe_first [1:LANE_DEPTH];
  logic                pipe_last [1:LANE_DEPTH];
  logic [4:0]          pipe_entry [1:LANE_DEPTH];
  logic                pipe_window [1:COEF_STAGE];
  logic [6:0]          pipe_coef_addr [1:COEF_READ_STAGE];
  logic                pipe_tail [1:PREFIX_STAGE];
  logic                pipe_tail_last [1:PREFIX_READ_STAGE];

  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[LANE_DEPTH-1:1], lane_valid};
    end
  end

  assign pipe_enable = lane_valid | (|pipe_valid[LANE_DEPTH-1:1]);

  rsb_clock_gate u_pipe_gate (
    .clk     (clk),
    .enable  (pipe_enable),
    .test_en (scan_en),
    .gclk    (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    pipe_half[1] <= second_half;
    pipe_emit[1] <= word_emit;
    pipe_stream[1] <= word_stream;
    pipe_stage_addr[1] <= word_stage_addr;
    pipe_first[1] <= word_first;
    pipe_last[1] <= word_last;
    pipe_entry[1] <= word_entry;
    pipe_window[1] <= word_window;
    pipe_coef_addr[1] <= word_coef_addr;
    pipe_tail[1] <= word_tail;
    pipe_tail_last[1] <= word_tail_last;
    for (int stage = 2; stage <= LANE_DEPTH; stage++) begin
      pipe_half[stage] <= pipe_half[stage-1];
      pipe_emit[stage] <= pipe_emit[stage-1];
      pipe_stream[stage] <= pipe_stream[stage-1];
      pipe_stage_addr[stage] <= pipe_stage_addr[stage-1];
      pipe_first[stage] <= pipe_first[stage-1];
      pipe_last[stage] <= pipe_last[stage-1];
      pipe_entry[stage] <= pipe_entry[stage-1];
    end
    for (int stage = 2; stage <= COEF_STAGE; stage++) begin
      pipe_window[stage] <= pipe_window[stage-1];
    end
    for (int stage = 2; stage <= COEF_READ_STAGE; stage++) begin
      pipe_coef_addr[stage] <= pipe_coef_addr[stage-1];
    end
    for (int stage = 2; stage <= PREFIX_STAGE; stage++) begin
      pipe_tail[stage] <= pipe_tail[stage-1];
    end
    for (int stage = 2; stage <= PREFIX_READ_STAGE; stage++) begin
      pipe_tail_last[stage] <= pipe_tail_last[stage-1];
    end
  end

  // mark word halves
  logic [LANE_DEPTH:1] pipe_word_end;
  logic [LANE_DEPTH:1] pipe_word_start;

  for (genvar stage = 1; stage <= LANE_DEPTH; stage++) begin : g_word_edges
    assign pipe_word_end[stage] = (HALVES == 1) | pipe_half[stage];
    assign pipe_word_start[stage] = (HALVES == 1) | !pipe_half[stage];
  end

  // read the coefficients
  // At two lanes the second half takes its fields from the same read. The
  // macro holds its output, and the next word is at least two cycles away.
  assign coef_ren = pipe_valid[COEF_READ_STAGE] & pipe_window[COEF_READ_STAGE] & pipe_word_start[COEF_READ_STAGE];
  assign coef_raddr = pipe_coef_addr[COEF_READ_STAGE];

  // stage the prefix
  logic        stage_0_wen;
  logic        stage_1_wen;
  logic [63:0] stage_0_wdata;
  logic [63:0] stage_1_wdata;
  logic        stage_0_ren;
  logic        stage_1_ren;
  logic [63:0] stage_0_rdata;
  logic [63:0] stage_1_rdata;
  logic [LANE_BITS-1:0] lane_result;

  assign stage_0_wen = pipe_valid[LANE_DEPTH] & !pipe_emit[LANE_DEPTH] & pipe_word_start[LANE_DEPTH];
  assign stage_1_wen = pipe_valid[LANE_DEPTH] & !pipe_emit[LANE_DEPTH] & pipe_word_end[LANE_DEPTH];
  assign stage_0_wdata = lane_result[63:0];
  assign stage_1_wdata = lane_result[LANE_BITS-1:LANE_BITS-64];
  assign stage_0_ren = pipe_valid[PREFIX_READ_STAGE] & pipe_tail[PREFIX_READ_STAGE] & pipe_word_start[PREFIX_READ_STAGE];
  assign stage_1_ren = pipe_valid[PREFIX_READ_STAGE] & pipe_tail[PREFIX_READ_STAGE] & pipe_word_end[PREFIX_READ_STAGE];

  rsb_regfile_64x64 u_stage_0 (
    .wclk    (clk),
    .scan_en (scan_en),
    .wen     (stage_0_wen),
    .waddr   (pipe_stage_addr[LANE_DEPTH]),
    .wdata   (stage_0_wdata),
    .wmask   ('1),
    .rclk    (clk),
    .ren     (stage_0_ren),
    .raddr   (pipe_stage_addr[PREFIX_READ_STAGE]),
    .rdata   (stage_0_rdata)
  );

  rsb_regfile_64x64 u_stage_1 (
    .wclk    (clk),
    .scan_en (scan_en),
    .wen     (stage_1_wen),
    .waddr   (pipe_stage_addr[LANE_DEPTH]),
    .wdata   (stage_1_wdata),
    .wmask   ('1),
    .rclk    (clk),
    .ren     (stage_1_ren),
    .raddr   (pipe_stage_addr[PREFIX_READ_STAGE]),
    .rdata   (stage_1_rdata)
  );

  // feed coefficients and prefixes
  logic [3:0][15:0]        coef_field;
  logic [LANES-1:0][12:0]  lane_coefficient;
  logic [LANES-1:0][31:0]  lane_prefix;
  logic [LANES-1:0][31:0]  lane_prefix_data;
  logic [LANES-1:0]        lane_out_valid;

  assign coef_field = coef_rdata;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [1:0] field;

    if (LANES == 4) begin : g_four
      assign field = 2'(lane);
      assign lane_prefix_data[lane] = (lane < 2) ? stage_0_rdata[32*(lane%2) +: 32] : stage_1_rdata[32*(lane%2) +: 32];
    end else begin : g_two
      assign field = {pipe_half[COEF_STAGE], 1'b0} + 2'(lane);
      assign lane_prefix_data[lane] = pipe_half[PREFIX_STAGE] ? stage_1_rdata[32*lane +: 32] : stage_0_rdata[32*lane +: 32];
    end

    assign lane_coefficient[lane] = pipe_window[COEF_STAGE] ? coef_field[field][12:0] : UNIT_COEFFICIENT;
    assign lane_prefix[lane] = pipe_tail[PREFIX_STAGE] ? lane_prefix_data[lane] : '0;

    rsb_lane u_lane (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .in_valid    (lane_valid),
      .in_phase    (lane_phase[lane]),
      .in_sample   (lane_sample[lane]),
      .coefficient (lane_coefficient[lane]),
      .prefix      (lane_prefix[lane]),
      .out_valid   (lane_out_valid[lane]),
      .out_sample  (lane_result[32*lane +: 32])
    );
  end

  // report to the scheduler
  logic fifo_push;
  logic fifo_pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= 1'b0;
      retire_valid <= 1'b0;
      retire_stream <= '0;
      tail_done_valid <= 1'b0;
      tail_done_stream <= '0;
    end else begin
      credit_return <= fifo_pop;
      retire_valid <= pipe_valid[LANE_DEPTH] & pipe_word_end[LANE_DEPTH];
      retire_stream <= pipe_stream[LANE_DEPTH];
      tail_done_valid <= stage_1_ren & pipe_tail_last[PREFIX_READ_STAGE];
      tail_done_stream <= pipe_stream[PREFIX_READ_STAGE];
    end
  end

  // fill the output FIFO
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [LEVEL_BITS-1:0]   fifo_level;
  logic                    fifo_not_empty;
  logic [FIFO_DEPTH-1:0][WORD_BITS-1:0] fifo_data;
  logic [FIFO_DEPTH-1:0][1:0]           fifo_stream;
  logic [FIFO_DEPTH-1:0][4:0]           fifo_symbol;
  logic [FIFO_DEPTH-1:0]                fifo_first;
  logic [FIFO_DEPTH-1:0]                fifo_last;

  assign fifo_push = pipe_valid[LANE_DEPTH] & pipe_emit[LANE_DEPTH] & pipe_word_end[LANE_DEPTH];
  assign fifo_not_empty = fifo_level != '0;

  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_entry
    logic [HALVES-1:0] part_clk;
    logic [1:0]        stream;
    logic [4:0]        symbol;
    logic              first;
    logic              last;

    for (genvar part = 0; part < HALVES; part++) begin : g_part
      logic                 enable;
      logic [LANE_BITS-1:0] data;

      assign enable = pipe_valid[LANE_DEPTH] & pipe_emit[LANE_DEPTH] & (pipe_half[LANE_DEPTH] == 1'(part)) & (write_pointer == POINTER_BITS'(entry));

      rsb_clock_gate u_part_gate (
        .clk     (clk),
        .enable  (enable),
        .test_en (scan_en),
        .gclk    (part_clk[part])
      );

      always_ff @(posedge part_clk[part]) begin
        data <= lane_result;
      end

      assign fifo_data[entry][LANE_BITS*part +: LANE_BITS] = data;
    end

    always_ff @(posedge part_clk[HALVES-1]) begin
      stream <= pipe_stream[LANE_DEPTH];
      symbol <= pipe_entry[LANE_DEPTH];
      first <= pipe_first[LANE_DEPTH];
      last <= pipe_last[LANE_DEPTH];
    end

    assign fifo_stream[entry] = stream;
    assign fifo_symbol[entry] = symbol;
    assign fifo_first[entry] = first;
    assign fifo_last[entry] = last;
  end

  // move the FIFO pointers
  logic                  fifo_load;
  logic [LEVEL_BITS-1:0] level_after_push;

  assign fifo_load = !fft_valid | fft_ready;
  assign fifo_pop = fifo_load & fifo_not_empty;
  assign level_after_push = fifo_level + LEVEL_BITS'(fifo_push);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_level <= '0;
    end else begin
      if (fifo_push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(FIFO_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (fifo_pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(FIFO_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      fifo_level <= fifo_pop ? level_after_push - 1'b1 : level_after_push;
    end
  end

  // load the output registers
  // fft_ready has no register of its own. It drives the output register enable
  // and the read pointer directly, which keeps a beat on the port until the
  // cycle in which it is taken.
  logic output_enable;
  logic output_clk;

  assign output_enable = fifo_pop | rst;

  rsb_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (output_enable),
    .test_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      fft_valid <= 1'b0;
    end else if (fifo_load) begin
      fft_valid <= fifo_not_empty;
    end
  end

  always_ff @(posedge output_clk) begin
    fft_data <= fifo_data[read_pointer];
    if (rst) begin
      fft_stream <= '0;
      fft_symbol <= '0;
      fft_first <= 1'b0;
      fft_last <= 1'b0;
    end else begin
      fft_stream <= fifo_stream[read_pointer];
      fft_symbol <= fifo_symbol[read_pointer];
      fft_first <= fifo_first[read_pointer];
      fft_last <= fifo_last[read_pointer];
    end
  end

  // check the lane slot
  // A word's data and its context arrive in the same cycle. At two lanes no
  // word arrives while the lanes take the second half of the previous one.
  lane_slot_free: assert property (@(posedge clk) disable iff (rst) !rd_valid || (context_valid[BANK_RD_LATENCY] && !second_half));
  context_has_data: assert property (@(posedge clk) disable iff (rst) !context_valid[BANK_RD_LATENCY] || rd_valid);

  // check credits and lane depth
  fifo_room: assert property (@(posedge clk) disable iff (rst) !fifo_push || (fifo_level < LEVEL_BITS'(FIFO_DEPTH)));
  lane_depth_match: assert property (@(posedge clk) disable iff (rst) lane_out_valid == {LANES{pipe_valid[LANE_DEPTH]}});

endmodule

// Sample bank array

module rsb_bank_array
  import rsb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  rd_req,
  input  logic [ADDR_BITS-1:0]  rd_addr,
  output logic                  rd_valid,
  output logic [WORD_BITS-1:0]  rd_data,

  input  logic                  wr_req,
  input  logic [ADDR_BITS-1:0]  wr_addr,
  input  logic [WORD_BITS-1:0]  wr_data,
  input  logic [5:0]            wr_tag,
  output logic                  wr_done,
  output logic [5:0]            wr_done_tag
);

  localparam int PAIRS = BANKS / 2;

  // decode banks
  logic [BANKS-1:0] read_bank;
  logic [BANKS-1:0] write_bank;

  assign read_bank = BANKS'(rd_req) << rd_addr[3:0];
  assign write_bank = BANKS'(wr_req) << wr_addr[3:0];

  // The scheduler never sends a read and a write to one bank. Should it do
  // so, the read is made and the write is lost.
  bank_conflict : assert property (
    @(posedge clk) disable iff (rst) !(rd_req && wr_req && rd_addr[3:0] == wr_addr[3:0])
  );

  // register bank requests
  logic [BANKS-1:0]     bank_ce;
  logic [BANKS-1:0]     bank_we;
  logic [7:0]           bank_row [BANKS];
  logic [WORD_BITS-1:0] pair_wdata [PAIRS];
  logic [WORD_BITS-1:0] bank_rdata [BANKS];
  logic [WORD_BITS-1:0] pair_rdata [PAIRS];

  // A request crosses to its pair in the first cycle and meets the bank at
  // the second edge. Read data is registered at the pair, then crosses back
  // and is selected into the centre register, so every cycle carries either
  // one long wire span or one bank access.
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      bank_ce <= read_bank | write_bank;
      bank_we <= write_bank & ~read_bank;
    end
  end

  // build pair registers
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    localparam int EVEN = 2 * pair;
    localparam int ODD = 2 * pair + 1;

    logic                 request_clk;
    logic                 wdata_clk;
    logic                 rdata_clk;
    logic [7:0]           even_row;
    logic [7:0]           odd_row;
    logic [WORD_BITS-1:0] write_word;
    logic [WORD_BITS-1:0] read_word;
    logic                 even_read;
    logic                 odd_read;

    // capture row addresses
    rsb_clock_gate u_request_gate (
      .clk     (clk),
      .enable  (read_bank[EVEN] | read_bank[ODD] | write_bank[EVEN] | write_bank[ODD]),
      .test_en (scan_en),
      .gclk    (request_clk)
    );

    always_ff @(posedge request_clk) begin
      even_row <= read_bank[EVEN] ? rd_addr[11:4] : wr_addr[11:4];
      odd_row <= read_bank[ODD] ? rd_addr[11:4] : wr_addr[11:4];
    end

    assign bank_row[EVEN] = even_row;
    assign bank_row[ODD] = odd_row;

    // capture write data
    rsb_clock_gate u_wdata_gate (
      .clk     (clk),
      .enable  (write_bank[EVEN] | write_bank[ODD]),
      .test_en (scan_en),
      .gclk    (wdata_clk)
    );

    always_ff @(posedge wdata_clk) begin
      write_word <= wr_data;
    end

    assign pair_wdata[pair] = write_word;

    // track the bank being read
    always_ff @(posedge clk) begin
      if (rst) begin
        even_read <= 1'b0;
        odd_read <= 1'b0;
      end else begin
        even_read <= bank_ce[EVEN] & ~bank_we[EVEN];
        odd_read <= bank_ce[ODD] & ~bank_we[ODD];
      end
    end

    // capture read data
    rsb_clock_gate u_rdata_gate (
      .clk     (clk),
      .enable  (even_read | odd_read),
      .test_en (scan_en),
      .gclk    (rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
      read_word <= (bank_rdata[EVEN] & {WORD_BITS{even_read}}) | (bank_rdata[ODD] & {WORD_BITS{odd_read}});
    end

    assign pair_rdata[pair] = read_word;
  end

  // place banks
  rsb_sram_256x128 u_bank_0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[0]),
    .we      (bank_we[0]),
    .addr    (bank_row[0]),
    .wdata   (pair_wdata[0]),
    .rdata   (bank_rdata[0])
  );

  rsb_sram_256x128 u_bank_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[1]),
    .we      (bank_we[1]),
    .addr    (bank_row[1]),
    .wdata   (pair_wdata[0]),
    .rdata   (bank_rdata[1])
  );

  rsb_sram_256x128 u_bank_2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[2]),
    .we      (bank_we[2]),
    .addr    (bank_row[2]),
    .wdata   (pair_wdata[1]),
    .rdata   (bank_rdata[2])
  );

  rsb_sram_256x128 u_bank_3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[3]),
    .we      (bank_we[3]),
    .addr    (bank_row[3]),
    .wdata   (pair_wdata[1]),
    .rdata   (bank_rdata[3])
  );

  rsb_sram_256x128 u_bank_4 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[4]),
    .we      (bank_we[4]),
    .addr    (bank_row[4]),
    .wdata   (pair_wdata[2]),
    .rdata   (bank_rdata[4])
  );

  rsb_sram_256x128 u_bank_5 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[5]),
    .we      (bank_we[5]),
    .addr    (bank_row[5]),
    .wdata   (pair_wdata[2]),
    .rdata   (bank_rdata[5])
  );

  rsb_sram_256x128 u_bank_6 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[6]),
    .we      (bank_we[6]),
    .addr    (bank_row[6]),
    .wdata   (pair_wdata[3]),
    .rdata   (bank_rdata[6])
  );

  rsb_sram_256x128 u_bank_7 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[7]),
    .we      (bank_we[7]),
    .addr    (bank_row[7]),
    .wdata   (pair_wdata[3]),
    .rdata   (bank_rdata[7])
  );

  rsb_sram_256x128 u_bank_8 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[8]),
    .we      (bank_we[8]),
    .addr    (bank_row[8]),
    .wdata   (pair_wdata[4]),
    .rdata   (bank_rdata[8])
  );

  rsb_sram_256x128 u_bank_9 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[9]),
    .we      (bank_we[9]),
    .addr    (bank_row[9]),
    .wdata   (pair_wdata[4]),
    .rdata   (bank_rdata[9])
  );

  rsb_sram_256x128 u_bank_10 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[10]),
    .we      (bank_we[10]),
    .addr    (bank_row[10]),
    .wdata   (pair_wdata[5]),
    .rdata   (bank_rdata[10])
  );

  rsb_sram_256x128 u_bank_11 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[11]),
    .we      (bank_we[11]),
    .addr    (bank_row[11]),
    .wdata   (pair_wdata[5]),
    .rdata   (bank_rdata[11])
  );

  rsb_sram_256x128 u_bank_12 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[12]),
    .we      (bank_we[12]),
    .addr    (bank_row[12]),
    .wdata   (pair_wdata[6]),
    .rdata   (bank_rdata[12])
  );

  rsb_sram_256x128 u_bank_13 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[13]),
    .we      (bank_we[13]),
    .addr    (bank_row[13]),
    .wdata   (pair_wdata[6]),
    .rdata   (bank_rdata[13])
  );

  rsb_sram_256x128 u_bank_14 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[14]),
    .we      (bank_we[14]),
    .addr    (bank_row[14]),
    .wdata   (pair_wdata[7]),
    .rdata   (bank_rdata[14])
  );

  rsb_sram_256x128 u_bank_15 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[15]),
    .we      (bank_we[15]),
    .addr    (bank_row[15]),
    .wdata   (pair_wdata[7]),
    .rdata   (bank_rdata[15])
  );

  // track read returns
  logic [2:0]           read_valid_delay;
  logic [PAIRS-1:0]     read_pair_delay [3];
  logic [WORD_BITS-1:0] selected_word;
  logic                 centre_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_delay <= '0;
      rd_valid <= 1'b0;
    end else begin
      read_valid_delay <= {read_valid_delay[1:0], rd_req};
      rd_valid <= read_valid_delay[2];
    end
  end

  always_ff @(posedge clk) begin
    read_pair_delay[0] <= PAIRS'(1) << rd_addr[3:1];
    read_pair_delay[1] <= read_pair_delay[0];
    read_pair_delay[2] <= read_pair_delay[1];
  end

  // select pair at the centre
  rsb_clock_gate u_centre_gate (
    .clk     (clk),
    .enable  (read_valid_delay[2]),
    .test_en (scan_en),
    .gclk    (centre_clk)
  );

  always_comb begin
    selected_word = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      selected_word |= pair_rdata[pair] & {WORD_BITS{read_pair_delay[2][pair]}};
    end
  end

  always_ff @(posedge centre_clk) begin
    rd_data <= selected_word;
  end

  // report write completion
  logic [1:0] write_valid_delay;
  logic [5:0] write_tag_delay [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid_delay <= '0;
      write_tag_delay[0] <= '0;
      write_tag_delay[1] <= '0;
      wr_done <= 1'b0;
      wr_done_tag <= '0;
    end else begin
      write_valid_delay <= {write_valid_delay[0], wr_req};
      if (wr_req) begin
        write_tag_delay[0] <= wr_tag;
      end
      write_tag_delay[1] <= write_tag_delay[0];
      wr_done <= write_valid_delay[1];
      wr_done_tag <= write_tag_delay[1];
    end
  end

endmodule

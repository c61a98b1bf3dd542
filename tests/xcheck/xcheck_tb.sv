// Reset X check testbench

`timescale 1ns/1ps

module xcheck_tb;

  localparam realtime CLK_HALF = 370ps;
  localparam realtime PCLK_HALF = 5ns;
  localparam realtime PCLK_START = 3ns;
  localparam int RESET_PCLK_CYCLES = 20;
  localparam int SETTLE_PCLK_CYCLES = 10;
  localparam int RUN_PCLK_CYCLES = 30;
  localparam int OUTPUTS = 8;

  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic [3:0]   ing_valid;
  logic [3:0]   ing_sync;
  logic [127:0] ing_data;
  logic         fft_valid;
  logic         fft_ready;
  logic [127:0] fft_data;
  logic [1:0]   fft_stream;
  logic [4:0]   fft_symbol;
  logic         fft_first;
  logic         fft_last;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic         scan_en;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;

  pisces_rsb dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .ing_valid    (ing_valid),
    .ing_sync     (ing_sync),
    .ing_data     (ing_data),
    .fft_valid    (fft_valid),
    .fft_ready    (fft_ready),
    .fft_data     (fft_data),
    .fft_stream   (fft_stream),
    .fft_symbol   (fft_symbol),
    .fft_first    (fft_first),
    .fft_last     (fft_last),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .apb_irq      (apb_irq),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // control outputs under check
  string names [OUTPUTS] = '{"fft_valid", "fft_first", "fft_last", "fft_stream", "fft_symbol", "apb_pready",
                             "apb_pslverr", "apb_irq"};
  bit    core_domain [OUTPUTS] = '{1, 1, 1, 1, 1, 0, 0, 0};
  bit    must_be_low [OUTPUTS] = '{1, 0, 0, 0, 0, 1, 1, 1};
  int    unknown_samples [OUTPUTS];
  int    high_samples [OUTPUTS];
  time   first_unknown [OUTPUTS];
  time   last_unknown [OUTPUTS];
  int    samples [OUTPUTS];
  bit    checking;

  function automatic logic [4:0] output_value(int index);
    case (index)
      0: return {4'b0, fft_valid};
      1: return {4'b0, fft_first};
      2: return {4'b0, fft_last};
      3: return {3'b0, fft_stream};
      4: return fft_symbol;
      5: return {4'b0, apb_pready};
      6: return {4'b0, apb_pslverr};
      default: return {4'b0, apb_irq};
    endcase
  endfunction

  // check one domain's outputs
  task automatic sample(bit core);
    logic [4:0] value;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (core_domain[index] != core) begin
        continue;
      end
      value = output_value(index);
      samples[index]++;
      if ($isunknown(value)) begin
        if (unknown_samples[index] == 0) begin
          first_unknown[index] = $time;
          $display("xcheck: %s is unknown at %0t", names[index], $time);
        end
        unknown_samples[index]++;
        last_unknown[index] = $time;
      end else if (must_be_low[index] && value != 0) begin
        if (high_samples[index] == 0) begin
          $display("xcheck: %s is high at %0t with no access and no sample", names[index], $time);
        end
        high_samples[index]++;
      end
    end
  endtask

  // clocks
  initial begin
    clk = 1'b0;
    forever begin
      #CLK_HALF clk = ~clk;
    end
  end

  initial begin
    pclk = 1'b0;
    #PCLK_START;
    forever begin
      #PCLK_HALF pclk = ~pclk;
    end
  end

  // Outputs change just after the rising edges, so each domain is sampled on
  // its falling edge.
  always @(negedge clk) begin
    if (checking) begin
      sample(1'b1);
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      sample(1'b0);
    end
  end

  initial begin
    int passed;
    int failed;
    int unknown_at_start;
    int data_unknown;

    $timeformat(-9, 2, " ns", 0);

    // drive every input to a known value
    // fft_ready stays low, so a register that holds a beat while the FFT
    // engine waits is cleared by its reset alone.
    checking = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    ing_valid = '0;
    ing_sync = '0;
    ing_data = '0;
    fft_ready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    foreach (unknown_samples[index]) begin
      unknown_samples[index] = 0;
      high_samples[index] = 0;
      samples[index] = 0;
    end

    // confirm that the netlist starts unknown
    // Outputs known before any clock edge would mean the simulation did not
    // start from X, and then this check would prove nothing.
    #1ns;
    unknown_at_start = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if ($isunknown(output_value(index))) begin
        unknown_at_start++;
      end
    end
    $display("xcheck: %0d of %0d control outputs unknown at the start", unknown_at_start, OUTPUTS);
    if (unknown_at_start == 0) begin
      $fatal(1, "xcheck: no control output starts unknown, so the start state is not X");
    end

    // hold both resets with the clocks running
    $display("xcheck: resets held for %0d pclk cycles", RESET_PCLK_CYCLES);
    repeat (SETTLE_PCLK_CYCLES) @(posedge pclk);
    $display("xcheck: checking control outputs from %0t", $time);
    checking = 1'b1;
    repeat (RESET_PCLK_CYCLES - SETTLE_PCLK_CYCLES) @(posedge pclk);

    // release the resets and idle
    @(negedge pclk);
    rst_n = 1'b1;
    #1.3ns;
    presetn = 1'b1;
    $display("xcheck: resets released at %0t", $time);
    repeat (RUN_PCLK_CYCLES) @(posedge pclk);
    @(negedge pclk);
    checking = 1'b0;

    // report each output
    passed = 0;
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (samples[index] == 0) begin
        failed++;
        $display("xcheck: %s failed, never sampled", names[index]);
      end else if (unknown_samples[index] > 0) begin
        failed++;
        $display("xcheck: %s failed, unknown in %0d of %0d samples, from %0t to %0t", names[index],
                 unknown_samples[index], samples[index], first_unknown[index], last_unknown[index]);
      end else if (high_samples[index] > 0) begin
        failed++;
        $display("xcheck: %s failed, high in %0d of %0d samples", names[index], high_samples[index],
                 samples[index]);
      end else begin
        passed++;
        $display("xcheck: %s passed, known in all %0d samples", names[index], samples[index]);
      end
    end

    // note the data outputs
    data_unknown = 0;
    foreach (fft_data[bit_index]) begin
      data_unknown += $isunknown(fft_data[bit_index]);
    end
    foreach (apb_prdata[bit_index]) begin
      data_unknown += $isunknown(apb_prdata[bit_index]);
    end
    $display("xcheck: %0d of 160 data output bits unknown at the end, which is allowed", data_unknown);
    $display("xcheck: %0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("xcheck: %0d control outputs failed", failed);
    end
    $finish;
  end

endmodule

// Scan flush testbench

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 12;
  localparam realtime PERIOD = 10ns;
  localparam int PROGRESS_CYCLES = 500;
  localparam int WINDOW = 64;

  logic         tester_clock;
  logic         rst_n;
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

  // Both clocks come from the one tester clock, as in shift on the tester.
  pisces_rsb dut (
    .clk          (tester_clock),
    .rst_n        (rst_n),
    .pclk         (tester_clock),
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

  // chain table
  int chain_flops [CHAINS];
  bit chain_invert [CHAINS];
  int longest;
  int cycles;

  // streams in and out
  bit   stream_in [CHAINS][$];
  logic stream_out [CHAINS][$];
  int   wrong [CHAINS];
  int   first_wrong [CHAINS];
  int   compared [CHAINS];

  initial begin
    tester_clock = 1'b0;
    forever begin
      #(PERIOD / 2) tester_clock = ~tester_clock;
    end
  end

  // read the chain table
  task automatic read_chains(string path);
    int file;
    int chain;
    int flops;
    int invert;
    foreach (chain_flops[c]) begin
      chain_flops[c] = -1;
      chain_invert[c] = 1'b0;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan flush: cannot open the chain table %s", path);
    end
    while ($fscanf(file, "%d %d %d", chain, flops, invert) == 3) begin
      if (chain < 0 || chain >= CHAINS || flops < 1) begin
        $fatal(1, "scan flush: bad row in the chain table: %0d %0d %0d", chain, flops, invert);
      end
      chain_flops[chain] = flops;
      chain_invert[chain] = invert[0];
    end
    $fclose(file);
    longest = 0;
    foreach (chain_flops[c]) begin
      if (chain_flops[c] > longest) begin
        longest = chain_flops[c];
      end
      if (chain_flops[c] < 0) begin
        $display("scan flush: chain %0d has no row in the chain table", c);
      end else begin
        $display("scan flush: chain %0d, %0d flops, %s", c, chain_flops[c],
                 chain_invert[c] ? "inverting" : "not inverting");
      end
    end
  endtask

  // build one input stream per chain
  // Each chain shifts a 32-bit LFSR sequence from a seed of its own, so a
  // stuck flop, a missing or extra flop, an extra inversion or a link into
  // another chain all change the bits that leave the chain. The long period
  // keeps one chain's stream from repeating another's at any delay.
  task automatic build_streams();
    bit [31:0] state;
    cycles = 2 * longest + WINDOW;
    for (int c = 0; c < CHAINS; c++) begin
      state = 32'hACE1_5EED ^ (32'(c + 1) * 32'h9E37_79B9);
      if (state == 0) begin
        state = 32'h0000_0001;
      end
      for (int t = 0; t < cycles; t++) begin
        stream_in[c].push_back(state[0]);
        state = {state[0] ^ state[10] ^ state[30] ^ state[31], state[31:1]};
      end
    end
  endtask

  // find what a wrong chain carries
  // The last bits that left the chain are matched against every scan input
  // at every delay, which names a swapped link or a wrong length.
  function automatic string explain(int chain);
    int start;
    int matched;
    start = cycles - WINDOW;
    for (int source = 0; source < CHAINS; source++) begin
      for (int delay = 1; delay <= start; delay++) begin
        for (int invert = 0; invert < 2; invert++) begin
          matched = 0;
          for (int t = start; t < cycles; t++) begin
            if (stream_out[chain][t] === (stream_in[source][t - delay] ^ invert[0])) begin
              matched++;
            end
          end
          if (matched == WINDOW) begin
            return $sformatf("its last %0d bits are scan_in[%0d] after %0d flops%s", WINDOW, source, delay,
                             invert ? ", inverted" : "");
          end
        end
      end
    end
    return $sformatf("its last %0d bits match no scan input at any delay", WINDOW);
  endfunction

  initial begin
    string table_path;
    int passed;
    int failed;
    logic expected;

    // take the chain table
    if (!$value$plusargs("chains=%s", table_path)) begin
      $fatal(1, "scan flush: no chain table given (+chains=FILE)");
    end
    read_chains(table_path);
    build_streams();
    $display("scan flush: shifting %0d cycles of %0.1f ns", cycles, PERIOD / 1ns);

    // hold functional inputs and resets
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
    scan_en = 1'b1;
    scan_in = '0;
    foreach (wrong[c]) begin
      wrong[c] = 0;
      first_wrong[c] = -1;
      compared[c] = 0;
    end

    // shift and compare
    // Inputs change on the falling edge and outputs are read 1 ns before the
    // rising edge, so nothing races the clock.
    for (int t = 0; t < cycles; t++) begin
      @(negedge tester_clock);
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = stream_in[c][t];
      end
      #(PERIOD / 2 - 1ns);
      for (int c = 0; c < CHAINS; c++) begin
        stream_out[c].push_back(scan_out[c]);
        if (chain_flops[c] < 0 || t < chain_flops[c]) begin
          continue;
        end
        expected = stream_in[c][t - chain_flops[c]] ^ chain_invert[c];
        compared[c]++;
        if (scan_out[c] !== expected) begin
          if (wrong[c] == 0) begin
            first_wrong[c] = t;
            $display("scan flush: chain %0d first wrong bit at cycle %0d, scan_out %b, expected %b", c, t,
                     scan_out[c], expected);
          end
          wrong[c]++;
        end
      end
      if ((t + 1) % PROGRESS_CYCLES == 0) begin
        $display("scan flush: %0d of %0d cycles shifted", t + 1, cycles);
      end
    end

    // report each chain
    passed = 0;
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (chain_flops[c] >= 0 && wrong[c] == 0 && compared[c] > 0) begin
        passed++;
        $display("scan flush: chain %0d passed, %0d bits compared", c, compared[c]);
      end else if (chain_flops[c] < 0) begin
        failed++;
        $display("scan flush: chain %0d failed, no trace of it; %s", c, explain(c));
      end else begin
        failed++;
        $display("scan flush: chain %0d failed, %0d of %0d bits wrong from cycle %0d; %s", c, wrong[c], compared[c],
                 first_wrong[c], explain(c));
      end
    end
    $display("scan_flush: %0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("scan flush: %0d chains failed", failed);
    end
    $finish;
  end

endmodule

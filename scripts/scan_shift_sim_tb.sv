// Scan shift testbench: a random pattern is shifted through all 16 chains of the netlist.
`timescale 1ns/10ps
module scan_shift_tb;

  localparam int CHAINS = 16;

  // Q and RESET_B of every scan flop in the netlist, and its name
  `include "scan_taps.svh"

  logic        test_clk  = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en   = 1'b1;
  logic        reset_n   = 1'b0;
  logic [15:0] scan_in   = '0;
  wire  [15:0] scan_out;
  wire  [15:0] host_data;
  wire         host_valid;
  wire         host_ready;
  wire         wl_clk;
  wire         spi_miso;
  wire         irq;

  aalborg_fmt dut (
    .core_clk   (test_clk),
    .host_clk   (1'b0),
    .rl_clk     (1'b0),
    .core_rst_n (reset_n),
    .host_rst_n (reset_n),
    .rl_rst_n   (reset_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .rl_data    (scan_in),
    .wl_data    (scan_out),
    .wl_clk     (wl_clk),
    .host_data  (host_data),
    .host_valid (host_valid),
    .host_ready (host_ready),
    .spi_cs_n   (1'b1),
    .spi_sck    (1'b0),
    .spi_mosi   (1'b0),
    .spi_miso   (spi_miso),
    .irq        (irq)
  );

  // TEST CLOCK
  always #5 test_clk = ~test_clk;

  logic [15:0] pattern [$];
  int          chain_tap [CHAINS][$];
  int          windows;
  int          shortest;
  int          longest;
  int          stream_errors = 0;
  int          order_errors  = 0;
  int          reset_errors  = 0;
  int          stream_checks = 0;
  logic        shifting      = 1'b0;

  // RESET MONITOR
  // A reset pulse between two windows is caught here, not only at the checks.
  always @(tap_reset_n) begin
    if (shifting && tap_reset_n !== '1) begin
      reset_errors++;
      if (reset_errors <= 10) begin
        $display("%0t: a flop reset is asserted during shift", $time);
      end
    end
  end

  // One window is four test clock cycles, in which every group shifts once.
  // At the end of window w, flop k of a chain holds the bit applied in window
  // w - k, and the chain's output shows the bit of window w - (length - 1).
  task automatic check_window(input int w);
    for (int c = 0; c < CHAINS; c++) begin
      int length = chain_tap[c].size();
      if (w >= length - 1) begin
        stream_checks++;
        if (scan_out[c] !== pattern[w - length + 1][c]) begin
          stream_errors++;
          if (stream_errors <= 10) begin
            $display("window %0d: chain %0d output %b, expected %b", w, c, scan_out[c], pattern[w - length + 1][c]);
          end
        end
      end
      for (int k = 0; k < length; k++) begin
        int tap = chain_tap[c][k];
        if (w >= k && tap_q[tap] !== pattern[w - k][c]) begin
          order_errors++;
          if (order_errors <= 10) begin
            $display("window %0d: chain %0d position %0d (%s) holds %b, expected %b", w, c, k, tap_name[tap], tap_q[tap], pattern[w - k][c]);
          end
        end
        if (tap_reset_n[tap] !== 1'b1) begin
          reset_errors++;
          if (reset_errors <= 10) begin
            $display("window %0d: chain %0d position %0d (%s) has RESET_B asserted", w, c, k, tap_name[tap]);
          end
        end
      end
    end
  endtask

  initial begin
    string pattern_file;
    string chain_file;
    string dump_file;
    bit    dumping;
    int    dump_from = 0;
    int    dump_windows;
    int    handle;
    int    chain;
    int    tap;
    logic [15:0] word;

    // CHAINS AND PATTERN
    if (!$value$plusargs("chains=%s", chain_file) || !$value$plusargs("pattern=%s", pattern_file)) begin
      $display("SCAN SHIFT FAIL: +chains and +pattern are required");
      $finish;
    end
    handle = $fopen(chain_file, "r");
    while ($fscanf(handle, "%d %d", chain, tap) == 2) begin
      chain_tap[chain].push_back(tap);
    end
    $fclose(handle);
    handle = $fopen(pattern_file, "r");
    while ($fscanf(handle, "%h", word) == 1) begin
      pattern.push_back(word);
    end
    $fclose(handle);
    windows = pattern.size();
    shortest = chain_tap[0].size();
    longest = chain_tap[0].size();
    for (int c = 1; c < CHAINS; c++) begin
      shortest = chain_tap[c].size() < shortest ? chain_tap[c].size() : shortest;
      longest = chain_tap[c].size() > longest ? chain_tap[c].size() : longest;
    end

    // A dump window starts once every chain holds random fill, and the run
    // ends with it, since Verilator cannot pause a dump.
    dumping = $value$plusargs("dump=%s", dump_file);
    void'($value$plusargs("dump_from=%d", dump_from));
    if ($value$plusargs("dump_windows=%d", dump_windows)) begin
      windows = dump_from + dump_windows < windows ? dump_from + dump_windows : windows;
    end

    // RESET
    // The pins reach every domain through the test bypass and are held high
    // for the whole shift.
    repeat (4) @(negedge test_clk);
    reset_n = 1'b1;
    @(negedge test_clk);
    shifting = 1'b1;

    // SHIFT
    for (int w = 0; w < windows; w++) begin
      @(negedge test_clk);
      if (dumping && w == dump_from) begin
        $dumpfile(dump_file);
        $dumpvars(0, dut);
      end
      if (w > 0) begin
        check_window(w - 1);
      end
      scan_in = pattern[w];
      repeat (3) @(negedge test_clk);
    end
    @(negedge test_clk);
    check_window(windows - 1);

    $display("chains %0d, lengths %0d to %0d, windows %0d, output bits checked %0d",
             CHAINS, shortest, longest, windows, stream_checks);
    $display("output errors %0d, flop content errors %0d, reset errors %0d", stream_errors, order_errors, reset_errors);
    if (stream_errors == 0 && order_errors == 0 && reset_errors == 0 && stream_checks > 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule

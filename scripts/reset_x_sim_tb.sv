`timescale 1ns/1ps

module reset_x_tb;

  // BOARD TIMING (ns)
  localparam real CORE_HALF      = 4.3475;
  localparam real HOST_HALF      = 10.0;
  localparam real LANE_HALF      = 8.333;
  localparam real STRAPS_AT      = 5.0;     // resets low, test pins tied, spi_cs_n pulled up
  localparam real CLOCKS_AT      = 40.0;
  localparam real ARM_AT         = 40.0 + 8 * 2 * HOST_HALF;
  localparam real CORE_RELEASE   = 40.0 + 16 * 2 * HOST_HALF + 0.3;
  localparam real LANE_RELEASE   = CORE_RELEASE + 17.6;
  localparam real HOST_RELEASE   = CORE_RELEASE + 31.4;
  localparam int  RUN_CYCLES     = 400;     // core cycles after the last release
  localparam int  READY_CYCLES   = 8;       // host cycles after the release until ready is driven

  // PINS
  wire  [15:0] host_data;
  wire         host_valid;
  wire         host_ready;
  wire  [15:0] wl_data;
  wire         wl_clk;
  reg   [15:0] rl_data;
  reg          rl_clk;
  reg          spi_cs_n;
  reg          spi_sck;
  reg          spi_mosi;
  wire         spi_miso;
  wire         irq;
  reg          core_clk;
  reg          host_clk;
  reg          core_rst_n;
  reg          host_rst_n;
  reg          rl_rst_n;
  reg          test_mode;
  reg          scan_en;

  aalborg_fmt dut (
    .host_data  (host_data),
    .host_valid (host_valid),
    .host_ready (host_ready),
    .wl_data    (wl_data),
    .wl_clk     (wl_clk),
    .rl_data    (rl_data),
    .rl_clk     (rl_clk),
    .spi_cs_n   (spi_cs_n),
    .spi_sck    (spi_sck),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .irq        (irq),
    .core_clk   (core_clk),
    .host_clk   (host_clk),
    .core_rst_n (core_rst_n),
    .host_rst_n (host_rst_n),
    .rl_rst_n   (rl_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en)
  );

  // HOST SIDE
  // The host drives data and valid through series resistors, modelled as weak
  // drivers, so the chip's own drive always shows at the pins. For a probe the
  // host side pulls all 18 pins to 0 and then to 1: a pin the chip drives keeps
  // its level, an undriven pin follows, and an unknown enable or level is X.
  reg   [15:0] host_data_drive;
  reg          host_valid_drive;
  reg          probe_on;
  reg          probe_level;

  assign (weak0, weak1) host_data  = probe_on ? {16{probe_level}} : host_data_drive;
  assign (weak0, weak1) host_valid = probe_on ? probe_level : host_valid_drive;
  assign (weak0, weak1) host_ready = probe_on ? probe_level : 1'bz;

  // CHECK STATE
  reg          armed;
  integer      failures;
  integer      core_edges;
  integer      host_edges;
  integer      lane_edges;
  integer      wl_clk_edges;
  integer      host_edges_released;
  integer      ready_driven_edges;
  reg   [17:0] drive_low;
  reg   [17:0] drive_high;

  task report(input string pin, input string seen);
    begin
      failures = failures + 1;
      if (failures <= 10) $display("XCHECK FAIL %0.3f ns %0s is %0s", $realtime, pin, seen);
    end
  endtask

  // Every output pin that is only ever an output: no X and no Z.
  task check_outputs;
    integer i;
    begin
      for (i = 0; i < 16; i = i + 1)
        if (wl_data[i] !== 1'b0 && wl_data[i] !== 1'b1) report($sformatf("wl_data[%0d]", i), $sformatf("%b", wl_data[i]));
      if (wl_clk !== 1'b0 && wl_clk !== 1'b1) report("wl_clk", $sformatf("%b", wl_clk));
      if (spi_miso !== 1'b0 && spi_miso !== 1'b1) report("spi_miso", $sformatf("%b", spi_miso));
      if (irq !== 1'b0 && irq !== 1'b1) report("irq", $sformatf("%b", irq));
    end
  endtask

  // Host pins: {host_data, host_valid, host_ready}. Each must be either
  // driven by the chip to a known level or not driven at all.
  task probe_host_pins;
    integer i;
    begin
      probe_on = 1'b1;
      probe_level = 1'b0;
      #0.01;
      drive_low = {host_data, host_valid, host_ready};
      probe_level = 1'b1;
      #0.01;
      drive_high = {host_data, host_valid, host_ready};
      probe_on = 1'b0;
      for (i = 0; i < 18; i = i + 1)
        if (drive_low[i] !== 1'b0 && drive_low[i] !== 1'b1 || drive_high[i] !== 1'b0 && drive_high[i] !== 1'b1)
          report(host_pin_name(i), $sformatf("%b/%b under pull 0/1", drive_low[i], drive_high[i]));
    end
  endtask

  function string host_pin_name(input integer i);
    begin
      if (i == 0) host_pin_name = "host_ready drive";
      else if (i == 1) host_pin_name = "host_valid drive";
      else host_pin_name = $sformatf("host_data[%0d] drive", i - 2);
    end
  endfunction

  // CLOCKS
  // Each clock pin floats until the oscillator starts.
  initial begin
    core_clk = 1'bx;
    #(CLOCKS_AT);
    core_clk = 1'b0;
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  initial begin
    host_clk = 1'bx;
    #(CLOCKS_AT + 3.1);
    host_clk = 1'b0;
    forever #(HOST_HALF) host_clk = ~host_clk;
  end

  initial begin
    rl_clk = 1'bx;
    #(CLOCKS_AT + 1.7);
    rl_clk = 1'b0;
    forever #(LANE_HALF) rl_clk = ~rl_clk;
  end

  always @(posedge core_clk) core_edges = core_edges + 1;
  always @(posedge host_clk) host_edges = host_edges + 1;
  always @(posedge rl_clk) lane_edges = lane_edges + 1;
  always @(posedge wl_clk) if (armed) wl_clk_edges = wl_clk_edges + 1;

  // BOARD INPUTS
  // The channel chip sends random bits once it is out of its own reset, and
  // the host random data with valid low. spi_mosi is never driven.
  always @(posedge rl_clk) if ($realtime > LANE_RELEASE) #3.0 rl_data = $random;
  always @(posedge host_clk) if ($realtime > HOST_RELEASE) #2.0 host_data_drive = $random;

  // CHECKS
  // Outputs are checked on both core clock edges, 1 ps after any change, and
  // the host pins are probed in the middle of every host cycle.
  always @(posedge core_clk or negedge core_clk) if (armed) #0.2 check_outputs;
  always @(wl_data or wl_clk or spi_miso or irq) if (armed) #0.001 check_outputs;
  always @(negedge host_clk) if (armed) begin
    #2.0;
    probe_host_pins;
    if ($realtime > HOST_RELEASE) begin
      host_edges_released = host_edges_released + 1;
      if ((drive_low[0] === 1'b0 || drive_low[0] === 1'b1) && drive_low[0] === drive_high[0]) begin
        if (ready_driven_edges < 0) begin
          ready_driven_edges = host_edges_released;
          $display("XCHECK host_ready driven by the chip from %0.1f ns, host cycle %0d after the last release (core release %0.1f ns)",
                   $realtime, ready_driven_edges, CORE_RELEASE);
        end
      end else if (ready_driven_edges >= 0) begin
        report("host_ready", "undriven again in write direction");
      end
    end
  end

  // POWER-UP AND RESETS
  initial begin
    armed = 1'b0;
    failures = 0;
    core_edges = 0;
    host_edges = 0;
    lane_edges = 0;
    wl_clk_edges = 0;
    host_edges_released = 0;
    ready_driven_edges = -1;
    probe_on = 1'b0;
    probe_level = 1'b0;
    host_data_drive = 16'hxxxx;
    host_valid_drive = 1'bx;
    rl_data = 16'hxxxx;
    spi_mosi = 1'bx;
    spi_sck = 1'bx;
    spi_cs_n = 1'bx;
    test_mode = 1'bx;
    scan_en = 1'bx;
    core_rst_n = 1'bx;
    host_rst_n = 1'bx;
    rl_rst_n = 1'bx;

    #(STRAPS_AT);
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;
    rl_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    spi_cs_n = 1'b1;
    spi_sck = 1'b0;

    #(ARM_AT - STRAPS_AT);
    armed = 1'b1;
    $display("XCHECK armed at %0.1f ns in reset: %0d core, %0d host, %0d lane clock cycles run", $realtime,
             core_edges, host_edges, lane_edges);
    check_outputs;

    #(CORE_RELEASE - ARM_AT);
    core_rst_n = 1'b1;
    #(LANE_RELEASE - CORE_RELEASE);
    rl_rst_n = 1'b1;
    #(HOST_RELEASE - LANE_RELEASE);
    host_rst_n = 1'b1;
    host_valid_drive = 1'b0;

    repeat (RUN_CYCLES) @(posedge core_clk);
    #1.0;
    check_outputs;
    $display("XCHECK end at %0.1f ns: %0d core, %0d host, %0d lane clock cycles run, %0d wl_clk cycles while armed",
             $realtime, core_edges, host_edges, lane_edges, wl_clk_edges);
    if (ready_driven_edges < 0 || ready_driven_edges > READY_CYCLES) begin
      failures = failures + 1;
      $display("XCHECK FAIL host_ready not driven by the chip within %0d host cycles of the last release (first at %0d)",
               READY_CYCLES, ready_driven_edges);
    end
    if (drive_low[17:1] !== 17'h00000 || drive_high[17:1] !== 17'h1FFFF) begin
      failures = failures + 1;
      $display("XCHECK FAIL chip drives host_data or host_valid in write direction (0x%05h under pull 0, 0x%05h under pull 1)",
               drive_low, drive_high);
    end
    if (wl_clk_edges < RUN_CYCLES / 2) begin
      failures = failures + 1;
      $display("XCHECK FAIL wl_clk rose only %0d times while armed", wl_clk_edges);
    end
    if (failures == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL %0d findings", failures);
    $finish;
  end

endmodule

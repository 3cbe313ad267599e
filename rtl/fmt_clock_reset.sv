// Clock and reset generation: test clock muxes, reset synchronisers, write-lane clocks and group clock gates.
module fmt_clock_reset (
  input  logic       core_clk,
  input  logic       host_clk,
  input  logic       rl_clk,
  input  logic       core_rst_n,
  input  logic       host_rst_n,
  input  logic       rl_rst_n,
  input  logic       test_mode,
  input  logic       scan_en,

  output logic       core_rst_n_s,
  output logic       host_rst_n_s,
  output logic       lane_rst_n_s,
  output logic       host_pad_rst_n,  // host pad direction control, reset by core_rst_n only
  output logic       xh_core_rst_n,
  output logic       xh_host_rst_n,
  output logic       xd_core_rst_n,
  output logic       xd_lane_rst_n,
  output logic       host_port_up,
  output logic       lane_port_up,

  output logic       wl_clk,
  output logic       wl_qclk,
  output logic       wl_phase,

  output logic [3:0] core_gclk,
  output logic [3:0] host_gclk,
  output logic [3:0] lane_gclk
);

  // TEST CLOCK MUXES
  // In test_mode the core_clk pad carries test_clk, which then clocks every domain.
  logic host_clk_t;
  logic lane_clk_t;

  fmt_clock_mux u_host_clk_mux (
    .clk0    (host_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (host_clk_t)
  );

  fmt_clock_mux u_lane_clk_mux (
    .clk0    (rl_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (lane_clk_t)
  );

  // DOMAIN RESETS
  fmt_reset_sync u_core_rst_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .test_rst_n  (core_rst_n),
    .rst_n_out   (core_rst_n_s)
  );

  fmt_reset_sync u_host_rst_sync (
    .clk         (host_clk_t),
    .async_rst_n (host_rst_n),
    .test_mode   (test_mode),
    .test_rst_n  (host_rst_n),
    .rst_n_out   (host_rst_n_s)
  );

  fmt_reset_sync u_lane_rst_sync (
    .clk         (lane_clk_t),
    .async_rst_n (rl_rst_n),
    .test_mode   (test_mode),
    .test_rst_n  (rl_rst_n),
    .rst_n_out   (lane_rst_n_s)
  );

  // The host pad drivers keep their direction through a host reset, so their
  // control is reset by the core pin alone, released in the host clock.
  fmt_reset_sync u_host_pad_rst_sync (
    .clk         (host_clk_t),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .test_rst_n  (core_rst_n),
    .rst_n_out   (host_pad_rst_n)
  );

  // CROSSING RESETS
  // Either pin asserts both sides at once, so a pulse shorter than a period of
  // the other clock still clears the far side. Each side releases in its own clock.
  logic xh_pins_n;
  logic xd_pins_n;

  assign xh_pins_n = core_rst_n & host_rst_n;
  assign xd_pins_n = core_rst_n & rl_rst_n;

  fmt_reset_sync u_xh_core_rst_sync (
    .clk         (core_clk),
    .async_rst_n (xh_pins_n),
    .test_mode   (test_mode),
    .test_rst_n  (xh_pins_n),
    .rst_n_out   (xh_core_rst_n)
  );

  fmt_reset_sync u_xh_host_rst_sync (
    .clk         (host_clk_t),
    .async_rst_n (xh_pins_n),
    .test_mode   (test_mode),
    .test_rst_n  (xh_pins_n),
    .rst_n_out   (xh_host_rst_n)
  );

  fmt_reset_sync u_xd_core_rst_sync (
    .clk         (core_clk),
    .async_rst_n (xd_pins_n),
    .test_mode   (test_mode),
    .test_rst_n  (xd_pins_n),
    .rst_n_out   (xd_core_rst_n)
  );

  fmt_reset_sync u_xd_lane_rst_sync (
    .clk         (lane_clk_t),
    .async_rst_n (xd_pins_n),
    .test_mode   (test_mode),
    .test_rst_n  (xd_pins_n),
    .rst_n_out   (xd_lane_rst_n)
  );

  // PORT STATUS
  // The far side's release is seen through a synchroniser that the near side's
  // crossing reset clears, so the status is 1 only while both sides are out of reset.
  fmt_sync u_host_up_sync (
    .clk   (core_clk),
    .rst_n (xh_core_rst_n),
    .d     (xh_host_rst_n),
    .q     (host_port_up)
  );

  fmt_sync u_lane_up_sync (
    .clk   (core_clk),
    .rst_n (xd_core_rst_n),
    .d     (xd_lane_rst_n),
    .q     (lane_port_up)
  );

  // WRITE-LANE CLOCK DIVIDERS
  // wl_qclk samples the wl_clk divider on the falling edge instead of running a
  // second divider, so the two can never start in opposite phases.
  logic wl_divider;
  logic wl_quadrature;

  always_ff @(posedge core_clk or negedge core_rst_n_s) begin
    if (!core_rst_n_s) begin
      wl_divider <= 1'b0;
    end else begin
      wl_divider <= ~wl_divider;
    end
  end

  always_ff @(negedge core_clk or negedge core_rst_n_s) begin
    if (!core_rst_n_s) begin
      wl_quadrature <= 1'b0;
    end else begin
      wl_quadrature <= wl_divider;
    end
  end

  // Copy of the divider state for the serialiser enable, kept apart so the
  // clock net carries no data loads.
  always_ff @(posedge core_clk or negedge core_rst_n_s) begin
    if (!core_rst_n_s) begin
      wl_phase <= 1'b0;
    end else begin
      wl_phase <= ~wl_phase;
    end
  end

  fmt_clock_mux u_wl_clk_mux (
    .clk0    (wl_divider),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (wl_clk)
  );

  fmt_clock_mux u_wl_qclk_mux (
    .clk0    (wl_quadrature),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (wl_qclk)
  );

  // SHIFT SEQUENCER
  // Not on a scan chain. In shift it opens group g on test clock cycle n when
  // n mod 4 = g; in every other mode all groups are open.
  logic       shift;
  logic [1:0] shift_group;
  logic [3:0] group_enable;

  assign shift = test_mode & scan_en;

  always_ff @(posedge core_clk or negedge core_rst_n_s) begin
    if (!core_rst_n_s) begin
      shift_group <= 2'd0;
    end else if (shift) begin
      shift_group <= shift_group + 2'd1;
    end else begin
      shift_group <= 2'd0;
    end
  end

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_enable[g] = ~shift | (shift_group == 2'(g));
    end
  end

  // GROUP CLOCK GATES
  for (genvar g = 0; g < 4; g++) begin : g_group
    fmt_clock_gate u_core_gate (
      .clk         (core_clk),
      .enable      (group_enable[g]),
      .test_enable (1'b0),
      .gclk        (core_gclk[g])
    );

    fmt_clock_gate u_host_gate (
      .clk         (host_clk_t),
      .enable      (group_enable[g]),
      .test_enable (1'b0),
      .gclk        (host_gclk[g])
    );

    fmt_clock_gate u_lane_gate (
      .clk         (lane_clk_t),
      .enable      (group_enable[g]),
      .test_enable (1'b0),
      .gclk        (lane_gclk[g])
    );
  end

endmodule

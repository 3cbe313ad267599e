Aalborg-FMT integration notes
=============================

What chip integration, the package and the board need from this design, with the figures of the last
runs on the final database (flow-50, GDS of commit e46a275). The behaviour at the pins and registers is
in the interface note; the plan gives the specification. The design is **not signed off**: the sign-off
run on this GDS (signoff-32) ends SIGNOFF OPEN, with only the routing check's top-layer row open
(README, Status).

Hand-over set
-------------

``make views`` writes it to build/views from the final database (the hand-off views note):

- aalborg_fmt.gds (fill and seal ring in), aalborg_fmt.def, aalborg_fmt.lef (abstract);
- aalborg_fmt.v and aalborg_fmt_pg.v, the final netlist without and with supply connections;
- aalborg_fmt_func.sdc, _mbist.sdc, _shift.sdc and _capture.sdc, the constraints of each mode as read;
- aalborg_fmt_slow.lib, _typ.lib and _fast.lib, timing models, and a SPEF for each corner;
- aalborg_fmt_scan_chains.txt, the scan chain list (chain, group, order, flop).

doc/pinout.csv lists every bond pad (``make pinout``, generated from the final database).

Die, pads and package
---------------------

- Die 3,296.16 um square; core 2,509.92 um square (floorplan check, flow-50).
- 80 pads of the kit's I/O library, each with a 70 um bond pad on TopMetal2; pin centres in
  doc/pinout.csv. West: host port; north: write lanes and wl_clk; south: read lanes and rl_clk; east:
  clocks, resets, SPI, irq and test pins.
- Supplies: five core VDD and five VSS pads (one on each of the west, south and north sides, two on the
  east), two IOVDD and two IOVSS on the east, one IOVDD on the north and one IOVSS on the south. Each
  supply port has a pin on each of its bond pads; bond every one.
- Core supply 1.2 V (timed at 1.08 V, 125 C and 1.32 V, -40 C); pad supply 3.3 V (timed at 3.0 V and
  3.6 V), as the kit's corners give them.
- Keep-out: the core's south-east square, 627.5 um a side, at 2,275.6 to 2,903.0 um by 393.1 to
  1,020.6 um from the die's lower-left corner, holds no cells, macros, routing or grid below TopMetal2,
  fill aside (check_floorplan on flow-50). It is kept for the next revision's temperature sensor. The
  pads that face it are supply and static pins (IOVDD, IOVSS, VDD, VSS, scan_en, test_mode).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - pin
     - board provides
     - notes
   * - core_clk
     - 115 MHz (8.695 ns) in func and MBIST; the 100 MHz test clock in shift and capture
     - wl_clk is core_clk divided by two, forwarded on its own pad
   * - host_clk
     - 50 MHz (20 ns), asynchronous to core_clk
     - the host port is system-synchronous to it
   * - rl_clk
     - 60 MHz (16.666 ns), forwarded by the channel chip with rl_data
     - may stop; MBIST runs with it running or stopped
   * - core_rst_n, host_rst_n, rl_rst_n
     - one active-low reset for each domain
     - asserted at once, released through a synchroniser in the domain; what a reset of one domain
       alone does is in the interface note (Resets)

Board timing
------------

The budgets at the pins are the interface note's (Pin timing), and every output drives a 5 pF load in
the constraints: host inputs valid 10 ns after the rising host_clk edge and held 2 ns, host outputs valid
within 12 ns, rl_data changing 1.5 to 8.3 ns after rl_clk, wl_data held to 7.0 ns setup and 1.0 ns hold at
the rising wl_clk edge at the pin. spi_miso is valid at most 42.1 ns after a falling spi_sck edge at the
pin, so the board's SPI master runs spi_sck at most at core_clk / 12 (9.5 MHz), each phase at least
52.2 ns, and its delay and setup time must fit in the 10 ns left. The timing models carry these pins' arcs; for wl_data the board's
analysis needs the two multicycle lines of the hand-off views note.

Sign-off's figures on the flow-50 GDS (signoff-32), worst over the ports and corners: setup +0.1696 ns in
func and MBIST, +0.1334 ns in shift and +0.1332 ns in capture (a scan-out path to wl_data[3]); hold
+0.0197 ns; 2.922 ns of setup at the host outputs in func.

Test
----

- test_mode and scan_en select the mode (interface note, Scan test). Scan-in i is rl_data[i], scan-out i
  is wl_data[i]; the test clock enters on core_clk. 16 chains of 965 flops (15,440 scan flops,
  32 lockup latches) in four groups; four test clock cycles shift every chain by one bit, and at most a
  quarter of the flops clock on any edge. The scan shift simulation with random fill passes on the final
  netlist (15,584 output bits, no error, no domain reset during shift; flow-50).
- MBIST runs over SPI on all twelve SRAMs (interface note, MBIST); it passes on the final netlist
  (sign-off gatesim, 24 of 24 runs, signoff-32).

Hold and IR figures by mode
---------------------------

.. list-table::
   :header-rows: 1

   * - mode and workload
     - hold, worst
     - static IR drop
     - power
   * - func: the bench's sustained write with read-while-write verify
     - +0.020 ns (signoff-32)
     - VDD 1.31%, VSS 1.05% at 1.25 x power (own check, own-15); 1.00% (12.0 mV) on VDD at typical
       power (sign-off, signoff-32)
     - 121.3 mW core at the slow corner (own check); 182.4 mW typical, pads included (sign-off power,
       signoff-32)
   * - shift: random-fill shift simulation on the final netlist
     - +0.020 ns in shift and in capture (signoff-32)
     - VDD 0.74%, VSS 0.60% at 1.25 x power (own check, own-15)
     - 61.6 mW core at the slow corner (own check)

The limit is 2% per rail at 1.25 times each workload's power. Hold-buffer area is 0.80% of cell area
(limit 8%; hold_area on flow-50). The own IR-drop check simulates both workloads' activity on the final
netlist of flow-50 and solves each rail at 1.25 times its power; the pads' own current is left out.

Open items that integration should know
---------------------------------------

- Not signed off: the routing check counts the 64 signal ports' pins on their TopMetal2 bond pads as
  nets above Metal5 (a tool row; ``make signal-layers`` finds every routed signal wire and via on Metal1
  to Metal5).
- The hold margin is thin: +0.0197 ns at the fast corner inside the read lanes (signoff-32). The
  test-mode setup margin at the scan-out path of chain 3 to wl_data[3] is +0.133 ns beyond the
  constraint's 0 ns output delay.
- At MBIST entry a deskew slot can be marked full with an old word; no effect was found at the pins
  (README, Open).
- The timing models hold each corner's longest delays only; judge board hold with the fast model.

First placement of the complete core RTL
========================================

The complete RTL went through synthesis, floorplan, scan replacement, grid and
placement, and the report stage passed its structural checks. read_slang
needed ``--allow-use-before-declare`` for this run, because fmt_core uses
``c1_wr_req``, ``c1_wr_buf`` and ``rb_c1_gnt`` before it declares them; the
flow does not keep that option.

::

    141187 1.95E+06 cells          (synthesis, 77,296 of them buffers)
    FLOORPLAN core 2509.92 um, die 3296.16 um, cells 1319479 um2, macros 1802324 um2
    setup_wns_ns             -2.692
    setup_tns_ns             -1593.433
    unconstrained_endpoints  0
    utilisation_pct          58.7
    unconnected_supplies     0

Size
----

The logic is about 64,000 cells and 1.32 mm2 before placement, against the
plan's estimate of 0.7 to 0.8 mm2, so the 54 % rule gives a 2.51 mm core and a
3.30 mm die instead of 2.22 mm and 3.0 mm. The macro arrangement is unchanged
and leaves a wider east column. Flops are 15,084, all replaced by scan flops.

Setup at the slow corner, ideal clocks
--------------------------------------

1,062 endpoints fail:

- 1,012 in fmt_set_ctrl. The worst runs from ``build_pos`` through about 40
  levels (four-input multiplexers, wide AND and OR trees) to
  ``sc_sets_released[13]``, -2.69 ns. This is a pipelining matter for the RTL.
- 30 in fmt_wbank: the shared BIST input registers driving all six SRAMs, and
  the recovery of ``dout_q`` from the core reset synchroniser, whose single
  output reaches 15,000 flops (-0.30 ns before any reset tree is built).
- 8 in fmt_wlane and 4 ``wl_data`` outputs. The latter are timed against a
  forwarded ``wl_clk`` whose insertion delay is zero until the clock tree is
  built.

Run time on 8 threads: synthesis 7 min with other jobs on the machine,
placement 12 min, report 3 min.

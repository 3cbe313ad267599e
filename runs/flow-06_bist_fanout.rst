First placement of the core RTL
===============================

The core RTL went through the flow to detailed placement while fmt_set_ctrl
was still being written. A model with fmt_set_ctrl's ports, whose outputs are
registered hashes of its inputs, stood in for it in a scratch folder, so that
the logic it drives was kept. Figures of the set controller itself are
therefore missing from this run.

::

    FLOORPLAN core 2328.48 um, die 3114.72 um, cells 901617 um2, macros 1802324 um2
    [INFO RSZ-0038] Inserted 1378 buffers in 1181 nets.
    setup_wns_ns             -0.498
    setup_tns_ns             -8.494
    utilisation_pct          57.6
    unconnected_supplies     0
    FLOORPLAN CHECK PASS

Worst paths
-----------

The 30 failing endpoints at the slow corner, with ideal clocks, fall in two
groups:

- 24 write-bank SRAM BIST pins (``A_BIST_BM``, ``A_BIST_DIN``). The bank's
  shared BIST input registers drive the same pins of all six SRAMs, which
  span about 1.5 mm, and repair_design built that reach from nine ``buf_1``
  in series (-0.498 ns).
- 6 ``wl_data`` outputs (-0.31 ns). The output register's test multiplexer
  drives a long wire to the pad with a 2.2 ns slew. With ideal clocks the
  forwarded ``wl_clk`` has no insertion delay at its pin, although its path
  through the divider and the output pad is several nanoseconds long, so this
  figure understates the margin until the clock tree is built.

Not done in this run
--------------------

No timing repair ran after placement (it follows the clock tree), no scan
chain is stitched, and nothing was routed. The BIST fan-out is left to the
RTL (one register copy per SRAM pair) or to repair after the tree.

=======================  ================
figure                   value
=======================  ================
cells after synthesis    92,547 (50,417 buffers)
cells at floorplan       41,987
cells after placement    49,520
flops (all scan)         10,740
core side                2,328.48 um
utilisation, floorplan   53.2 %
utilisation, placed      57.6 %
=======================  ================

Complete core RTL through placement, square core restored
=========================================================

The flow ran from synthesis to the report, beside the early sign-off run, the
floorplan check and the planted-fault check, as ``make -j3 -k ci`` does
without its bench part. Everything passed.

::

    FLOORPLAN core 2509.92 um, die 3296.16 um, cells 1314037 um2, macros 1802324 um2
    PASS square_die                   die 3296.16 x 3296.16 um, core 2509.92 x 2509.92 um
    PASS floorplan_utilisation        52.8% (52.5 to 54.5)
    FLOORPLAN CHECK PASS
    SIGNOFF PARTIAL aalborg_fmt (not signed off): 4 passed; not applicable: placement
    setup_wns_ns             -0.998
    setup_tns_ns             -24.646
    unconstrained_endpoints  0
    unconnected_supplies     0

The worst setup path is now the write bank's shared BIST mask register
(``bist_bm_q[0]`` to ``A_BIST_BM`` of ``sram[3]``, -0.998 ns), next come the
``wl_data`` outputs against the forwarded clock at -0.459 ns with ideal
clocks. Recovery from the core reset synchroniser meets (+0.335 ns). No timing
repair has run yet.

==============================  ==========
figure                          value
==============================  ==========
cells after placement           74,231
flops, all scan                 15,285
cell area                       1.630 mm2
utilisation, floorplan/placed   52.8 / 58.1 %
wall time                       25.6 min
==============================  ==========

The wall time is above the 20 minutes aimed at for CI: synthesis took
6.4 min, placement 15.1 min and the checks 3.5 min. The run before took
11.6 min to place a netlist of the same size.

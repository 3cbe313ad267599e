Continuous integration run of the complete RTL
==============================================

``make -j3 -k ci`` ran once on the complete RTL, as ``.ci/run`` does after
its package installs.

::

    FAIL  bench        15 of 16 items passed, 76 s
    unmatched_constraints    0
    setup_wns_ns             -3.296
    setup_tns_ns             -3292.138
    unconstrained_endpoints  0
    unconnected_supplies     0
    SIGNOFF PARTIAL aalborg_fmt (not signed off): 4 passed; not applicable: placement
    FLOORPLAN CHECK PASS
    FAIL keepout_empty  1 objects in 2275.6 393.1 2903.0 1020.6 {u_core.u_deskew.g_sram\[0\].u_sram.u_macro}

The bench failure is in one of the eleven top-level runs and is outside the
flow. The flow through placement, its report, the early sign-off run (lock,
sdc, constrained and exceptions in all four modes), the floorplan check and
the planted-fault check all gave the expected results.

Time
----

The run took 24 minutes against an aim of 20. A synthesis experiment shared
the machine for ten of them, so the stages below are upper bounds.

=========================================  ===========
stage                                      wall time
=========================================  ===========
bench (beside synthesis)                   1.3 min
synthesis                                  8.0 min
floorplan, scan replacement, grid          0.5 min
global and detailed placement              11.6 min
report, early run and checks, side by side 3.8 min
=========================================  ===========

The synthesis experiment left out Yosys's generic ABC pass ahead of the
library mapping. It took longer (9.9 min against 8.0, both on a shared
machine) and gave 0.7 % more cells and 2 % more area, so the pass stays.

Timing
------

Setup has got worse since the first placement of the core (-2.69 ns), all of
it in fmt_set_ctrl (-3.30 ns from ``s1_buf`` to ``log_set``). Recovery of the
read-bank output registers from the core reset synchroniser is -1.11 ns: one
synchroniser output reaches all 15,094 core flops through a fan-out-of-8
buffer tree that no timing repair has seen yet.

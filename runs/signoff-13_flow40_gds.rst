Sign-off on the flow-40 GDS
===========================

``signoff run signoff/aalborg_fmt.toml --record --out build/signoff/full14 -j 7`` ran at commit 9b29cb8 on
the final database, netlist and GDS of flow-40 (the margin stage's second version) with signoff 1.6d, in 59
minutes beside the own checks and the IR-drop check::

    SIGNOFF OPEN aalborg_fmt (not signed off): 28 passed; open: routing;
                 not applicable: frozen, rebuilt, levels, faults, record
    OPEN  routing      5 of 6 items passed
            fail top_layer: 64 nets above Metal5: core_clk on TopMetal2 at 3189.500 1929.000 um, ...
    figures: ... cell_area_um2=1.897e+06 wire_length_um=7.5133e+06 power_mw=177.99 period_ns=8.695
             setup_slack_ns=0.17946 hold_slack_ns=0.020112 ...

Every other check passed: lock, design, bench (17 of 17, 15.6 s), coverage, mutants (the survivors of
signoff-11 and signoff-12), gatesim (24 of 24), size, equiv, rtl, structure, crossings (17 of 17),
placement, macros, grid, antenna, power (177.99 mW), ir (1.04%, 12.49 mV), drc, lvs (26 of 26), corners,
parasitics, slack (72 of 72), clocks (32 of 32), electrical (37 of 37), sdc, constrained, exceptions and
goals. The top-layer row, a tool row, was tried again and failed as before. Slack by mode is in
runs/flow-40_margin_register.rst.

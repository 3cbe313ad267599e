Sign-off on the flow-38 GDS
===========================

``signoff run signoff/aalborg_fmt.toml --out build/signoff/full12 -j 7`` ran at commit e14a85e on the final
database, netlist and GDS of flow-38 (the SRAM clock branch stage after the antenna round's load repair),
with signoff 1.6d. It took 51 minutes beside the own checks and the IR-drop check's gate-level workload
run. A run of the same command started earlier on commit 657f439, against the flow-37 GDS, was stopped
after its routing check, when the chain's final database changed under it; nothing of it is used.

Verdict and checks
------------------

::

    SIGNOFF FAIL aalborg_fmt (not signed off): 28 passed; failed: record; open: routing;
                 not applicable: frozen, rebuilt, levels, faults
    FAIL  record       19 of 20 items passed
            fail setup_slack_ns: 0.002874, recorded as 0.17918 (within 0.174)
    OPEN  routing      5 of 6 items passed
            fail top_layer: 64 nets above Metal5: core_clk on TopMetal2 at 3189.500 1929.000 um, ...

Every other check passed: lock, design, bench (17 of 17), coverage, mutants, gatesim (24 of 24), size,
equiv, rtl, structure, crossings (17 of 17), placement, macros, grid, antenna, power, ir, drc, lvs (26 of
26), corners, parasitics, slack (72 of 72), clocks (32 of 32), electrical (37 of 37), sdc, constrained,
exceptions and goals.

The record check compares the run's main figures with runs/signoff.csv, written by signoff-09 on the
flow-37 GDS. The SRAM clock branch stage moved the worst setup slack from +0.179 ns (shift and capture)
to +0.003 ns (func and mbist, slow corner), past the check's 2% of the period. As the check's help asks
after a change that moves the figures, ``signoff run ... --only placement,routing,slack --record --out
build/signoff/rec11 -j 3`` renewed those checks' figures in runs/signoff.csv (signoff-11r below).

Figures
-------

=====================================  ==========================  ==========================
figure                                 signoff-09 (flow-37)        signoff-11 (flow-38)
=====================================  ==========================  ==========================
setup, func and mbist, slow            +0.294 ns                   +0.003 ns
setup, shift and capture, slow         +0.179 ns                   +0.181 ns
hold, func and mbist, slow             (not read)                  +0.154 ns
hold, worst (fast)                     +0.020 ns                   +0.020 ns
power, write workload (typical)        177.98 mW                   177.98 mW
ir (sign-off's)                        1.04% VDD, 12.5 mV          1.04% VDD, 12.5 mV
wire length                            7.5123e+06 um               7.5115e+06 um
router violations, DRC                 0, 0                        0, 0
bench run time                         12.3 s                      12.2 s
mutants                                26 of 30, 17 of 20          26 of 30, 17 of 20
=====================================  ==========================  ==========================

The worst setup path is now ``u_core.u_rbank.bist_din_q[0]`` to read-bank SRAM 3's ``A_BIST_DIN[0]``:
the BIST data register is shared by the four read-bank SRAMs (design review R7's fix), and SRAM 3's clock
now arrives 0.42 ns earlier at the slow corner (2.436 ns against 2.855 ns). The same path read +1.308 ns in
capture mode. Hold at the SRAM inputs gained what setup lost there.

signoff-11r: figures renewed
----------------------------

``signoff run signoff/aalborg_fmt.toml --only placement,routing,slack --record --out build/signoff/rec11 -j 3``
on the same commit and GDS (12 minutes)::

    PASS  placement    3 of 3 items passed
    OPEN  routing      5 of 6 items passed       (the top-layer tool row, as above)
    PASS  slack        72 of 72 items passed
    figures: die_area_um2=1.0865e+07 core_area_um2=6.2997e+06 cell_area_um2=1.8967e+06
             wire_length_um=7.5115e+06 period_ns=8.695 setup_slack_ns=0.002874 hold_slack_ns=0.020111

runs/signoff.csv now holds setup_slack_ns 0.002874 (was 0.179184), hold_slack_ns 0.020111 (0.020128),
wire_length_um 7.51151e+06 (7.51231e+06) and cell_area_um2 1.89675e+06 (1.8967e+06); the other figures
are signoff-09's, which signoff-11 met within 2%.

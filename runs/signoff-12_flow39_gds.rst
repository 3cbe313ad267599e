Sign-off on the flow-39 GDS
===========================

``signoff run signoff/aalborg_fmt.toml --record --out build/signoff/full13 -j 7`` ran on the final
database, netlist and GDS of flow-39 (the chain rebuilt on a new machine, then the margin stage; the stage's
files are those of commit 963c440, and the run started from the same working tree just before that commit)
with signoff 1.6d. It took 46 minutes beside the own checks and the IR-drop check's gate-level workload
run. ``--record`` was given because the margin stage was made to move the setup figure; the run wrote its
figures to runs/signoff.csv instead of comparing them.

Verdict and checks
------------------

::

    SIGNOFF OPEN aalborg_fmt (not signed off): 28 passed; open: routing;
                 not applicable: frozen, rebuilt, levels, faults, record
    OPEN  routing      5 of 6 items passed, 829 s
            fail top_layer: 64 nets above Metal5: core_clk on TopMetal2 at 3189.500 1929.000 um,
            core_rst_n on TopMetal2 at 3189.500 1370.000 um, host_clk on TopMetal2 at 3189.500 1789.000 um, ...
    N/A   record       18 figures were written to runs/signoff.csv, not compared

Every other check passed: lock, design, bench (17 of 17), coverage, mutants, gatesim (24 of 24), size,
equiv, rtl, structure, crossings (17 of 17), placement, macros, grid, antenna, power, ir, drc, lvs (26 of
26), corners, parasitics, slack (72 of 72), clocks (32 of 32), electrical (37 of 37), sdc, constrained,
exceptions and goals. OPEN means that all that failed is on the pending list: the routing check's
top-layer row, a tool row, failed as in every run since signoff-03, again with signoff 1.6d (tried again as
the tool rows are to be).

Figures
-------

=====================================  ==========================  ==========================
figure                                 signoff-11 (flow-38)        signoff-12 (flow-39)
=====================================  ==========================  ==========================
setup, func and mbist, slow            +0.003 ns                   +0.097 ns
setup, shift and capture, slow         +0.181 ns                   +0.181 ns (host_data[15])
setup, capture, slow, register paths   (not read)                  +1.402 ns
hold, func and mbist, slow             +0.154 ns                   +0.155 ns
hold, worst (fast)                     +0.020 ns                   +0.020 ns
power, write workload (typical)        177.98 mW                   177.98 mW
ir (sign-off's)                        1.04% VDD, 12.5 mV          1.04%, 12.49 mV
wire length                            7.5115e+06 um               7.5131e+06 um
cell area                              1.89675e+06 um2             1.89688e+06 um2
router violations, DRC                 0, 0                        0, 0
bench run time                         12.2 s                      13.2 s
mutants                                26 of 30, 17 of 20          26 of 30, 17 of 20
=====================================  ==========================  ==========================

The slack figures per mode and corner were read from the run's timing/MODE/CORNER/sta.tsv (the least
slack of each kind of check); the signoff-11 column is taken from its record. In shift and capture the
least setup slack is the host_data[15] output, unchanged.

The worst setup path is now the other branch of the same register: ``u_core.u_rbank.bist_din_q[0]`` to
read-bank SRAM 2's ``A_BIST_DIN[63]`` through eight placement buffers (place35317 to place35309), +0.097 ns;
own STA on the SRAM clock branch stage's extraction had read it at +0.199 ns. The register's output now
drives 0.180 pF against 0.168 (the buf_8 input of place35345 and the rerouted net), so its delay rose from
1.065 to 1.115 ns, and that branch's stages moved with their rerouted neighbours. The margin stage judged
only the eight endpoints under 0.1 ns before it ran; it did not look again after its route. The survivors of
the mutants check are those of signoff-11 (7, 17, 21 and 29 of the first draw; 90, 103 and 104 of the
control draw).

Full sign-off on the flow-50 GDS
================================

``signoff run signoff/aalborg_fmt.toml --out build/signoff/full32 -j 6 --record`` ran at commit
e46a275 on the flow-50 GDS (final.gds sha256 f68e89e5f5f9) from 06:47 to 08:35, the machine shared
with the own checks. It ends::

    SIGNOFF OPEN aalborg_fmt (not signed off): 31 passed; open: routing; not applicable: levels, record

=============  ==============================================================================
result         checks
=============  ==============================================================================
open, tool     routing top layer (5 of 6), as in every run since signoff-03
pass (31)      lock, rebuilt, design, size, structure, equiv, placement, antenna, frozen,
               crossings (18 of 18), grid, bench (17 of 17), coverage, parasitics, electrical,
               corners, slack (72 of 72), power, macros, exceptions, clocks (32 of 32), sdc,
               constrained, ir, lvs (26 of 26), gatesim (24 of 24), rtl, mutants, drc, goals,
               faults
=============  ==============================================================================

Against signoff-30 on the flow-47 GDS and signoff-31 (parasitics and slack only) on flow-49:

=======================================  ==========  ==========  ==========
item                                     signoff-30  signoff-31  signoff-32
=======================================  ==========  ==========  ==========
setup, func and mbist (ns)               +0.0252     -0.7400     +0.1696
setup, shift (ns)                        +0.0049     -0.0872     +0.1334
setup, capture (ns)                      +0.0047     -0.0874     +0.1332
hold, worst over modes and corners (ns)  +0.0574     +0.0401     +0.0197
clock slew, typical corner (ps)          142.4                   139.3
test_clk port skew, slow corner (ns)     0.372                   0.378
rl_clk port skew, slow corner (ns)       0.336                   0.369
power, write workload, typical (mW)      182.26                  182.36
cell area (um2)                          1.937e6                 1.961e6
wire length (um)                         7.773e6                 7.838e6
=======================================  ==========  ==========  ==========

The worst setup paths are chain 3's scan-out (read-bank SRAM 2's dout_q[9] to wl_data[3]) in shift and
capture, whose buffer to the scan-out multiplexer the sramtime stage made a buf_16, and set control's
dec_erasures[6] in func and mbist. The worst hold is at the fast corner in every mode, lane 1's
shift_q[19] to wr_data[20] (+0.0197 ns; +0.0401 on flow-49 and +0.0574 on flow-47). The own one-corner
STA read +0.0574 ns on the antlead database, before the diodes, and +0.0193 ns on the chain's
antsrampin2 database, before the timing stages: the diode stages' reroute set it, and the timing
stages did not change it. The path itself was not traced further. Host outputs keep 2.922 ns of setup
in func at the slow corner.

Figures
-------

Written to runs/signoff.csv by ``--record``. Worst slack over the corners (ns):

=========  ==========  =========
mode       setup       hold
=========  ==========  =========
func       +0.1696     +0.0197
mbist      +0.1696     +0.0197
shift      +0.1334     +0.0197
capture    +0.1332     +0.0197
=========  ==========  =========

Power 182.36 mW at the typical corner with the pads (write workload); sign-off's static IR drop
1.001% (12.0 mV) on VDD, passing; 152,221 cells after synthesis, cell area 1.961e6 um2, 157,817 timed
and 2,152 excepted endpoints; router violations 0; DRC 0; LVS 26 of 26; electrical passes with the
37 board-facing pad pins held to their delay tables (sign-off counts the diodes as capacitance, not as
fanout); bench figures as before (write 8,320 cycles a set, verify latency 35, C2 3,209 x 2); coverage
99.22% of lines and 98.38% of branches; mutants 86.7% and 85.0% caught; twelve bench runs in 28.3 s.

The top-layer row counts the 64 signal ports' pins on their TopMetal2 bond pads, as before. It stays
in signoff/pending as a tool row; ``make signal-layers`` on flow-50 stands in (own-15).

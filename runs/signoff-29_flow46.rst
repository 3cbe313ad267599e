Full sign-off on the flow-46 GDS
================================

``signoff run signoff/aalborg_fmt.toml --out build/signoff/full29 -j 8 --record`` ran at commit
1d0a410 on the flow-46 GDS (final.gds sha256 b41f26cd3f8b) from 04:59 to 06:19, the machine shared
with the own checks. It ends::

    SIGNOFF OPEN aalborg_fmt (not signed off): 31 passed; open: routing; not applicable: levels, record

=============  ==============================================================================
result         checks
=============  ==============================================================================
open, tool     routing top layer (5 of 6), as in every run since signoff-03
pass (31)      lock, rebuilt, design, size, structure, frozen, equiv, placement, antenna, bench
               (17 of 17), grid, parasitics, electrical (37 of 37), corners, crossings (18 of 18),
               coverage, macros, slack (72 of 72), clocks (32 of 32), exceptions, sdc, constrained,
               power, ir, drc, lvs (26 of 26), gatesim (24 of 24), mutants, rtl, goals, faults
=============  ==============================================================================

The three misses of signoff-27 and the hold miss of signoff-28 are gone:

=======================================  ==================  ==================  ==================
item                                     signoff-27          signoff-28          signoff-29
=======================================  ==================  ==================  ==================
output setup, shift and capture (ns)     -0.704              passed              +0.0108
clock slew, typical corner (ps)          613.55 (10 pins)    passed              143.1 (0 pins)
test_clk port skew, slow corner (ns)     0.624 (16 over)     passed              0.371 (0 over)
rl_clk port skew, slow corner (ns)       0.465               not read            0.334
hold, shift and capture, slow (ns)       passed              -0.258 (6 pins)     +0.126
=======================================  ==================  ==================  ==================

The worst output setup in the test modes is now a scan-out path (read-bank SRAM 2's dout_q[9] to
wl_data[3], +0.0108 ns), and the host outputs have 2.92 ns in func. The clock slew figure is at
u_core.u_deskew.turn_q[2], which the finish stage did not touch (143 ps on flow-44 as well).

Figures
-------

Written to runs/signoff.csv by ``--record``. Worst slack over the corners (ns):

=========  ==========  =========
mode       setup       hold
=========  ==========  =========
func       +0.0216     +0.0290
mbist      +0.0216     +0.0290
shift      +0.0109     +0.0559
capture    +0.0108     +0.0290
=========  ==========  =========

Power 182.21 mW at the typical corner with the pads (write workload); sign-off's static IR drop
1.000% (12.0 mV) on VDD, passing; 152,221 cells after synthesis, cell area 1.937e6 um2 (59.4% of the
core), 157,817 timed and 2,152 excepted endpoints; router violations 0; DRC 0; bench figures as before
(write 8,320 cycles a set, verify latency 35, C2 3,209 x 2); coverage 99.22% of lines and 98.38% of
branches; mutants 86.7% and 85.0% caught; twelve bench runs in 30.5 s.

The top-layer row counts the 64 signal ports' pins on their TopMetal2 bond pads, as before. It stays
in signoff/pending as a tool row, and ``make signal-layers`` on flow-46 finds all 1,729,765 routed
signal segments on Metal1 to Metal5.

Full sign-off on the flow-47 GDS
================================

``signoff run signoff/aalborg_fmt.toml --out build/signoff/full30 -j 6 --record`` ran at commit
2a64320 on the flow-47 GDS (final.gds sha256 c5cd1646a35d) from 10:02 to 12:00, the machine shared
with the own checks and with a rebuild of the chain in another folder. It ends::

    SIGNOFF OPEN aalborg_fmt (not signed off): 31 passed; open: routing; not applicable: levels, record

=============  ==============================================================================
result         checks
=============  ==============================================================================
open, tool     routing top layer (5 of 6), as in every run since signoff-03
pass (31)      lock, rebuilt, design, size, structure, frozen, equiv, antenna, placement, bench
               (17 of 17), crossings (18 of 18), coverage, grid, power, parasitics, electrical
               (37 of 37), slack (72 of 72), corners, macros, ir, drc, exceptions, clocks
               (32 of 32), sdc, constrained, gatesim (24 of 24), rtl, mutants, lvs (26 of 26),
               goals, faults
=============  ==============================================================================

Against signoff-29 on the flow-46 GDS:

=======================================  ==================  ==================
item                                     signoff-29          signoff-30
=======================================  ==================  ==================
setup, func and mbist (ns)               +0.0216             +0.0252
setup, shift (ns)                        +0.0109             +0.0049
setup, capture (ns)                      +0.0108             +0.0047
hold, worst over modes and corners (ns)  +0.0290             +0.0574
clock slew, typical corner (ps)          143.1               142.4
test_clk port skew, slow corner (ns)     0.371               0.372
rl_clk port skew, slow corner (ns)       0.334               0.336
power, write workload, typical (mW)      182.21              182.26
cell area (um2)                          1.937e6             1.937e6
=======================================  ==================  ==================

The shift and capture figure is the scan-out path of chain 3 (read-bank SRAM 2's dout_q[9] to
wl_data[3]), 6 ps less than on flow-46: the SRAM lead stage's reroute added 2 fF to the register's
output net (runs/flow-47_sram_lead.rst). The func figure is set control's dec_erasures[6]. The
worst hold is at the fast corner in every mode (+0.0574 ns).

Figures
-------

Written to runs/signoff.csv by ``--record``. Worst slack over the corners (ns):

=========  ==========  =========
mode       setup       hold
=========  ==========  =========
func       +0.0252     +0.0574
mbist      +0.0252     +0.0574
shift      +0.0049     +0.0574
capture    +0.0047     +0.0574
=========  ==========  =========

Power 182.26 mW at the typical corner with the pads (write workload); sign-off's static IR drop
1.001% (12.0 mV) on VDD, passing; 152,221 cells after synthesis, cell area 1.937e6 um2 (59.4% of the
core), 157,817 timed and 2,152 excepted endpoints; router violations 0; DRC 0; bench figures as before
(write 8,320 cycles a set, verify latency 35, C2 3,209 x 2); coverage 99.22% of lines and 98.38% of
branches; mutants 86.7% and 85.0% caught; twelve bench runs in 26.1 s.

The top-layer row counts the 64 signal ports' pins on their TopMetal2 bond pads, as before. It stays
in signoff/pending as a tool row; ``make signal-layers`` on flow-47 stands in (own-14).

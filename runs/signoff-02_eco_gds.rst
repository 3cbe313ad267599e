Sign-off run on the ECO'd GDS
=============================

``signoff run signoff/aalborg_fmt.toml --record -j 8 --out build/signoff/full``
ran on the final database and GDS of flow-33 (frozen RTL of 07f169f, flow of
89ad1c2, patience 4), started at 04:17. At this commit the DRC density deck
and the LVS extraction were still running, and the checks that print after
them (antenna, slack, clocks, electrical, drc, lvs, goals, record) had not
printed a verdict. Their figures below are read from the run's own reports
(antenna/antenna.rpt, timing/MODE/CORNER/sta.tsv and max_*.rpt).

=============  ============  ==================================================
check          result        figure or first miss
=============  ============  ==================================================
lock, design   pass
placement      pass          3 of 3
size           pass          2 of 2
structure      pass          7 of 7
bench          pass          17 of 17
coverage       pass          14 of 14
grid           pass          11 of 11
equiv          pass          6 of 6
macros         pass          11 of 11
crossings      pass          17 of 17 (failed in signoff-01)
parasitics     pass          3 of 3
corners        pass          18 of 18
exceptions     pass          3 of 3
sdc            pass          40 of 40
constrained    pass          33 of 33
power          pass          5 of 5; 178 mW at the typical corner
ir             pass          2 of 2: 1.04% on VDD, 0.86% on VSS, fed at the
                             five supply bond pads of each rail
routing        open          3 of 6: 8 Metal5 shorts (router and trace); top
                             layer as a tool row
gatesim        pass          24 of 24 on the ECO'd netlist
mutants        pass          2 of 2
rtl            pass          7 of 7
antenna        (running)     report: 619 nets, 695 pins
slack          (running)     reports: func and mbist slow setup -5.297 ns
                             (485 endpoints), recovery -0.571 ns; shift and
                             capture slow setup -3.992 ns, wl_data output
                             -0.946 ns, hold -0.621 ns slow and -0.057 ns
                             typical; func and mbist hold +0.088 ns slow,
                             +0.015 ns fast; typical func setup +0.685 ns
clocks         (running)
electrical     (running)     reports: 225 slew and 198 capacitance pins at the
                             slow corner, pads included; no fanout miss
drc, lvs       (running)
=============  ============  ==================================================

Against signoff-01, the ECO and the GDS changes closed the crossings (listed
in flow-30), func and mbist hold (-1.03 ns before), the tree fanout misses,
and most slew and capacitance misses (598 and 222 before). The routing shorts
fell from 37 to 8. wl_data meets setup and hold at its pin by 3.00 ns and
4.01 ns or more in func and mbist at both corners (R6).

What is left has three causes. Long nets into the C2 decoder came out of the
ECO's reroute longer than the estimates it repaired them on (flow-33). The
test ports are timed against test_clk at the pin while the test clock reaches
their registers 3.3 to 5.5 ns late, and those registers spread over 2.2 ns.
The antennas wait for the diode route of a session of their own.

Own checks on the same final database
-------------------------------------

=============================  ======  ==========================================
check                          result  figure
=============================  ======  ==========================================
floorplan and scan (final)     pass    16 chains of 956 and 957 flops
hold-buffer area               pass    0.94% (1,078 delay cells), limit 8%
four-state reset simulation    pass    no control output unknown after reset
scan shift simulation          pass    15,457 output bits, no error, no domain
                                       reset during shift (R5)
scan shift, swapped chains     fails   1,919 flop content errors, as it must
signal layers                  pass    1,656,109 routed segments on Metal1 to 5
IR drop, own script            not run the write workload's gate-level run takes
                                       hours; sign-off's ir passes
=============================  ======  ==========================================

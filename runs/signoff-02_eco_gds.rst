Sign-off run on the ECO'd GDS
=============================

``signoff run signoff/aalborg_fmt.toml --record -j 8 --out build/signoff/full``
ran on the final database and GDS of flow-33 (frozen RTL of 07f169f, flow of
89ad1c2, patience 4) in every mode and at the three locked corners. It
started at 04:17 and took 2 hours 3 minutes; the DRC density deck and the LVS
extraction were the last to end. The verdict was SIGNOFF FAIL with 22 checks
passed.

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
gatesim        pass          24 of 24 on the ECO'd netlist
mutants        pass          2 of 2
rtl            pass          7 of 7
goals          pass          3 of 3
drc            fail          3 of 4: no rule fails; the only failed item is
                             the pending row for density, which nothing
                             fails under any more (row removed)
record         fail          likewise: the row was written to
                             runs/signoff.csv, and the pending row is removed
routing        open          3 of 6: 8 Metal5 shorts (router and trace); top
                             layer as a tool row
antenna        open          619 nets, worst ratio 741 against 200
slack          open          func and mbist slow setup -5.297 ns (485
                             endpoints), recovery -0.571 ns; shift and
                             capture slow setup -3.992 ns, wl_data output
                             -0.946 ns, hold -0.621 ns slow and -0.057 ns
                             typical; func and mbist hold met (+0.088 ns
                             slow, +0.015 ns fast)
clocks         open          test_clk port skew 1.81 ns slow (limit 0.5);
                             clock-pin slew 248 ps typical on 8 registers
electrical     open          187 slew and 160 capacitance pins at the slow
                             corner, no fanout miss
lvs            open          25 of 26: 5 shorts, all between signal nets at
                             the routing shorts
=============  ============  ==================================================

Against signoff-01, the ECO and the GDS changes closed DRC (density), the
crossings (listed in flow-30), func and mbist hold (-1.03 ns before), the
tree fanout misses, and the LVS short of VDD, VSS and wl_clk. The routing
shorts fell from 37 to 8 and the slew and capacitance misses from 598 and 222
to 187 and 160. wl_data meets setup and hold at its pin by 3.00 ns and
4.01 ns or more in func and mbist at both corners (R6). The supply now enters
at the bond pads, so the IR drop reads 1.04% and 0.86% against 0.17% and
0.16% with the die-wide pins of signoff-01.

What is left has three causes. Long nets into the C2 decoder came out of the
ECO's reroute longer than the estimates it repaired them on (flow-33). The
test ports are timed against test_clk at the pin while the test clock reaches
their registers 3.3 to 5.5 ns late, and those registers spread over 1.8 ns.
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

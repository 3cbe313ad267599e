Sign-off run on the flow-37 GDS
===============================

``signoff run signoff/aalborg_fmt.toml --out build/signoff/full -j 7 --record``
ran at commit e8dd1a3 on the final database and GDS of flow-37 (the chain
rebuilt from a clean cache, with the antenna round and its load repair;
GDS of commit fc9be53), in every mode and at the three locked corners. It
started at 21:35 and took 48 minutes, beside the own checks and the
hand-off views. The verdict was SIGNOFF OPEN with 28 checks passed: the
only open item is the routing check's top-layer row, a tool row in
signoff/pending. The figures went to runs/signoff.csv.

=============  ============  ==================================================
check          result        figure
=============  ============  ==================================================
lock, design   pass          2 of 2, 14 of 14
bench          pass          17 of 17
coverage       pass          14 of 14
mutants        pass          2 of 2
gatesim        pass          24 of 24, synthesised and final netlists
size           pass          2 of 2 (147,894 cells synthesised)
equiv          pass          6 of 6
rtl            pass          7 of 7
structure      pass          7 of 7
crossings      pass          17 of 17
placement      pass          3 of 3
macros         pass          11 of 11
grid           pass          11 of 11
antenna        pass          no net over the ratio
power          pass          5 of 5; 178.0 mW on the write workload, typical
ir             pass          VDD 1.04% (12.5 mV), VSS 0.85% (10.2 mV), limit
                             1.6% at the workload's power
drc            pass          3 of 3; 591 KLayout rules and density, 0
                             violations
lvs            pass          26 of 26
corners        pass          18 of 18
parasitics     pass          3 of 3
slack          pass          72 of 72; worst setup +0.179 ns (shift and
                             capture, slow), func and mbist +0.294 ns slow;
                             worst hold +0.020 ns (fast)
clocks         pass          32 of 32; port skew at most 0.361 ns, clock-pin
                             slew at most 131.6 ps
electrical     pass          37 of 37
sdc            pass          40 of 40
constrained    pass          33 of 33
exceptions     pass          3 of 3
goals          pass          write_set_cycles 8,320 (8,694), verify latency
                             35 (82), C2 throughput 6,418 (8,400)
routing        open          5 of 6: top layer, the tool row (the 64 signal
                             ports' pins on their TopMetal2 bond pads)
=============  ============  ==================================================

Against signoff-03, the last complete run (flow-34 GDS): func and mbist
slow setup from -0.449 ns to +0.294 ns, 52 capacitance misses to none,
port skew from 0.607 ns to 0.361 ns, antenna from 593 nets to none; LVS
and DRC stay clean. wl_data in its reports: +2.99 ns setup and +4.59 ns
hold at the slow corner, +4.20 ns setup and +4.01 ns hold at the fast
corner, in func and mbist.

The own checks on the same database are in runs/flow-37_rebuild.rst. The
top-layer row stays open: the tool counts each port's pin on its bond
pad as a signal net above Metal5, and scripts/check_signal_layers.py
finds every routed wire and via on Metal1 to Metal5.

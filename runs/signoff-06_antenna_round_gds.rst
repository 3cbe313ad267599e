Sign-off run on the GDS of the antenna round (stopped)
======================================================

``signoff run signoff/aalborg_fmt.toml --out build/signoff/full -j 7 --record``
ran at commit dde35ba on the final database and GDS of flow-37 with the
antenna round (antfix; GDS of commit 1702120). It was stopped after 25
minutes, once its electrical check had failed, so that the next stage
could run; it has no verdict and its record was not written. A first
start on the same GDS at commit 1702120 had been stopped after three
minutes, since its antenna check found no violation and failed only on
the pending row, which was then removed.

=============  ============  ==================================================
check          result        figure or first miss
=============  ============  ==================================================
lock, design   pass
size           pass          2 of 2
structure      pass          7 of 7
bench          pass          17 of 17
equiv          pass          6 of 6
placement      pass          3 of 3
crossings      pass          17 of 17
antenna        pass          no net over the ratio (27 in signoff-04 and
                             signoff-05)
coverage       pass          14 of 14
grid           pass          11 of 11
parasitics     pass          3 of 3
electrical     fail          33 of 37: one pin over its capacitance limit at
                             the slow corner in every mode,
                             u_core.u_set_ctrl.r_row[2]$_DFF_P_/Q at 304.1 fF
                             against 300 (a sdfrbpq_1 whose net took five of
                             the antenna round's diodes and a new route)
slack          pass          72 of 72
corners        pass          18 of 18
macros         pass          11 of 11
clocks         pass          32 of 32
exceptions     pass          3 of 3
sdc            pass          40 of 40
constrained    pass          33 of 33
routing        open          5 of 6: top layer only, the tool row (64 signal
                             ports' pins on their TopMetal2 bond pads), tried
                             again with signoff 1.6d
power          pass          5 of 5
ir, gatesim,   not reached   stopped
mutants, rtl,
lvs, drc,
goals
=============  ============  ==================================================

What it decided: the stage antcap, which runs the pin stage's repair again
on the antenna round's extraction. It read the same register at 300 fF
(limit 300) with its own factors, sized it to sg13g2_sdfrbpq_2, routed 6
nets again to 0 violations and left no net over the antenna ratio. The
full run on that GDS is signoff-07.

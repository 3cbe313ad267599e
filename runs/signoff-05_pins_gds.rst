Sign-off run on the GDS of the pin stage (incomplete)
=====================================================

``signoff run signoff/aalborg_fmt.toml --out build/signoff/full -j 7 --record``
ran on 2026-12-20, at commit dbf58ef, on the final database and GDS of the
pin stage (flow-36d: eco4, antenna session, sixth ECO round, shorts, paths,
pins; GDS built at commit 2965a89), in every mode and at the three locked
corners. The machine was stopped before the run ended, so it has no
verdict, and its report folder and recorded figures were lost with the
machine's cache. The results below were read from the run's console lines
while it ran.

=============  ============  ==================================================
check          result        figure or first miss
=============  ============  ==================================================
lock, design   pass
placement      pass
size           pass
structure      pass
bench          pass          17 of 17
grid           pass
coverage       pass
equiv          pass
crossings      pass
parasitics     pass
electrical     pass          37 of 37 (slew, capacitance and fanout met in
                             every mode and corner)
slack          pass          72 of 72: setup and hold met in func, shift,
                             capture and mbist at every corner
corners        pass
macros         pass
exceptions     pass
clocks         pass          32 of 32 (port skew met in shift and capture)
sdc            pass
constrained    pass
power          pass
antenna        open          27 nets (pending row)
routing        tool row      only the top-layer item (tool row in pending)
ir, gatesim,   not reached   the machine stopped first
mutants, rtl,
lvs, drc,
goals
=============  ============  ==================================================

Against signoff-03 (flow-34 GDS): slack, electrical and clocks pass, where
signoff-03 had func and mbist slow setup -0.449 ns, 52 capacitance misses
and 0.607 ns of port skew; antenna went from 593 nets to 27. Whether lvs
and drc still pass after the antenna session's diodes and the four later
route stages is not known: signoff-04 and signoff-05 both stopped before
them. The chain was rebuilt from a clean cache on the next machine
(flow-37) for a complete run.

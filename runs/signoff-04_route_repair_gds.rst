Sign-off run on the GDS of the route repair (incomplete)
========================================================

``signoff run signoff/aalborg_fmt.toml --out build/signoff/full -j 7``
ran on 2026-12-20 on the final database and GDS of the route repair
(flow-36b: eco4, antenna session, sixth ECO round, shorts stage; commit
9a3e284), in every mode and at the three locked corners. The machine was
stopped before the run ended, so it has no verdict, and its report folder
was lost with the machine's cache. The figures below were read from the
run's console lines while it ran; lvs, drc and goals had not reported.

=============  ============  ==================================================
check          result        figure or first miss
=============  ============  ==================================================
bench          pass          17 of 17
coverage       pass
mutants        pass
rtl            pass
crossings      pass
equiv          pass
grid           pass
power          pass
ir             pass
gatesim        pass          24 of 24 on the final netlist
clocks         fail only on  port skew met in shift and capture; the only
               a stale row   failed item was the pending row of signoff-03's
                             port skew (row removed)
slack          open          func and mbist setup -0.37257 ns at the slow
                             corner, 24 endpoints, TNS -4.896 ns (the read
                             bank's BIST byte-mask chain); hold met
electrical     open          five SRAM A_ADDR pins over the SRAM's slew limit
                             at every corner (worst read-bank SRAM 3
                             A_ADDR[7], 1.016 ns against 0.595 slow);
                             capacitance: nor2_2 _174829_ 320 fF in func,
                             a21o_1 _165043_ 370 fF in shift
antenna        open          27 nets, worst ratio 445 against 200 (write-bank
                             SRAM 2 A_REN on Metal4)
routing        tool row      only the top-layer item (tool row in pending)
lvs, drc,      not reached   the machine stopped first
goals
=============  ============  ==================================================

What it decided: the path stage (flow/eco_paths.tcl) for the BIST
byte-mask chains and the pin stage (flow/eco_pins.tcl) for the SRAM input
slew and the two capacitance misses; the pending rows of slack, clocks and
electrical were removed after own STA on the pin stage's database met them
(runs/flow-36_eco_sizing.rst), and the antenna row took this run's 27 nets.

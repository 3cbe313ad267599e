Full sign-off with the frozen entry
===================================

``signoff run signoff/aalborg_fmt.toml --out build/signoff/full19 -j 7`` ran at commit 226aef9 on the final
database, netlist and GDS of flow-40 (unchanged since signoff-13), with the rebuilt and faults entries of
signoff-16 and the frozen entry of signoff-18, signoff 1.6d, in 50 minutes 17 seconds::

    SIGNOFF OPEN aalborg_fmt (not signed off): 32 passed; open: routing; not applicable: levels
    PASS  rebuilt      9 of 9 items passed
    PASS  frozen       4 of 4 items passed
    PASS  faults       1 of 1 items passed
    PASS  record       20 of 20 items passed
    OPEN  routing      5 of 6 items passed  (top_layer: the 64 signal ports' TopMetal2 bond-pad pins)

The figures are those of signoff-13, signoff-15 and signoff-17: setup +0.179464 ns (capture, slow), func
and mbist +0.303889 ns slow, hold +0.020112 ns (shift, fast), power 177.99 mW, ir 1.04% (12.49 mV), bench
17 of 17 (13.9 s of simulation), mutants 86.67% and 85% (survivors 7, 17, 21, 29; 90, 103, 104), gatesim
24 of 24, lvs 26 of 26, drc clean. levels is not applicable: the chip has no hardened block. The top-layer
row is the tool row of signoff/pending; ``make signal-layers`` stands in (passed on flow-40).

The own checks were not run again for this record (see signoff-17 for where each last ran on this
database).

CI from a clean clone of commit 9c5055c (this record's commit) with an empty HOME (``.ci/run``) passed in
11 minutes 27 seconds.

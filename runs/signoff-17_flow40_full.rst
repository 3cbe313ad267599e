Full sign-off with the project checks' entries
==============================================

``signoff run signoff/aalborg_fmt.toml --out build/signoff/full17 -j 7`` ran at commit e2a3691 on the final
database, netlist and GDS of flow-40 (unchanged since signoff-13), with the rebuilt and faults entries of
signoff-16, signoff 1.6d, in 50 minutes 28 seconds::

    SIGNOFF OPEN aalborg_fmt (not signed off): 31 passed; open: routing; not applicable: frozen, levels
    PASS  rebuilt      9 of 9 items passed
    PASS  faults       1 of 1 items passed
    PASS  record       20 of 20 items passed
    OPEN  routing      5 of 6 items passed  (top_layer: the 64 signal ports' TopMetal2 bond-pad pins)

The figures are those of signoff-13 and signoff-15: setup +0.179464 ns (capture, slow), func and mbist
+0.303889 ns slow, hold +0.020112 ns (shift, fast), power 177.99 mW, ir 1.04% (12.49 mV), cell area
1,896,972 um2, bench 17 of 17 (14.9 s of simulation), mutants 86.67% and 85% (survivors 7, 17, 21, 29; 90,
103, 104), gatesim 24 of 24, lvs 26 of 26, drc clean. The top-layer row is the tool row of
signoff/pending; ``make signal-layers`` stands in (passed on flow-40).

The own checks were not all run again for this record: the views and their fault, the pinout and its
fault, and the vectors comparison and its fault ran on this database in own-06, own-07 and signoff-16;
the rest (scan shift, reset, floorplan, hold area, signal layers, IR drop) in flow-40 and own-05.

CI from a clean clone of commit 7f6ccad (this record's commit), with an empty HOME (``.ci/run``), passed in
11 minutes 50 seconds, with the rebuilt and faults entries in the configuration (CI's sign-off run takes
only lock, design, bench, coverage and mutants, and its early run on the placed database).

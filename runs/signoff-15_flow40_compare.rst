Sign-off on the flow-40 GDS, compared with the record
=====================================================

``signoff run signoff/aalborg_fmt.toml --out build/signoff/full15 -j 7`` ran at commit 418f60b on the final
database, netlist and GDS of flow-40 (unchanged since signoff-13; the commits between changed views,
documents and checks of the project, not the design), with signoff 1.6d, in 50 minutes. It ran without
``--record``, so the record check compared the run's main figures with runs/signoff.csv of signoff-13::

    SIGNOFF OPEN aalborg_fmt (not signed off): 29 passed; open: routing;
                 not applicable: frozen, rebuilt, levels, faults
    PASS  record       20 of 20 items passed
    OPEN  routing      5 of 6 items passed  (top_layer, the tool row of signoff/pending)

Every figure is that of signoff-13: setup +0.179464 ns (capture, slow; shift +0.179567), func and mbist
+0.303889 ns slow, hold +0.020112 ns (shift, fast; func +0.020127), power 177.99 mW, ir 1.04% (12.49 mV),
bench 17 of 17 (10.7 s of simulation), mutants 86.67% and 85%, gatesim 24 of 24, lvs 26 of 26, drc 0.
The mutant survivors are those listed in the README (7, 17, 21, 29; 90, 103, 104).

Not applicable in this run: frozen (nothing frozen), levels (no hardened block), and rebuilt and faults,
which had no entries until signoff-16.

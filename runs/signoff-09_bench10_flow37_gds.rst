Sign-off run with the new bench on the flow-37 GDS
==================================================

``signoff run signoff/aalborg_fmt.toml --out build/signoff/full9 -j 7 --record`` ran at commit dfe456c on
the final database and GDS of flow-37 (GDS of commit fc9be53), the layout of signoff-07. What changed
since signoff-07 is the top-level bench, which now judges rewrites in the second slot after their copy
(bench-10), the interface note's statements on the assignment window and C1's write-mode order, and the
wording of two crossing reasons of deskew port A (bench-11). It started at 23:58 and took 47 minutes,
beside the gate-level workload simulation of the IR-drop check. The verdict was SIGNOFF OPEN with 28
checks passed, as in signoff-07, and the record wrote the same 18 figures to runs/signoff.csv.

=============  ============  ==================================================
check          result        figure
=============  ============  ==================================================
bench          pass          17 of 17; rtl_simulation_s 12.3 (limit 40)
coverage       pass          14 of 14; lines 99.19%, branches 98.35%
mutants        pass          26 of 30 (2 proved equivalent), 17 of 20 (1);
                             survivors 7, 17, 21, 29 and 90, 103, 104
gatesim        pass          24 of 24, synthesised and final netlists
crossings      pass          17 of 17
slack          pass          72 of 72; worst setup +0.179 ns, hold +0.020 ns
clocks         pass          32 of 32
electrical     pass          37 of 37
power, ir      pass          177.99 mW; 5 of 5 and 2 of 2
lvs, drc       pass          26 of 26, 3 of 3
goals          pass          8,320, 35, 6,418
routing        open          5 of 6: top layer, the tool row
=============  ============  ==================================================

The other checks (lock, design, size, structure, equiv, rtl, placement, macros, grid, antenna, corners,
parasitics, sdc, constrained, exceptions) pass as in signoff-07. The mutant survivors are the ones that
bench-07, bench-09 and bench-10 analyse. Nothing in the layout changed, so the timing, electrical and
layout figures equal those of signoff-07.

CI from a clean clone
---------------------

``.ci/run`` in a fresh clone of commit bead985 (the bench of this run), with an empty HOME and only PATH,
FLOW_HOME and PDK_ROOT set, passed in 10 minutes 57 seconds beside the IR-drop check's workload build.
Bench 17 of 17 in 33 s, coverage 14 of 14, mutants 2 of 2 in 242 s, the flow to placement, the early
checks (sdc, constrained, exceptions) and the floorplan and scan check, which also failed on its two
planted faults as it must.

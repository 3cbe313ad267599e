Full sign-off at the head of the branch
=======================================

``signoff run signoff/aalborg_fmt.toml --out build/signoff/full23 -j 7`` with signoff 1.6d, after
``make pinout vectors-rebuilt``, on the flow-41 final database and GDS. It started at commit d78e057. The
commits made while it ran (cf16794 and d7b3709) changed the integration notes, the README, run records,
the Makefile's proof targets and a new proof script, none of which a check reads as a design input. It took
44 minutes 49 seconds beside the mutant 7 proof::

    SIGNOFF OPEN aalborg_fmt (not signed off): 32 passed; open: routing; not applicable: levels
    OPEN  routing      5 of 6 items passed, 889 s
            fail top_layer: 64 nets above Metal5: core_clk on TopMetal2 at 3189.500 1929.000 um, ...
    PASS  mutants      2 of 2 items passed, 2027 s
    PASS  lvs          26 of 26 items passed, 2609 s
    PASS  record       20 of 20 items passed, 0 s

=================================  ==========================  ==========================
figure                             signoff-21 (flow-41)        signoff-23 (flow-41)
=================================  ==========================  ==========================
setup, worst, slow                 +0.179464 ns                +0.179464 ns
hold, fast                         +0.020112 ns                +0.020112 ns
power (typical, write workload)    177.99 mW                   177.99 mW
IR drop (sign-off's)               1.04%, 12.49 mV             1.04%, 12.49 mV
bench, 12 runs                     17 of 17, 13.5 s            17 of 17, 10.3 s
mutants                            86.67% and 85%              86.67% and 85%
gatesim, lvs, drc                  24 of 24, 26 of 26, clean   24 of 24, 26 of 26, clean
=================================  ==========================  ==========================

Every check but routing passes as in signoff-21, including rebuilt (9 of 9), faults (1 of 1) and frozen
(4 of 4). The top-layer row fails as in signoff-22 and stays in signoff/pending as a tool row. The mutants
check still lists mutants 7 and 29 among its survivors, since it counts only its own proofs (own-08,
own-10). The own checks were not run again here; on this database they passed in signoff-21 and own-09.

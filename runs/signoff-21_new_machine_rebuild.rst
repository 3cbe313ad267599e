Chain rebuilt on a new machine and signed off again
===================================================

The machine that held the build cache was replaced, so the build folder started empty. The whole chain
was rebuilt from the committed files at commit 896ae8f with ``make THREADS=8 gds`` (flow-41), and the full
sign-off and the own checks then ran on the new GDS (signoff-21). No design or flow file changed.

An earlier rebuild from a clean clone of commit db1f3ce had reached the pin stage when its machine
stopped; its logs went with the machine, so it is not counted here.

Rebuild (flow-41)
-----------------

The chain took 3 hours 20 minutes at 8 threads (synthesis 3 minutes, floorplan to placement 10, tree and
global route 11, detailed route 31, the four ECO rounds 54, the antenna session to the margin stage 1 hour
29 minutes, final and GDS 2). Each stage's figures were compared with the records that first gave
them:

=====================  ===================================  =====================================
stage                  record                               flow-41
=====================  ===================================  =====================================
floorplan              core 2,509.92 um, die 3,296.16 um    the same
global route           overflow 1,110 (Metal3 612, Metal4   the same
                       370, Metal5 124), flow-31
detailed route         49,671 violations after the first    the same; 2 left at the bound
                       iteration, flow-31
first ECO              514 cells, 588 nets, flow-33         the same
second and third ECO   161 and 221; 91 and 114, flow-34     the same
antcap                 r_row[2] to sdfrbpq_2, flow-37       the same
sramclk                sha256 549bce852c74..., flow-38      the same, byte for byte
                       and flow-39a
margin                 21 endpoints under 0.25 ns, flow-40  the same
=====================  ===================================  =====================================

For later comparisons, the sha256 of the new results begin: synth.v e47d269fdfbb, route.odb
2573fb653fb0, margin.odb 959ad488fbd2, final.odb d0f73e89f25f, final.v 217d63517e48 and final.gds
ec708d0d581f.

Sign-off (signoff-21)
---------------------

``signoff run signoff/aalborg_fmt.toml --out build/signoff/full -j 7`` with signoff 1.6d (as the
Makefile's ``signoff-run`` target, with a core count), after ``make pinout vectors-rebuilt``, in 48 minutes
42 seconds beside the own checks::

    SIGNOFF OPEN aalborg_fmt (not signed off): 32 passed; open: routing; not applicable: levels
    OPEN  routing      5 of 6 items passed, 916 s
            fail top_layer: 64 nets above Metal5: core_clk on TopMetal2 at 3189.500 1929.000 um, ...
    PASS  record       20 of 20 items passed, 0 s

=================================  ==========================  ==========================
figure                             signoff-19 (flow-40)        signoff-21 (flow-41)
=================================  ==========================  ==========================
setup, shift and capture, slow     +0.179464 ns                +0.179464 ns
setup, func and mbist, slow        +0.303889 ns                +0.303889 ns
hold, fast                         +0.020112 ns                +0.020112 ns
power (typical, write workload)    177.99 mW                   177.99 mW
IR drop (sign-off's)               1.04%, 12.49 mV             1.04%, 12.49 mV
bench, 12 runs                     17 of 17, 13.9 s            17 of 17, 13.5 s
mutants                            86.67% and 85%              86.67% and 85%
gatesim, lvs, drc                  24 of 24, 26 of 26, clean   24 of 24, 26 of 26, clean
=================================  ==========================  ==========================

The top-layer row was tried again, as every tool row is, and fails as before on the signal ports' pins on
their TopMetal2 bond pads; it stays in signoff/pending and ``make signal-layers`` stands in.

Own checks
----------

``make THREADS=8 -k -j2`` of the own checks with their planted faults on the flow-41 final database,
beside the sign-off run. Results are in the table below as they finished.

=========================  ==============================================================
check                      result
=========================  ==============================================================
scan shift simulation      SCAN SHIFT PASS; planted chain swap fails
four-state reset           RESET X PASS
floorplan and scan         FLOORPLAN CHECK PASS
hold-buffer area           HOLD AREA PASS; both planted faults fail
pinout, test vectors       80 pad pins of 68 ports; 8 committed vector files equal their
                           generators' output; planted faults fail
signal layers              SIGNAL LAYERS PASS: 1,679,315 routed segments, all on Metal1 to
                           Metal5; planted TopMetal2 net fails
hand-off views             VIEWS CHECK PASS: 16 views; board-level check passes on the
                           slow, typical and fast models (worst slow output setup +3.372 ns
                           at wl_data[7], as own-06); six planted faults fail
mutant 29 proof            PROOF PASS; both planted faults fail (own-08)
IR drop                    not finished (below)
=========================  ==============================================================

The IR-drop check's readers failed on their planted inputs (``make ir-log-fault``), but the check itself
did not finish in this session. Its gate-level write workload started at 10:12 and takes about two hours,
so the shift window and the two analyses would have ended after the session's landing time. It last
passed on the flow-40 final database (own-05). The flow-41 sign-off figures, IR drop and power included,
equal flow-40's, and its SRAM clock branch database is byte for byte flow-38's, but the final databases
of flow-40 and flow-41 were not compared byte for byte, since flow-40's hashes were not kept.

CI from a clean clone of commit 896ae8f with an empty HOME (``.ci/run``) passed in 15 minutes 12 seconds on
the new machine, beside the first hour of the rebuild.

CI from a clean clone of commit 2cfe304, which adds the mutant 29 proof to ``make ci``, passed in 11 minutes
12 seconds with an empty HOME, beside the IR-drop workload run.

Chain rebuilt from the committed files on a new machine
=======================================================

The machine that held the build cache was replaced, so every stage from
synthesis to the GDS was rebuilt from a clean build folder with
``make THREADS=8 gds`` at commit ee858ac (the flow scripts of the pin
stage, commit 2965a89, with later changes in comments, records and
stages outside the chain only). Each stage's figures were compared with
the record of the run that first made it:

=====================  ==========================  ===========================
stage                  first run                   rebuild
=====================  ==========================  ===========================
global route           overflow 1,110 (Metal3      the same
                       612, Metal4 370, Metal5
                       124), flow-31
detailed route         49,671 violations after     the same, iteration by
                       the first iteration, two    iteration
                       Metal5 shorts at the
                       bound, flow-31
first ECO              514 cells, 588 nets,        the same
                       flow-33
second and fourth      161 cells and 221 nets;     the same
ECO rounds             67 cells and 72 nets,
                       flow-34
antenna session        13,942, 932, 751, 70 and    the same
                       47 violations in the first
                       five iterations, flow-35
=====================  ==========================  ===========================

Stage times at 8 threads on this machine: synthesis 3 minutes,
floorplan, scan and grid under one, placement 9, clock tree 5, global
route 7, detailed route 49, first ECO 27, each further round 15 to 19.

CI from a clean clone
---------------------

``.ci/run`` in a fresh clone of commit 12bd487, with an empty HOME and
only PATH, FLOW_HOME and PDK_ROOT set, beside the rebuild's ECO rounds:
it passed in 17 minutes 56 seconds (the aim is 20). The bench, coverage
and mutants passed (bench 17 of 17 in 53 s, mutants in 367 s), the flow
reached placement with no unconstrained endpoint, no unmatched
constraint and no unconnected supply, ``signoff run --early`` passed its
three checks, and the floorplan and scan check passed and failed on both
planted faults (keepout_empty and scan_heads). The lock check was N/A,
since a clone outside the project's folder has no lock to compare.

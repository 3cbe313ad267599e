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
antenna session        13,942, 932, 751, 70 and    the same; 18 nets over
                       47 violations in the first  the ratio after it
                       five iterations, flow-35
sixth ECO round        236 cells, 595 nets, 56     the same, and 4 Metal5
                       drivers sized, 34 SRAM      shorts at the bound
                       outputs buffered, flow-36
route repair           58, 5, 1 and 0              the same; 27 nets over
                       violations, flow-36         the ratio
path stage             31 cells, 37 nets; 1,008,   the same
                       49, 28 and 0 violations
pin stage              5 SRAM inputs, 2            the same; 27 nets over
                       capacitance pins, 16 nets   the ratio
=====================  ==========================  ===========================

Stage times at 8 threads on this machine: synthesis 3 minutes,
floorplan, scan and grid under one, placement 9, clock tree 5, global
route 7, detailed route 49, first ECO 27, each further round 15 to 19,
the antenna session 30, the sixth round 23 and the stages after it 10 to
14; the whole chain to the pin stage took just under four hours.

Antenna round (antfix, flow/antenna_fix.tcl)
--------------------------------------------

The 27 nets that the stages after the antenna session left over the
ratio get a diode at each input pin that has no diode of its net within
8 um, and only those nets are routed again. A trial on the antenna
session's own database (18 nets, 4 threads, outside the chain) first
stopped at legalisation, since that database still holds its filler
cells (DPL-0036 on all 55 diodes); with the fill taken out it put the 55
diodes, rerouted the 18 nets (GRT-0009), the detailed route ended at 0
violations and check_antennas found no net over the ratio.

In the chain, on the pin stage's database at 8 threads::

    ANTFIX BEFORE 27 nets over the ratio, 27 found net by net
    ANTFIX DIODES 83 on 27 nets
    ANTFIX NETS 27
    Number of violations = 754, 49, 26, 4, 4, 0
    ANTFIX AFTER 0 nets over the ratio

The round took 12 minutes. Sign-off on its GDS (signoff-06, stopped
after its electrical check) found no net over the antenna ratio, and
slack and clocks met, but one register output over its capacitance limit
at the slow corner: ``u_core.u_set_ctrl.r_row[2]$_DFF_P_/Q`` at 304.1 fF
against 300, a sdfrbpq_1 whose net had taken five of the new diodes and a
new route.

Load repair after the antenna round (antcap)
--------------------------------------------

The pin stage's repair (flow/eco_pins.tcl) runs again on the kit's
extraction of the antenna round's database, as a stage of its own::

    ANTCAP CAPACITANCE u_core.u_set_ctrl.r_row\[2\]$_DFF_P_/Q 0.300 (limit 0.300): sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2
    ANTCAP SRAM INPUTS 0 CAPACITANCE 1
    ANTCAP NETS 6
    Number of violations = 53, 12, 7, 0
    [INFO ANT-0002] Found 0 net violations.

It took 10 minutes with its extraction. The final database and GDS
(commit fc9be53) read it, and the full sign-off run signoff-07 runs on
that GDS. The own STA did not read the last two stages; sign-off does.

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

Own checks on the final database
--------------------------------

Run on the antcap stage's final database, netlist and DEF (GDS of commit
fc9be53) beside signoff-07, with ``make -k -j2 scan-sim-final
scan-sim-fault reset-sim-final check-floorplan-final hold-area
hold-area-fault signal-layers signal-layers-fault``:

=========================  ===================================================
check                      result
=========================  ===================================================
scan shift simulation      SCAN SHIFT PASS: 16 chains of 956 and 957 flops,
                           1,922 windows, 15,457 output bits, no output, flop
                           content or reset error
planted fault (two flops   SCAN SHIFT FAIL as it must: 1,919 flop content
of chain 0 swapped)        errors
four-state reset           RESET X PASS (no control output unknown after
simulation                 reset; 440 core, 191 host, 229 lane cycles)
floorplan and scan         FLOORPLAN CHECK PASS (placed utilisation 62.6%)
hold-buffer area           HOLD AREA PASS: 0.98% (1,138 cells, 18,619 um2 of
                           1,896,703 um2); fails on its two planted cases
signal layers              SIGNAL LAYERS PASS: 1,678,694 routed segments, all
                           on Metal1 to Metal5; fails on its planted TopVia1
=========================  ===================================================

The hand-off views were rebuilt on the same database (``make views``:
VIEWS CHECK PASS, 15 views; ``make views-fault`` failed on its three
planted faults).

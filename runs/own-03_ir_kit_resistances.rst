Own IR-drop check with the kit's resistances
============================================

own-02 left the own IR-drop check failing on the write workload's VDD (2.80% at 1.25 times its power,
24.2 mV at 1.08 V) at one spot between write-bank SRAMs 4 and 5, where sign-off's ir check reads 12.5 mV
on the same cell row, and the cause of the difference was not found. This run found it and reran the
check on the same final database (flow-37, GDS of commit fc9be53) with the same activity files.

Cause
-----

We compared the two analyses node by node. Both voltage files list the same 243,677 cell supply pins. Over
100 um tiles the own drop is 1.05 times sign-off's (median), but on the row at y = 2150.8 um the own drop
steps from 9.8 mV to 24.1 mV between x = 1837.2 and 1838.1 um, against 10.9 to 12.5 mV in sign-off's.
The instance powers of the two analyses are alike near the spot (own, slow corner: 0.33 mW for each of
write-bank SRAMs 2 to 5 and 41 to 48 uW for the clock buffers clkbuf_6_40_0 and clkbuf_6_41_0 of core
group 1; sign-off, typical: 0.45 mW and 51 to 59 uW), so the difference lies in the resistances.

OpenROAD's grid solver takes each layer's resistance from the parasitic estimator's figures for the
corner, which set_layer_rc sets, and from the database only where the estimator has none (read in
OpenROAD's src/psm/src/ir_solver.cpp, IRSolver::getResistanceMap, and confirmed by the solver's own layer
table with debug level PSM resistance 1). The check sources flow/setup.tcl, which sources the platform's
setRC.tcl, a fit of signal wires' RC for timing estimates. The grid was therefore solved with:

==========  ======================  =================================
layer       kit (technology LEF)    platform fit, as the solver took it
==========  ======================  =================================
Metal1      0.135 ohm/sq            1.367 ohm/sq
Metal2      0.103 ohm/sq            0.507 ohm/sq
Metal3      0.103 ohm/sq            0.309 ohm/sq
Metal4      0.103 ohm/sq            0.126 ohm/sq
Metal5      0.103 ohm/sq            0.137 ohm/sq
Via1..Via4  20 ohm a cut            2 ohm a cut
TopVia1     4 ohm a cut             0.4 ohm a cut
TopVia2     2.2 ohm a cut           0.22 ohm a cut
==========  ======================  =================================

TopMetal1 and TopMetal2 had the kit's figures, since the fit sets none for them. Cell rails on Metal1 at
ten times the kit's sheet resistance dominate wherever a row is fed from one side only, as the channel
rows between write-bank SRAMs 4 and 5 are (the channel's second VDD strap has no via stack inside SRAM 5's
halo, own-02). Sign-off solves with the kit's figures. own-01 and own-02 both used the fit.

Change
------

``scripts/ir_drop`` reads the sheet resistance of each routing layer and the resistance of one cut of each
via layer, Metal1 to TopMetal2, from the kit's technology LEF (``$PLATFORM_DIR/lef/sg13g2_tech.lef``), and
fails on a grid layer without one, an unreadable or non-positive figure, a second figure for a layer or an
unclosed LAYER. ``scripts/ir_drop.tcl`` sets them for the analysis corner with set_layer_rc and in the
database after the power is computed, reads the solver's layer table back from each rail's solve, and fails
if any grid layer differs from the kit's by more than 0.1%. Each rail's log line ``VDD_resistances`` lists
the table the solver used.

Results
-------

``make ir-drop`` (final database, the views' slow SPEF, SAIF of the bench's workload run and VCD of the
random-fill shift window of own-02), with the scripts of commit 40bb93f::

    workload    power mW  rail   drop mV   % at P  % at 1.25 P
    write          117.3  VDD      11.60    1.074        1.343  PASS
    write          117.3  VSS       9.64    0.893        1.116  PASS
    shift           59.6  VDD       5.97    0.553        0.691  PASS
    shift           59.6  VSS       4.64    0.430        0.537  PASS
    limit 2.00% of the supply at 1.25 times each workload's power
    IR DROP PASS

The write workload's worst VDD node is still at (1860, 2151) um in the channel between write-bank SRAMs 4
and 5, 11.6 mV against an average of 8.4 mV, and sign-off's worst VDD node is the same (12.5 mV at 1.2 V and
its typical power, signoff-09). The worst VSS node, 9.65 mV, is at (1824, 2102) um nearby. Shift's worst
VDD node is at (1335, 957) um. The figures are at the slow corner's supply and power, with pads' current
left out as before.

=====================  =====  ================  ================  =========
workload               rail   own-02 (fit)      own-03 (kit)      verdict
=====================  =====  ================  ================  =========
write                  VDD    2.80%             1.34%             PASS
write                  VSS    1.20%             1.12%             PASS
shift                  VDD    0.98%             0.69%             PASS
shift                  VSS    0.63%             0.54%             PASS
=====================  =====  ================  ================  =========

(percent of 1.08 V at 1.25 times each workload's power)

Planted faults
--------------

``make ir-drop-fault``:

- The final database with every VDD strap on TopMetal1 and TopMetal2 narrowed to a tenth of its width
  (tests/cases/ir/narrow_straps.tcl) fails: write VDD 21.6 mV, 2.50% at 1.25 times the power, 0.5 points
  over the limit.
- The check run with a copy of ir_drop.tcl that leaves out the two set_layer_rc lines fails on the first
  rail: ``IR DROP FAIL: analyze_power_grid -net VDD solved Metal5 at 0.1368102 ohm, not the kit's 0.103``.
  An earlier probe of the same copy on the shift workload alone reproduced own-02's 8.43 mV before it
  stopped.

``make ir-log-fault`` reads the kit's LEF and a hand-written complete LEF (tests/cases/ir/tech_complete.lef)
and fails on one without Via3's resistance (tests/cases/ir/tech_missing_via.lef); it now runs in CI.

What was not run
----------------

- The gate-level workload and shift simulations were not run again; the activity files are own-02's, from
  the same final netlist.
- The grid itself was not changed. The channel strap without a via stack remains the weakest place of the
  VDD grid in both analyses, now within the limit.

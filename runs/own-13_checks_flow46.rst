Own checks on the flow-46 final database
========================================

The own checks of ``make own-checks`` ran on the flow-46 final database (final.odb sha256
6b7a093d63d0, final.v 281c2dfe5b72) at commit 1d0a410, beside signoff-29::

    make THREADS=8 -k -j3 build/ir_drop/write/workload.saif views ir-drop-fault ir-log-fault \
      scan-sim-final scan-sim-fault reset-sim-final check-floorplan-final hold-area hold-area-fault \
      signal-layers signal-layers-fault views-fault pinout-fault vectors-rebuilt-fault sram-lead
    make THREADS=8 pinout vectors-rebuilt
    make THREADS=8 ir-drop

=========================  ===================================================================
check                      result
=========================  ===================================================================
scan shift simulation      pass: 16 chains of 965, 15,584 output bits, no error, no domain reset
four-state reset           pass: no control output unknown after reset
floorplan and scan         pass
hold-buffer area           pass: 952 hold buffers, 15,667 um2, 0.81% of the cell area (limit 8%)
signal layers              pass: 1,729,765 routed segments, all on Metal1 to Metal5
pinout                     pass: 80 pad pins of 68 ports on 80 pads, doc/pinout.csv unchanged
test vectors               pass: 8 committed files equal their generators' output
hand-off views             pass: 16 views; board-level check passes at every model (50 pins)
static IR drop             pass: worst write VDD 1.308% at 1.25 x power (table below)
SRAM clock lead            **miss**: slow corner 0.585 ns at the inputs (3 of 12 ports under
                           0.9 ns) and -0.269 ns at the outputs (5 of 12 under)
=========================  ===================================================================

Each planted-fault run failed as it must: the swapped chain list (SCAN SHIFT FAIL), the large hold set
(11.83%) and the database before hold repair, the Metal5-raised net (1 net above Metal5), the pinout
without irq's bond pad, the altered vector file, the views with six faults and the board check of a
broken model (105 faults), and the IR-drop check's log, SAIF and LEF readers on their bad inputs.

The SRAM clock lead figures are those of flow-44: the finish and porthold stages touched no SRAM
clock. At the fast corner the check reads 0.126 and -0.119 ns, as on flow-44; the README's target
row gives the slow corner's figures, at which the plan derives the rule from the SRAMs' hold time.

Static IR drop
--------------

The gate-level workload run on the final netlist took 6,825 s of Verilator on one thread and ended as
on every earlier netlist: ``BENCH FAIL`` with five errors, each ``wl_data changed 4.448 ns after wl_clk
rose, expected 4.348``, the 0.1 ns phase errors of the zero-delay netlist, which the check accepts. The
check read that log before it went on to the shift run. A second start of the activity step, made by
mistake while the first was still in its shift run and stopped within seven minutes, emptied
build/ir_drop/write/run.log afterwards, so the log is not kept; workload.saif is the first run's
(07:29). The random-fill shift run ended ``SCAN SHIFT PASS`` (1,616 output bits). ``make ir-drop``
then solved both rails with the slow SPEF of ``make views`` in 5 minutes::

    workload    power mW  rail   drop mV   % at P  % at 1.25 P
    write          121.2  VDD      11.30    1.046        1.308  PASS
    write          121.2  VSS       9.00    0.833        1.042  PASS
    shift           61.4  VDD       6.34    0.587        0.734  PASS
    shift           61.4  VSS       5.11    0.473        0.591  PASS
    limit 2.00% of the supply at 1.25 times each workload's power
    IR DROP PASS

The planted faults failed: narrowed straps (write VDD 2.512% at 1.25 P), the solver without the
corner's resistances (Metal5 at 0.1368 ohm against the kit's 0.103) and a power total 5% off
report_power's (0.146 W against 0.1537 W). The power is report_power's core figure at the slow corner,
without the pads; sign-off's power check reads 182.2 mW at the typical corner with the pads.

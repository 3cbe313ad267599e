Own checks on the flow-47 final database
========================================

The own checks of ``make own-checks`` ran on the flow-47 final database (final.odb sha256
8afaf0fdf9db, final.v 94837cb05334) at commit 2a64320, beside signoff-30::

    make THREADS=8 pinout vectors-rebuilt
    make THREADS=8 -k -j3 build/ir_drop/write/workload.saif views ir-drop-fault ir-log-fault \
      scan-sim-final scan-sim-fault reset-sim-final check-floorplan-final hold-area hold-area-fault \
      signal-layers signal-layers-fault views-fault pinout-fault vectors-rebuilt-fault sram-lead
    make THREADS=8 ir-drop sram-lead sram-lead-fault

The first sram-lead ran with the report-only script of commit 2a64320; the last line ran at commit
09f38fb, whose script gives the verdict.

=========================  ===================================================================
check                      result
=========================  ===================================================================
scan shift simulation      pass: 16 chains of 965, 15,584 output bits, no error, no domain reset
four-state reset           pass: no control output unknown after reset
floorplan and scan         pass
hold-buffer area           pass: 952 hold buffers, 15,667 um2, 0.81% of the cell area (limit 8%)
signal layers              pass: 1,730,265 routed segments, all on Metal1 to Metal5
pinout                     pass: 80 pad pins of 68 ports on 80 pads, doc/pinout.csv unchanged
test vectors               pass: 8 committed files equal their generators' output
hand-off views             pass: 16 views; board-level check passes at every model (50 pins)
SRAM clock lead            pass: slow corner 0.965 ns at the inputs and 0.947 ns at the outputs,
                           0 of 12 ports under 0.9 ns (fast corner 0.313 and 0.296 ns, reported)
static IR drop             pass: worst write VDD 1.308% at 1.25 x power (table below)
=========================  ===================================================================

Each planted-fault run failed as it must: the swapped chain list (SCAN SHIFT FAIL), the large hold set
(11.83%) and the database before hold repair, the Metal5-raised net (1 net above Metal5), the pinout
without irq's bond pad, the altered vector file, the views with six faults and the board check of a
broken model (105 faults), the IR-drop check's log, SAIF and LEF readers on their bad inputs, and the
SRAM lead check on porthold.odb, the database before the SRAM lead stage (3 input and 5 output ports
under 0.9 ns).

The hold-buffer count is flow-46's: the script counts the hold repair's cells, and the SRAM lead
stage's clock delay cells (2 dlygate4sd3_1 and 9 buf_2 on register clock pins) are not among them.
The hand-off views' board-level figures are in doc/views.rst.

Static IR drop
--------------

The gate-level workload run on the final netlist took 8,945 s of Verilator on one thread (the machine
shared with signoff-30 and a rebuild of the chain) and ended as on every earlier netlist: ``BENCH
FAIL`` with five errors, each ``wl_data changed 4.448 ns after wl_clk rose, expected 4.348``, the
0.1 ns phase errors of the zero-delay netlist, which the check accepts; write_set_cycles 8,320 and
verify_latency_cycles 35 as at RTL. The random-fill shift run ended ``SCAN SHIFT PASS`` in 303 s.
``make ir-drop`` then solved both rails with the slow SPEF of ``make views``::

    workload    power mW  rail   drop mV   % at P  % at 1.25 P
    write          121.2  VDD      11.30    1.046        1.308  PASS
    write          121.2  VSS       9.00    0.833        1.042  PASS
    shift           61.4  VDD       6.34    0.587        0.734  PASS
    shift           61.4  VSS       5.11    0.473        0.591  PASS
    limit 2.00% of the supply at 1.25 times each workload's power
    IR DROP PASS

The figures equal flow-46's to the digits shown: the stage added 11 cells and resized 7 of some
150,000. The planted faults failed: narrowed straps (write VDD 2.512% at 1.25 P), the solver without
the corner's resistances (Metal5 at 0.1368 ohm against the kit's 0.103) and a power total 5% off
report_power's (0.146 W against 0.1537 W). The power is report_power's core figure at the slow corner,
without the pads; sign-off's power check reads 182.26 mW at the typical corner with the pads.

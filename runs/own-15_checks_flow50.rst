Own checks on the flow-50 final database
========================================

The own checks of ``make own-checks`` ran on the flow-50 final database and GDS (chain of commit
e46a275; final.odb sha256 8b72910f3670, final.v 44a69513ed17, final.gds f68e89e5f5f9) beside signoff-32::

    make THREADS=8 pinout vectors-rebuilt
    make THREADS=8 build/ir_drop/write/workload.saif
    make THREADS=8 antenna-strict wide-space
    make THREADS=8 -k -j3 views scan-sim-final scan-sim-fault reset-sim-final check-floorplan-final \
      hold-area hold-area-fault signal-layers signal-layers-fault views-fault pinout-fault \
      vectors-rebuilt-fault sram-lead sram-lead-fault antenna-strict-fault wide-space-fault ir-log-fault

=========================  ===================================================================
check                      result
=========================  ===================================================================
scan shift simulation      pass: 16 chains of 965, 15,584 output bits, no error, no domain reset
four-state reset           pass: no control output unknown after reset
floorplan and scan         pass
hold-buffer area           pass: 952 hold buffers, 15,667 um2, 0.80% of the cell area (limit 8%)
signal layers              pass: 1,758,252 routed segments, all on Metal1 to Metal5
pinout                     pass: 80 pad pins of 68 ports on 80 pads, doc/pinout.csv unchanged
test vectors               pass: 8 committed files equal their generators' output
hand-off views             pass: 16 views; board-level check passes at every model (50 pins)
SRAM clock lead            pass: slow corner 0.969 ns at the inputs and 0.949 ns at the outputs,
                           0 of 12 ports under 0.9 ns (fast corner 0.317 and 0.299 ns, reported)
antennas, macros' wiring   pass: 15 gates marked, 0 over 1.1 x the limit (highest 202.4 on Metal2
                           against 200), 109 minutes at 8 threads
TopMetal2 beside wide      pass: TM2.bR lines 5643 wide 278 faults 0
static IR drop             not finished when this record was written: the gate-level workload
                           run on the final netlist was still running
=========================  ===================================================================

Each planted-fault run failed as it must: the swapped chain list (SCAN SHIFT FAIL), the large hold set
(11.82%) and the database before hold repair, the Metal5-raised net (1 net above Metal5), the pinout
without irq's bond pad, the altered vector file, the views with six faults and the board check of a
broken model (105 faults), the IR-drop check's log, SAIF and LEF readers on their bad inputs (ir-log-fault), the SRAM
lead check on porthold.odb, the database before the SRAM lead stage (3 input and 5 output ports
under 0.9 ns), the stricter
antenna deck on a gate under a Metal2 plate (ratio 401.1) without a diode and with a diode joined only
over Metal3, and the TM2.bR check on two 10 um lines 4 um apart.

The hold-buffer figures equal flow-47's but for the cell area (1,961,248 um2; sign-off read 1.937e6 um2 on
flow-47): the script counts the hold repair's cells, which the new stages
do not add. The hand-off views' board-level figures are in doc/views.rst.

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
    make THREADS=8 ir-drop ir-drop-fault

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
static IR drop             pass: worst write VDD 1.308% at 1.25 x power (table below)
=========================  ===================================================================

Each planted-fault run failed as it must: the swapped chain list (SCAN SHIFT FAIL), the large hold set
(11.82%) and the database before hold repair, the Metal5-raised net (1 net above Metal5), the pinout
without irq's bond pad, the altered vector file, the views with six faults and the board check of a
broken model (105 faults), the IR-drop check's log, SAIF and LEF readers on their bad inputs and its three planted faults, the SRAM
lead check on porthold.odb, the database before the SRAM lead stage (3 input and 5 output ports
under 0.9 ns), the stricter
antenna deck on a gate under a Metal2 plate (ratio 401.1) without a diode and with a diode joined only
over Metal3, and the TM2.bR check on two 10 um lines 4 um apart.

The hold-buffer figures equal flow-47's but for the cell area (1,961,248 um2; sign-off read 1.937e6 um2 on
flow-47): the script counts the hold repair's cells, which the new stages
do not add. The hand-off views' board-level figures are in doc/views.rst.

Static IR drop
--------------

The gate-level workload run on the final netlist took 9,583 s of Verilator on one thread (the machine
shared with signoff-32 and the other checks) and ended as on every earlier netlist: ``BENCH FAIL`` with
five errors, each ``wl_data changed 4.448 ns after wl_clk rose, expected 4.348``, the 0.1 ns phase
errors of the zero-delay netlist, which the check accepts; write_set_cycles 8,320 and
verify_latency_cycles 35 as at RTL. The random-fill shift run ended ``SCAN SHIFT PASS``.
``make ir-drop`` then solved both rails with the slow SPEF of ``make views``::

    workload    power mW  rail   drop mV   % at P  % at 1.25 P
    write          121.3  VDD      11.30    1.046        1.308  PASS
    write          121.3  VSS       9.07    0.840        1.050  PASS
    shift           61.6  VDD       6.36    0.589        0.736  PASS
    shift           61.6  VSS       5.17    0.479        0.598  PASS
    limit 2.00% of the supply at 1.25 times each workload's power
    IR DROP PASS

Against flow-47 (own-14) the write workload's power rose from 121.2 to 121.3 mW and VSS from 1.042% to
1.050%. The planted faults failed: narrowed straps (write VDD 2.523% at 1.25 P), the solver without the
corner's resistances (Metal5 at 0.1368 ohm against the kit's 0.103) and a power total 5% off
report_power's (0.146 W against 0.1538 W).

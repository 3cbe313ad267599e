Own IR-drop check on the flow-41 final database
===============================================

The own IR-drop check had not finished on the flow-41 database in the session of signoff-21. Its two
gate-level activity runs had finished there: the bench's workload run on the flow-41 final netlist
(final.v sha256 217d63517e48) in 5,427 s of Verilator on one thread, and the random-fill shift run in
255 s. The solver was stopped before its end. Here it ran again, at commit 21ef2f1, on those activity
files and the flow-41 final database (final.odb sha256 d0f73e89f25f) with the slow SPEF of ``make views``::

    make THREADS=8 -k -j2 build/ir_drop/write/workload.saif ir-drop ir-drop-fault

The workload run ends as on every earlier netlist: ``BENCH FAIL`` with five errors, each
``wl_data changed 4.448 ns after wl_clk rose, expected 4.348``, the 0.1 ns phase errors that the
zero-delay netlist gives the bench's wl_data phase check (own-02). The check accepts a log whose only
errors are these, and ``make ir-log-fault`` shows it refusing other logs. The shift run ends
``SCAN SHIFT PASS`` (1,617 output bits, no error, no domain reset). From the make log::

    workload    power mW  rail   drop mV   % at P  % at 1.25 P
    write          117.3  VDD      11.60    1.074        1.343  PASS
    write          117.3  VSS       9.64    0.893        1.116  PASS
    shift           59.6  VDD       5.97    0.553        0.691  PASS
    shift           59.6  VSS       4.64    0.430        0.537  PASS
    limit 2.00% of the supply at 1.25 times each workload's power
    IR DROP PASS

The planted faults fail as they must: narrowed straps (write VDD 2.488% at 1.25 P), the solver run
without the corner's resistances (Metal5 at 0.1368 ohm against the kit's 0.103) and a power total 5%
off report_power's (0.143 W against 0.1501 W).

The figures are own-05's on flow-40 to the last digit. The power is report_power's core figure at the
slow corner (117.3 mW, pads at 25.6 mW beside it); sign-off's power check reads 178.0 mW at the typical
corner with the pads. With this run every own check of ``make signoff`` has passed on the flow-41
database.

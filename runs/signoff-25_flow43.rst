Full sign-off of the pin repairs with the closing ECO
====================================================

``signoff run signoff/aalborg_fmt.toml --record --out build/signoff/full25 -j 8`` with signoff 1.6d on the
flow-43 GDS (chain of commit a7a7997), after ``make pinout vectors-rebuilt``, beside the own checks, from
14:11 to 15:24::

    SIGNOFF OPEN aalborg_fmt (not signed off): 31 passed; open: routing; not applicable: levels, record

The only open row is the routing check's top-layer item, the tool row of signoff/pending, which was
tried again and failed as before (64 nets, every one a port's pin on its TopMetal2 bond pad). With
``--record`` the record check writes runs/signoff.csv and compares nothing, so the figures below are
the ones the next run is held to.

Before and after
----------------

==========================  ====================================  ==============================
check                       signoff-24 (flow-42)                  signoff-25 (flow-43)
==========================  ====================================  ==============================
electrical                  33 of 37, A_BIST_DIN[55] 0.6001 ns    37 of 37
slack                       66 of 72, setup -0.490 ns (shift),    72 of 72, setup +0.0515 ns,
                            hold -0.043 ns (shift)                hold +0.0296 ns
crossings                   16 of 18, merged BIST registers       18 of 18
record                      fail, four figures moved              written (not compared)
routing                     open, top-layer tool row              open, top-layer tool row
==========================  ====================================  ==============================

Every other check passed in both: lock, rebuilt (9 of 9), design, size, structure, placement, equiv
(6 of 6), frozen (4 of 4), antenna, bench (17 of 17), grid (11 of 11), parasitics, corners (18 of 18),
coverage, power, exceptions, clocks (32 of 32), sdc (40 of 40), constrained (33 of 33), macros (11 of
11), ir, gatesim (24 of 24), mutants, drc, rtl, lvs (26 of 26), goals and faults.

The figures written::

    synth_cells=150883 cell_area_um2=1.9156e+06 wire_length_um=7.4076e+06 power_mw=181.71
    setup_slack_ns=0.051488 hold_slack_ns=0.029576 timed_endpoints=156730 excepted_endpoints=2124

Notes
-----

The mutants check's survivors are 7, 17, 21, 29, 90, 103 and 104, as in bench-12. The rtl check compares
with scan_en and test_mode at 0 and leaves 2 of 53,178 points to 20,000 random cycles, as before.

The bench file stood changed in the working tree for about a minute at 14:46, with a probe that the
default runs do not select (probe-13), and was then put back. The files that the run's folder shows written in
that minute are the logs and run scripts of mutant and gate-level runs, and no build's.

Own checks on the same database
-------------------------------

``make THREADS=8 -j2 scan-sim-final scan-sim-fault reset-sim-final check-floorplan-final hold-area
hold-area-fault signal-layers signal-layers-fault pinout-fault vectors-rebuilt-fault`` passed, with each
planted-fault run failing as it must::

    chains 16, lengths 958 to 959, windows 1926, output bits checked 15499
    SCAN SHIFT PASS
    FLOORPLAN CHECK PASS
    hold_area_pct            0.93 (limit 8.0)
    RESET X PASS
    SIGNAL LAYERS PASS: 1703749 routed segments, all on Metal1 to Metal5

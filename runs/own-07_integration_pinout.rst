Integration notes, pinout and the scan chain list as a view
===========================================================

The deliverable's doc/ had the plan, the interface note and the review, but no integration notes, and the
hand-over's pinout stood only as the plan's order of pads. No database changed.

- doc/integration.rst: the hand-over set, die and pads, supplies, the keep-out with its coordinates,
  clocks and resets, board timing, test access, and the hold and IR figures of both modes with their
  workloads, each naming its run (signoff-13, own-05, flow-40).
- scripts/pinout.tcl (``make pinout``) writes doc/pinout.csv from the final database: one row per bond
  pad pin, with port, direction, side, pad instance and cell, orientation, layer and centre. A pin's pad
  is found through the bond pad instance whose outline holds the pin's centre.
- ``make views`` copies the scan stage's chain list (the list that ``make scan-sim-final`` shifts through
  the final netlist) as aalborg_fmt_scan_chains.txt; the views check now counts 16 views.

``make THREADS=8 pinout pinout-fault`` on the flow-40 final database::

    PINOUT: 80 pad pins of 68 ports on 80 pads, die 3296.2 x 3296.2 um

and, with the bond pad of irq removed in the session (PINOUT_DROP_BOND), the generator fails and writes no
file::

    PINOUT ERROR: irq at 3189.5 2068.0: 0 bond pads hold the pin
    PINOUT ERROR: pad u_pad_irq (sg13g2_IOPadOut16mA) holds no port pin

The generated order matches the plan's pinout table side by side (west north to south, south west to
east, east south to north, north east to west in the file); this was compared by reading, not by a
script. ``make views`` and ``make views-fault`` passed and failed as before with the chain list added
(VIEWS CHECK PASS: 16 views; VIEWS CHECK FAIL: 6 faults).

CI from a clean clone of commit 72e00df (the views change before this record), with an empty HOME
(``.ci/run``), passed in 11 minutes 49 seconds; the placed design read 0 unmatched constraints, 0
unconstrained endpoints, 0 unconnected supplies and 59.4% utilisation, as before.

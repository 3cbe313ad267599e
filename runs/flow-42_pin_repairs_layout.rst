Layout of the RTL with the pin repairs
======================================

The RTL of the five pin repairs (bench-12) and the SPI constraints of commit 2b3bd9a ran through the
whole chain with ``make THREADS=8 gds`` from an empty build folder, started at commit e689c9b. The chain
needed two changes on the way, both committed as stages of it, and no stage was dropped: every ECO,
antenna and margin script of the frozen RTL's chain found work to do on the new netlist and ran as it
is.

Changes to the chain
--------------------

- The third ECO round (flow/eco_steps3.tcl) stopped with EST-0104 (inconsistent parasitics state) in
  its shift-mode output repair. Its buffers for slow clock pins and slow nets are made in the database,
  out of the timer's sight, and on the frozen RTL the repair that follows had no endpoint to mend, so
  it never asked for parasitics. Here it had two. The step now reads the extraction again without the
  nets changed so far, as the round's functional part already did, and the round ran through
  (commit a9cbda0).
- The margin stage's reroute left one net over the antenna ratio (net35523, the detailed router's own
  check after the margin routes). A new stage, ``antmargin``, runs the antenna round's script
  (flow/antenna_fix.tcl) on the margin database before final: two diodes, one net routed again, 0 nets
  over the ratio after it (commit 077aebd).

Stages
------

The chain took 3 hours 50 minutes at 8 threads from 04:24, with the stop at the third round and its
restart. The stages' main figures, against the frozen RTL's rebuild (flow-41):

===========================  ===================================  =====================================
stage                        flow-41 (frozen RTL)                 flow-42
===========================  ===================================  =====================================
floorplan                    core 2,509.92 um, die 3,296.16 um    the same; cells 1,364,697 um2
global route, overflow       1,110                                1,301 (max 9 H, 6 V)
detailed route               49,671 after the first iteration,    51,392 after the first, 13 left at
                             2 left at the bound                  the bound
first ECO                    514 cells, 588 nets                  457 cells, 587 nets
second and third ECO         161 and 221 cells                    212 and 86 cells
fourth ECO                   (flow-34)                            72 cells, 86 nets
sixth round (sizing)         (flow-36)                            186 cells, 462 nets
route repair (shorts)        4 Metal5 shorts at write-bank        1 Metal5 short over the read bank
                             SRAM 1                               (2 nets), 0 after
paths                        (flow-36)                            27 buffers sized, host clock delay
                                                                  cell to dlygate4sd3_1
pins                         (flow-36)                            6 SRAM inputs, 8 outputs over their
                                                                  capacitance limit
antfix                       (flow-37)                            30 nets over the ratio, 0 after
antcap                       r_row[2] to sdfrbpq_2                sram[3].dout_q[47] to sdfrbpq_2
sramclk                      (flow-38)                            2 SRAM clock nets split
margin                       21 endpoints under 0.25 ns           22 endpoints, worst setup +0.092 to
                                                                  +0.248 ns on its extraction
antmargin                    (not in the chain)                   1 net, 2 diodes, 0 after
===========================  ===================================  =====================================

The margin stage's hold figure (-1.056 ns, wl_data aside) comes from its two-corner session, which
mixes corners on the forwarded clocks as before (flow-29); sign-off reads one corner at a time.

The sha256 of the results begin: synth.v 5537a6cc6c9d, route.odb 8e28355fcf24, margin.odb 4dc4cd617055,
final.odb c628b3d866f1, final.v 94a32cb1ea3f and final.gds 24f472f57fa7. The layout picture
(doc/layout.png) is redrawn from this final database.

Own checks
----------

``make THREADS=8 -j2 scan-sim-final scan-sim-fault reset-sim-final check-floorplan-final hold-area
hold-area-fault signal-layers signal-layers-fault pinout-fault vectors-rebuilt-fault`` on the final
database, beside sign-off, and ``make pinout vectors-rebuilt`` before it. Every check passed and every
planted-fault run failed as it must::

    chains 16, lengths 958 to 959, windows 1926, output bits checked 15499
    output errors 0, flop content errors 0, reset errors 0
    SCAN SHIFT PASS
    PASS scan_flops                   15333 scan flops, 142 plain, 0 plain on a group clock
    FLOORPLAN CHECK PASS
    RESET X PASS
    hold_area_pct            0.93 (limit 8.0)
    SIGNAL LAYERS PASS: 1703691 routed segments, all on Metal1 to Metal5
    PINOUT: 80 pad pins of 68 ports on 80 pads, die 3296.2 x 3296.2 um
    VECTORS REBUILT: 8 committed files equal their generators' output

doc/pinout.csv is unchanged.

Not done on this layout
-----------------------

The own IR-drop check (its gate-level workload run alone takes about 90 minutes), the hand-off views
and their board-level check, and the SRAM clock lead report were not run on flow-42; their figures in
the README are of flow-40 and flow-41 and say so.

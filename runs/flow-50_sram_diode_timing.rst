Routes and timing of the SRAM diodes
====================================

flow-49's GDS missed setup in sign-off's slack check (signoff-31): -0.740 ns in func and mbist on the
BIST data broadcast into read-bank SRAM 3 and -0.087 ns in shift and capture on chain 3's scan-out
path, against +0.0252 and +0.0047 ns on flow-47. This record follows the cause and the mend, and the
chain run that builds the flow-50 GDS.

Cause
-----

An own one-corner STA (scratch script: the slow Liberty, the database, the kit's extraction by
flow/extract_signoff.tcl scaled by 1.12, one mode's SDC) read on flow-49's final database the same
figures as signoff-31 (-0.740 ns at 11 mbist endpoints), and on the chain's antlead database, before
the diodes, the same figures as signoff-30 (+0.0252, +0.0049, +0.0047 ns; hold +0.0574 ns). It also
read 289 SRAM input pins over their 0.595 ns slew limit on flow-49, where antlead has none.

The nets themselves changed. Routed length, summed over the 2,016 nets that gained a diode (scratch
script: every wire segment of a net against the half-perimeter of its pins):

==========================================  ==========  ============
database                                    length      nets > 0.5 mm
                                                        longer
==========================================  ==========  ============
porthold (before the diodes)                515.3 mm
flow-49 (incremental global route)          736.3 mm    129
flow-50 antsrampin2 (own global route)      594.2 mm    27
==========================================  ==========  ============

net39719, the worst path's buf_4 output to seven A_BIST_DIN pins of read-bank SRAM 3, ran 375 um before
the diodes and 3,392 um on flow-49: the new route went round the SRAM. The diodes stand 45 um from the
pins, beside them, and add about 80 mm of wire in all; the rest was the detours. In the antsram stage
the 2,012 nets lost their wires and ``global_route -end_incremental`` routed them again against the
guides of the whole design: it gave them 904 mm of guides and left 273 units of overflow. With the
Metal2 to Metal5 adjustments halved it still gave 873 mm, and with 50 congestion iterations the same
904 mm (trials on a copy of antlead.odb, 4 threads). A plain ``global_route`` on the same database,
after the wires are destroyed, routes only the nets without wires and reads every other net's wires as
blockages: it gave 698 mm of guides with 109 units of overflow, and the router 593 mm of wire (trial,
6 threads). A third trial kept the nets' wires and let the detailed router join the diodes: it left
the diodes unjoined (the total wire length did not change).

Mend
----

- ``antsram`` (flow/antenna_macro.tcl) routes the nets that gain a diode by that plain global route.
  Nothing else in the stage changed: 4,115 diodes on 2,012 nets, median 47.7 um from the pin.
- A new stage ``sramtime`` (flow/eco_sram_timing.tcl) after the two pin rounds reads the stage
  before's extraction at the slow corner alone and, in each of the four modes in turn, sizes the
  buffers of every path with less than 0.15 ns of setup slack (buf_1 to buf_4 with over 0.3 ns of
  output slew to buf_8, buf_8 driving over 0.2 pF to buf_16, sdfrbpq_1 with over 0.6 ns to
  sdfrbpq_2); then every SRAM input over its slew limit gets its driver sized, or a buf_8 of its own at
  its diode, and every SRAM output over its capacitance limit a buf_8 at the pin with a diode at the
  buffer's input. Only cells change while the modes are read, so the extracted wires of the other nets
  stay valid. Two pin rounds (``antsramtime``, ``antsramtime2``) follow, then the same stage once more
  (``sramtime2``) with two more pin rounds (``antsramtime3``, ``antsramtime4``) before ``final``.
- First versions of the stage used OpenROAD's repairs and were dropped. In a two-corner session the
  forwarded clocks mix the corners (-2.2 ns read at wl_data on flow-49), so the stage reads the slow
  corner alone. repair_design, even with every net but the SRAM nets dont_touch, buffered 330 nets
  for the Liberty fanout limit of 8, which sign-off does not judge and which the diodes put many SRAM
  nets over, and left 141 endpoints under 0 on estimates; set_max_fanout does not lift the Liberty
  limit. repair_timing in shift mode, with placement estimates for the nets it changed, put three
  buffers on chain 3's scan-out path and read -1.08 ns after them. The sizing stage changes cells only
  while it reads the modes, so every figure it reads stands on extracted wires.

Chain run
---------

``make THREADS=8 antsrampin2`` from antlead, then ``make THREADS=8 sramtime`` and ``make THREADS=8 gds``
(commit of this record's chain), machine shared with the scratch trials:

==============  ==================================================================================
stage           result
==============  ==================================================================================
antsram         4,115 diodes on 2,012 nets, median 47.7 um from the pin; own global route 697,593 um
                of guides; 0 route violations; 14 nets over the ratio
antsrampin      31 diodes on 14 nets; 0 route violations; 0 nets over the ratio
antsrampin2     none over the ratio; database unchanged
sramtime        before: mbist -0.084 ns (mb_bm_q[0] to deskew SRAM 0's A_BIST_BM[0..3], 4
                endpoints), shift -0.022 ns (chain 3's scan-out), 99 slew and 45 capacitance misses
                (pads among them); 22 buffers sized on 16 paths, 13 slew drivers sized, 22 slew
                buffers, 8 SRAM output buffers; 106 nets routed again, 0 route violations; 4 nets
                over the ratio
antsramtime     14 diodes on 4 nets; 0 route violations; 0 nets over the ratio
antsramtime2    none over the ratio
sramtime2       1 buffer sized (set control's dec_erasures[6] path), 2 SRAM output buffers
                (write-bank SRAM 3 A_DOUT[61] and SRAM 5 A_DOUT[58], 0.070 pF against 0.060)
==============  ==================================================================================

Own STA on the sramtime database (one corner at a time, the kit's extraction): setup func and mbist
+0.1375 ns, shift +0.1207 ns, capture +0.1206 ns; hold +0.0198 ns at the fast corner (lane 1's
shift_q[19] to wr_data[20]); no SRAM pin over its slew limit; two SRAM outputs over their capacitance
limit, which sramtime2 buffers.

final.gds was written at 06:45 (sha256 f68e89e5f5f9; final.odb 8b72910f3670, final.v 44a69513ed17).
From ``antsram`` to the GDS the stages took about 80 minutes of run time in all: antsram 17, the pin
rounds 10, sramtime 13 after its 4-minute extraction, antsramtime 12, sramtime2 12 after its
extraction, the last rounds, final and the GDS 6.

GDS and sign-off
----------------

- Own one-corner STA on final.odb: no endpoint under 0.15 ns of setup in func and mbist, +0.1332 ns
  in shift and capture, hold +0.0197 ns; no pin over its slew or capacitance limit but the 37
  board-facing pad pins that sign-off holds to their delay tables.
- ``make antenna-strict``: ``ANTENNA STRICT PASS: 15 gates marked, 0 over 1.1 x the limit``, highest
  202.4 on Metal2, the same 15 gates as on flow-49's GDS.
- ``make wide-space``: ``TM2.bR lines 5643 wide 278 faults 0``.
- The full sign-off run signoff-32 ends SIGNOFF OPEN with 31 passed and only the routing top-layer tool
  row open: setup func and mbist +0.1696 ns, shift +0.1334 ns, capture +0.1332 ns; hold +0.0197 ns
  (runs/signoff-32_flow50.rst).
- The own checks are in runs/own-15_checks_flow50.rst; the layout picture (doc/layout.png) and the
  hand-off views' figures (doc/views.rst) are of this run.

Not done: the diodes stay 45 um from the SRAM pins and are put in after routing; 27 of the 2,016 nets
still run over 0.5 mm longer than before the diodes. The hold margin fell to +0.0197 ns with the diode
stages' reroute (+0.0193 ns in the own STA on antsrampin2), and its path was not traced. The sramtime
stamp lists flow/spef_without.py, which the stage does not read: a change to that file would run the
stage again for nothing.

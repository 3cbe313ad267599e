Core ring space and diodes at the SRAM edges
============================================

Two faults were read on the flow-47 GDS (commit cddbac1) by checks outside sign-off:

- antennas with the macros' own wiring counted: write-bank SRAM 3's A_BIST_ADDR[1] (net44720, ratio
  231 on Metal3) and read-bank SRAM 0's A_BIST_ADDR[7] (net39951, 230 on Metal4), against 200;
- TM2.bR, the kit's recommended space of 5.0 um beside a TopMetal2 line wider than 5.0 um over a run of
  more than 50 um: 2 markers at (1648.08, 373.12) and (1648.08, 2923.04).

Neither is in sign-off's view. check_antennas reads the SRAMs' abstracts, whose pins carry a gate area
and a little metal, while the GDS joins each pin to more of the macro's wiring. The kit's antenna deck
sets one diode flag for a whole net, so a diode that only a higher metal joins counts as protection on
every layer. The kit's deck states TM2.bR as a separation between TopMetal2 and its own wide part,
which finds nothing where the two layers' shapes coincide (two 10 um lines 4 um apart pass it).

Checks
------

Two own checks read the GDS (scripts/own_checks.mk, commit 6855e9e):

- ``make antenna-strict`` runs a copy of the kit's antenna deck, edited at run time, in which a diode
  counts only from the layer that joins it, and lists each marked gate once at its highest ratio. A
  ratio up to 1.1 times the limit is listed and stands; above it fails, as does any other marker. It
  fails on a gate under a 200 um2 Metal2 plate (ratio 401.1) without a diode and with a diode joined
  only over Metal3, which the kit's deck passes, and passes with the diode joined on Metal1
  (``make antenna-strict-fault``, in CI).
- ``make wide-space`` measures TM2.bR on TopMetal2 directly (scripts/topmetal2_wide_space.drc). It fails
  on two 10 um lines 4 um apart and passes at 5 um and for 3 um lines 2.5 um apart
  (``make wide-space-fault``, in CI).

On a GDS of the eco2 database (before the chain's antenna rounds, no fill) the stricter deck ran in 21
minutes at 4 threads and marked 1,604 gates, 1,362 of them over 1.1 times the limit, as expected before
any antenna repair; the run served to see the deck and the report reader through a whole chip.

Ring
----

The core ring's two 10 um lines stood 4 um apart on both TopMetal1 and TopMetal2. They now stand 5 um
apart on TopMetal2 and keep 4 um on TopMetal1 (commit 25b6f34). The first attempt spaced both layers
at 5 um. That moved the TopMetal1 lines and with them the follow-pins' via stacks at the core's east and
west edges, and the routes from the pads changed: the sixth ECO round sized 214 cells and routed clean,
and the ``shorts`` stage, which repairs that round's violations, stopped with ``no violation``. The
chain's later stages are written against flow-47's route, so that run was stopped.

With the split spacing, pdngen's output differs from the old ring's only in TopMetal1, TopMetal2 and
TopVia2 shapes (a scratch comparison of every special wire and via: 126, 4 and 152 shapes). The placed
database holds the same instances, locations, orientations and nets as flow-48's, whose place.odb a
scratch clone of commit 3d4719e rebuilt with the same hash (b52da715542c). Further on, the chain
matches flow-44's stage figures: 3 violations after detailed routing, 27 nets over the ratio before the
antenna session's diodes, 226 cells in the sixth round.

Diodes at the SRAM edges
------------------------

The new stage ``antsram`` after ``antlead`` (flow/antenna_macro.tcl, commit 347a1d7) puts a
sg13g2_antennanp beside every SRAM input pin and every gate pin that an SRAM output drives, unless a
diode of the same net is within 8 um, legalises them with every other cell fixed, and routes again only
the nets that gained one. A trial on the eco4 database:

==========================  ============================================
item                        eco4 trial
==========================  ============================================
SRAM input pins             3,464
gates driven by SRAMs       768
diodes placed               4,115 on 2,013 nets
distance pin to diode       median 47.1 um, 95% 62.3 um, largest 111.5 um
detailed route              0 violations, 9.5 minutes at 4 threads
==========================  ============================================

The macros' 40 um halo holds no cells, so most diodes stand just outside it, on the routes' way to the
pins. A diode counts from the lowest layer on which the route joins it to the pin, which the router
chooses; the stricter deck on the GDS is the measure.

Trial on the margin database
----------------------------

A second trial ran the stage on a copy of the chain's margin.odb, two antenna rounds before the stage's
own place in the chain, and then built a GDS without fill and read it with the stricter deck (scratch
scripts, 4 threads):

==============================  =================================================================
step                            result
==============================  =================================================================
antsram                         4,115 diodes on 2,012 nets, median 47.6 um from the pin, 89 over
                                80 um; 1 route violation (a Metal5 short between net36366 and
                                net36262); check_antennas 24 nets over the ratio
stricter deck on its GDS        72 gates marked, 53 over 1.1 x the limit (highest 1,381.6 on Metal3)
antenna_pin round               60 diodes on 24 nets; 0 route violations; 1 net over the ratio
                                (net44676, 202.48 on a buf_4 input, a net that the round rerouted)
stricter deck on its GDS        18 gates marked, 0 over 1.1 x the limit (highest 203.1 on
                                Metal4, at 7 cells and one read-bank SRAM 1 pin): passes
second antenna_pin round        1 diode on 1 net; 0 route violations; 0 nets over the ratio
==============================  =================================================================

The reroute of 2,012 nets joins some of the earlier rounds' diodes above the layer that fails, which
check_antennas sees on 24 nets. Of the 72 marked gates, 20 lie inside SRAMs: 5 input pins of deskew
SRAM 0 and one pin each of write-bank SRAMs 0 to 2 and read-bank SRAMs 1 and 3. check_antennas counts
each such pin with the gate area and the 1.6 to 3.9 um2 of metal that the SRAM's abstract gives it,
while the deck reads the macro's own wiring and gates from the GDS. One marked cell is _219117_, the gate that the
chain's later ``antpin`` stage gives its own diode. So a diode 45 um from an SRAM pin does not protect it
when the route joins it above the failing layer. The chain therefore runs the antenna_pin round twice
after ``antsram`` (stages ``antsrampin`` and ``antsrampin2``); that round puts a diode at each input
pin of a net that check_antennas still fails. After one round the deck marked no gate over 1.1 times
the limit, and no deskew SRAM pin at all. A pin that check_antennas passes and the deck fails would be
out of the round's reach; none was left in the trial.

Chain run
---------

``make THREADS=8 build/flow/antlead.odb`` ran from ``pdn`` at 21:18 to 01:36, beside scratch runs of 4
threads. Every stage figure equals the earlier runs': 3 violations after detailed routing, 27 nets over
the ratio before the antenna session's diodes, 226 cells in the sixth round, the shorts stage's
repair, pins 21 nets, antfix 80 diodes on 31 nets, the margin stage's +0.021 ns, finish 23 cells,
porthold 9 cells, sramlead 18 cells on 26 nets, antlead 2 diodes on 1 net (flow-44, flow-45, flow-47).
``make THREADS=8 gds`` then ran the new stages. ``antsram`` on the chain's antlead database took 14
minutes: 4,115 diodes on 2,012 nets, median 47.7 um from the pin, 89 over 80 um; 0 route violations;
check_antennas 22 nets over the ratio, left to the two pin rounds.
``antsrampin`` put 52 diodes on the 22 nets and left 0 over the ratio with 0 route violations, and
``antsrampin2`` found none and wrote its input unchanged. final.gds (sha256 ebae9ab0e3a7; final.odb
ff199d384e77, final.v 3d1d222a0926) was written at 02:01; the netlist holds 5,425 diodes.

GDS checks and timing
---------------------

- ``make wide-space`` on final.gds: ``TM2.bR lines 5643 wide 278 faults 0``, a pass.
- ``make antenna-strict``'s deck on final.gds (run after this record in a scratch folder, 100 minutes at
  4 threads): ``ANTENNA STRICT PASS: 15 gates marked, 0 over 1.1 x the limit``, highest 202.4 on Metal2;
  none of the 15 marked gates lies within 150 um of the two SRAM pins of flow-47's faults (write-bank
  SRAM 3's A_BIST_ADDR[1] at 1377.6, 2311.9 um and read-bank SRAM 0's A_BIST_ADDR[7] at 734.4, 1141.3 um).
- ``signoff run --only parasitics,slack --out build/signoff/slack31 -j 6`` (signoff-31) ends SIGNOFF FAIL,
  parasitics 3 of 3, slack 68 of 72::

    fail setup/func/slow_1p08V_125C: -0.74003 ns (at least 0), u_core.u_deskew.mb_din_q[0]$_DFF_PN0_/Q to u_core.u_rbank.sram[3].u_sram.u_macro/A_BIST_DIN[50]; 7 of 34288 endpoints miss, by 5.167 ns in all
    fail setup/mbist/slow_1p08V_125C: -0.74003 ns (at least 0), ...; 11 of 34288 endpoints miss, by 5.535 ns in all
    fail output_setup/shift/slow_1p08V_125C: -0.087234 ns (at least 0), u_core.u_rbank.sram[2].dout_q[9]$_DFF_PN0_/Q to wl_data[3]
    fail output_setup/capture/slow_1p08V_125C: -0.087382 ns (at least 0), same path

  Hold passes at +0.040 ns (flow-47: +0.0574). On the worst path the BIST data tree's buf_4
  ``place36688`` takes 1.40 ns into 96 fF, and ``wire39720`` (buf_4) drives 640 fF into 14 loads, with
  0.96 ns of wire to the SRAM pin and a 2.6 ns slew there. The diodes and their wires sit on exactly
  these broadcast nets. Against flow-47 (signoff-30):

  ======================  ==========  ==========
  item                    signoff-30  signoff-31
  ======================  ==========  ==========
  setup, func and mbist   +0.0252     -0.7400
  setup, shift, capture   +0.0047     -0.0874
  hold                    +0.0574     +0.0401
  ======================  ==========  ==========

Not done on flow-49: a sizing stage for those paths, the full sign-off run, the own checks other than
wide-space and antenna-strict, the layout picture and the hand-off views. flow-50 follows
(runs/flow-50_sram_diode_timing.rst).

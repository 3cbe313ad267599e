Sixth ECO round by sizing, route repair and path buffers
========================================================

Three stages after the antenna session of flow-35, at THREADS=8, each on
the kit's extraction (flow/extract_signoff.tcl) of the stage before. The
chain to the GDS is now eco4, antenna, eco6, shorts, paths, final.

What the fifth round got wrong
------------------------------

Reading the fifth round's log (flow-35) showed two faults besides its long
repair buffers:

- Its list of changed nets named them as the database writes them, with
  escaped brackets (``u_core.u_rbank.dout_word\[126\]``), and
  flow/spef_without.py escaped them again, so no net with a bracket in its
  name was dropped from the extraction: 35 of 96 listed nets after its
  steps, where every one of the 145 listed nets that the extraction held
  could have been. The timer then read their old wires onto their new pins
  (STA-1651, 892 warnings in its log). The second to fifth rounds wrote their
  lists the same way, so their functional-mode repair read stale wires for
  bracketed nets that they had changed in shift mode. Written without the
  escapes, the same list drops all 145. flow/spef_without.py is unchanged (it
  is an input of the earlier rounds); the sixth round writes plain names, and
  its make rule fails if the log holds STA-1651. That grep finds the fifth
  round's log (build/flow/eco5.log) full of them, so it is seen to fail.
- The reroute step of the third to fifth rounds (destroy a net's wire,
  disconnect and connect one of its pins) leaves the incremental global
  route nothing to do: a trial session on the sixth round's database with
  the five nets of its shorts marked so read ``rerouting 0 nets``
  (GRT-0009), and so did moving each net's driver away and back. Those nets
  were routed again only by the detailed router, on their old guides, which
  is why the same spot kept its shorts.

Sixth round (eco6, flow/eco_sizing.tcl)
---------------------------------------

Read at the slow corner with the capacitance x1.176 (sign-off's x1.12 and a
5% guard band) and at the fast corner with x0.88.

- Shift, before: setup +0.110 ns, hold -0.041 ns. Port registers against
  the mean of all 15,484 test_clk pins (3.761 ns, late arrivals): host
  -0.753 to -0.671 ns, lane -0.178 to +0.364 ns, core-tree chain ends
  -0.633 to +0.229 ns.
- Two core-tree chain ends (row_state[90] at -0.633 ns, rgood[110] at
  -0.401 ns) moved to later taps of their own gated trees.
- Host clock leg: a sg13g2_dlygate4sd2_1 after the host clock multiplexer
  (first tried on its test-mode input, a branch of the core tree with seven
  loads over about 1 mm: the estimate of that net read the core tree below
  it 0.12 ns early and the lane tree 0.4 ns early, and its new route would
  have moved the core tree in every mode, so the run was stopped). Host port
  registers then -0.503 to -0.421 ns (late arrivals).
- Shift hold repaired to +0.051 ns (3 buffers).
- Func: 56 drivers sized up for capacitance or slew (buf_1 to buf_2, or2_1
  to or2_2, read- and write-bank output registers sdfrbpq_1 to sdfrbpq_2,
  and others), and 34 SRAM A_DOUT pins over their limit (about 65 fF) given
  a buf_4 at the pin. Left: one nor2_2 (no stronger variant, 0.34 pF
  against 0.30 at x1.176) and one mux4_1 (0.31). Setup repair by sizing
  and pin swaps: 165 cells sized, 60 pin swaps; the worst endpoints left
  are the wl_data outputs, whose forwarded clock mixes the two corners of
  the session (sign-off meets them), and 3 others.
- 236 cells changed, 595 nets routed again. Detailed route: 6,125
  violations after the first iteration, 52 after the fourth, 4 at the
  bound of twenty: Metal5 shorts within 30 um at the top edge of write-bank
  SRAM 1, where its address pins are, all with net33903 (its A_ADDR[4],
  driven from south of the SRAM, with the antenna session's diode
  ANTENNA_74 beside the pin). The antenna session's route had its one short
  there and the fifth round two. check_antennas: 27 nets.

Own STA on the sixth round's database, the kit's extraction with sign-off's
factors, one corner a session:

========  ===============  ===============  ===============  ===============
mode      setup slow       hold slow        setup fast       hold fast
========  ===============  ===============  ===============  ===============
func      -0.373 (TNS -4.9) +0.231          +4.021           +0.020
mbist     -0.373            +0.231          +4.021           +0.020
shift     +0.206            +0.165          +2.995           +0.020
capture   +0.206            +0.165          +2.995           +0.020
========  ===============  ===============  ===============  ===============

The func and mbist miss is the read bank's BIST byte-mask chain again
(bist_bm_q[0] through ten buffers to A_BIST_BM of read-bank SRAM 3, was
-0.449 ns): setup repair had sized only two of its buf_2. Capacitance at the
slow corner: one pin over (the nor2_2, 0.32 pF against 0.30), against 52
in signoff-03. Port skew as sign-off measures it (midway between early and
late, so the late arrival over 1.05), shift, slow: mean 3.529 ns (sign-off
read 3.543 on the flow-34 GDS), host -0.442 to -0.366 ns, lane -0.184 to
+0.335 ns, core-tree chain ends -0.354 to +0.216 ns; fast: host -0.204 to
-0.146 ns. In func each clock's port registers stay within -0.20 to
+0.32 ns of their own clock's mean.

Route repair (shorts, flow/route_fix.tcl)
-----------------------------------------

The nets of the route's last violations are routed again, with Metal5's
global-route capacity cut by 90% in a window of 40 um round each violation.
Since the incremental global route only plans nets whose pins change (above),
each of those nets that has a diode loses it: ANTENNA_74 (net33903) and
ANTENNA_41 (net37923). The global route then planned the two nets again
(1,418 um) and the detailed route went from 58 violations to 5, 1 and 0 in
four iterations. check_antennas: 27 nets. Sign-off on this database is
signoff-04.

Path buffers (paths, flow/eco_paths.tcl)
----------------------------------------

On the route repair's extraction at the slow corner (x1.12): every buf_1,
buf_2 or buf_4 with more than 0.3 ns of output slew on a path with less than
0.05 ns of setup slack (wl_data outputs aside, see above) becomes a buf_8; a
trial selection on the sixth round's database found 30, all on the BIST
byte-mask chains of read-bank SRAMs 2 and 3 and write-bank SRAM 4 and the
byte-mask chain of write-bank SRAM 5. The host clock's delay cell becomes a
sg13g2_dlygate4sd3_1 (about 0.26 ns more at the slow corner, 0.12 ns at the
fast one), for a margin against the port skew limit; shift-mode host output
setup had 0.48 ns of slack at the slow corner.

In the run on the route repair's database the selection was the same 30
buffers and the delay cell; 37 nets were routed again (1,008 violations
after the first iteration, 49, 28 and 0 after the fourth). check_antennas:
27 nets. Own STA on its extraction: func slow setup +0.215 ns (the worst
endpoints are now write-bank SRAM 3's A_BIST_DIN pins), hold +0.232 ns; the
BIST byte-mask chains met. Port skew in shift as sign-off measures it, slow:
host -0.154 to -0.078 ns, lane -0.190 to +0.326 ns, core-tree chain ends
-0.364 to +0.209 ns (mean 3.533 ns); fast: host -0.077 to -0.019 ns, lane
-0.004 to +0.283 ns.

SRAM input slew and the last capacitance misses (pins, flow/eco_pins.tcl)
------------------------------------------------------------------------

signoff-04 (on the route repair's GDS) read five SRAM address pins over the
SRAM's slew limit at every corner and in every mode (worst read-bank SRAM 3
A_ADDR[7], 1.016 ns against 0.595 at the slow corner), which signoff-03 had
met: since the antenna session's route their nets reach the pins over long
wires, and the sixth round's sizing of their drivers did not help. It also
read one capacitance miss in func (the nor2_2 that has no stronger variant,
320 fF) and one in shift (an a21o_1 on a shift group select, 370 fF). From
the violators that shift and func mode read at the slow corner (x1.12) and
the fast one (x0.88): each of the five SRAM inputs gets a buf_8 at the pin,
the a21o_1 becomes an a21o_2 and the nor2_2 gets a buf_4 beside it for its
loads. 16 nets routed again: 391 violations after the first iteration, 0
after the sixth. check_antennas: 27 nets.

Own STA on its extraction (the kit's rules, slow x1.12, fast x0.88, one
corner a session):

========  ===============  ===============  ===============  ===============
mode      setup slow       hold slow        setup fast       hold fast
========  ===============  ===============  ===============  ===============
func      +0.215           +0.232           +4.021           +0.020
shift     +0.175           +0.139           +3.089           +0.020
========  ===============  ===============  ===============  ===============

No slew or capacitance miss at the slow corner in func or shift, nor at the
fast corner in func, the output pads aside (listed under
[[timing.macro_pin]]). The own check does list fanout misses (up to 38
loads on a repair buffer) where sign-off's fanout check passed in
signoff-04: it counts the antenna diodes as loads (that buffer's net holds
30 diodes and 8 gates, read from the final database). Sign-off on this GDS
is signoff-05.

Own checks on the pin stage's final database
--------------------------------------------

Run on the final database and DEF of the pin stage (GDS of commit 2965a89):
``make hold-area`` HOLD AREA PASS, hold buffers 0.98% of cell area (1,138
delay cells; 0.97% and 1,121 on flow-34); ``make signal-layers`` SIGNAL
LAYERS PASS (1,678,146 routed segments, all on Metal1 to Metal5);
``make check-floorplan-final`` FLOORPLAN CHECK PASS (16 chains of 956 and
957 flops). The scan shift and four-state reset simulations on this
netlist were started beside signoff-05 and were cut off with it by the
machine stop; they have no result on this netlist (they passed on flow-34's).

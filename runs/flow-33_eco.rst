ECO on the routed database
==========================

The flow-31 route (frozen RTL, balanced trees, two shorts left) went through
a new ECO stage (flow/eco.tcl, commit 30a44ba) at THREADS=8, then the final
views and the GDS with the own fill (commit 89ad1c2). Three attempts were
needed before the stage ran through.

Attempts
--------

=======  ================================================  =====================================
run      stopped at                                        cause and fix
=======  ================================================  =====================================
33a      setup repair, GRT-0703                            Buffer removal merges two nets and
                                                           asks the global router for their
                                                           routes, which a new session does not
                                                           hold. Removal left out of the
                                                           sequence (sizeup, swap, buffer).
33b      first detailed-route iteration, DRT-1010          Extraction in the same session had
         ("unsupported non-orthogonal wire" on pad and     reordered the routed wires and left
         SRAM pin nets)                                    diagonal jogs at off-grid pins. It now
                                                           runs in a session of its own
                                                           (flow/eco_extract.tcl).
33c      repair_antennas after the route, GRT-0232         Incremental global route state in the
         (congestion), after 1,072 diodes                  session. Antennas are only reported in
                                                           the ECO; in a new session
                                                           repair_antennas placed 1,139 diodes in
                                                           two minutes (flow/antenna.tcl, on
                                                           trial).
33d      complete                                          route bounded at eight iterations
=======  ================================================  =====================================

Steps and figures (33d)
-----------------------

Parasitics come from OpenROAD's extraction with the platform's rules, read
for both corners; the session's own figures mix the corners as the tree
stage's do.

- Tree fanout: three roots drove 16 branch buffers each. A copy of each root
  beside it now takes the eight branches on its far side.
- Lockup latches: each latch on a far tap's net has a buffer of its own.
- Port registers in shift: 90 registers on test_clk port paths, mean arrival
  4.259 ns (slow). Three leaf buffers hung 0.8 to 1.2 mm from their branch
  were moved to a nearer branch buffer of their tree. With extracted wires
  the spread is -0.97 to +1.21 ns, and 52 registers stay more than 0.4 ns
  from the mean, so this step does not reach the 0.5 ns limit.
- Shift mode: hold -2.238 ns at the rl_data and host inputs became +0.051 ns
  with 196 delay cells. Setup stays at -3.536 ns on the scan-out and host
  outputs, which the ECO does not address.
- Func: with test_mode released from case analysis, repair_design inserted
  50 buffers and resized 66 cells (136 slew, 100 capacitance and one fanout
  violation). Setup went from -4.841 to -1.872 ns and hold from -1.177 to
  -1.171 ns, with 44 hold buffers. What remains are the 16 wl_data endpoints
  of the forwarded clocks, which the session times with mixed corners.
- 514 cells changed, 588 nets lost their wires, and the incremental global
  route rerouted 777 nets with an overflow of 33.
- Detailed route: 7,749, 829, 793, 54, 31, 29, 28 and 28 violations in eight
  iterations, 25 minutes. The bound stopped it with 28 left.
- Antennas: 619 nets and 695 pins over the ratio, not repaired (see 33c).

The single-corner timing of the final database and the sign-off run on its
GDS are in signoff-02.

Repair on routed parasitics
---------------------------

Own STA of the final database (one corner, the mode's SDC, the platform's
extraction rules) puts func setup at -4.043 ns slow, on paths into the C2
decoder's syndrome registers. One of their nets, driven by a nor2b_1, reads
0.27 pF in the route and 0.37 pF after the ECO's reroute, with 5.1 ns of
slew. The ECO had read the route's SPEF over placement estimates, so its
repairs were judged on placement estimates for every net they touched, which
these long nets exceed by a third or more. Two trials of a second round on
the final database were stopped:

- SPEF alone, without placement estimates: repair_design stops with RSZ-0074
  (no global route to build the net's tree from).
- A full global route in the session (five congestion iterations, 11
  minutes) and global-route parasitics: func read -2.132 ns, and repair_design
  stopped with RSZ-0074 on a net that the shift-mode hold repair had changed
  before. The session had also started the incremental route itself, which
  the resizer does on its own when it works on global-route parasitics.

The next trial repairs on global-route parasitics with no edits before it and
without an explicit incremental route.

A third trial repaired on global-route parasitics straight after a full
global route (13 s with five congestion iterations on the ECO database, func
then read -3.178 ns), with no edits before and no incremental route of its
own. repair_design stopped at once with RSZ-0074 ("found route to 1 pins,
expected 2") on a net of a placement buffer. So on the routed database the
resizer gets trustworthy parasitics from neither source yet.

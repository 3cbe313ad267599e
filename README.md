# Aalborg-FMT

Aalborg-FMT is the formatter chip of a 16-track tape drive in IHP SG13G2, with a 115 MHz core clock.
On write it takes user data from a 16-bit host port, adds a C2 column code RS(64,54) and a C1 row
code RS(120,112), and streams 128-byte codewords on 16 write lanes. The read heads return every track
while it writes, so each codeword is decoded again and failed rows are rewritten on another lane. On
read it deskews the 16 read lanes, corrects rows with C1, turns failed rows into erasures and corrects
columns with C2 before the host drains the set. Twelve SRAMs hold three write sets, two read sets and
the deskew buffer. The chip has an 80-pad ring, an SPI register port, MBIST on every SRAM and 16 scan
chains in four staggered shift groups.

![Routed chip, flow run flow-40](doc/layout.png)

The picture is the final database of flow run flow-40 (the frozen RTL through four ECO rounds, the antenna
session, the sixth ECO round, the route repair, path and pin stages, the antenna round and its load repair,
the SRAM clock branch stage and the margin stage; GDS of commit 9b29cb8), drawn by scripts/layout_picture.py with the wires of the top level and the cells as outlines: the
80-pad ring, the six write-bank and four read-bank SRAMs in portrait pairs, the two deskew SRAMs along the
south edge and the empty south-east keep-out. Metal5 wires cross the banks between the SRAMs' power via
columns.

## Targets and results

Figures come from the runs named. Bench figures are from commit 6ac7f3a (bench-07), for the cut-row
fix the branch merged in 07f169f (bench-08), and for the mutants and bench time the bench of commit dfe456c (signoff-09; bench-10). Layout figures are from the frozen RTL (commit 07f169f)
through flow-31 (route), flow-33 and flow-34 (ECO rounds one to four), flow-35 (antenna session) and
flow-36 (sixth ECO round, route repair, path and pin stages; GDS of commit 2965a89), flow-37 (the
whole chain rebuilt from a clean cache with the same figures, the antenna round and its load repair; GDS of
commit fc9be53), flow-38 (the SRAM clock branch stage; GDS of commit e14a85e) and flow-39 (the chain rebuilt
on a new machine with the same databases, then the margin stage; GDS of commit 963c440), flow-40 (the margin stage's second version; GDS of commit
9b29cb8) and flow-41 (the same chain rebuilt on another new machine at commit 896ae8f). Sign-off figures are from signoff-21 on the flow-41 GDS (Status), the same to the last digit as signoff-19's on the flow-40 GDS and
signoff-13's, signoff-15's and signoff-17's on that GDS; signoff-12, signoff-11 and signoff-09 gave those of the flow-39, flow-38 and
flow-37 GDS. Figures marked "own STA" are OpenROAD
with one corner loaded, the mode's SDC and the kit's extraction rules with sign-off's capacitance factors
(runs/flow-36_eco_sizing.rst).

| target | limit | result | run |
| --- | --- | --- | --- |
| write throughput, core cycles a set (80 MB/s) | 8,694 | 8,320 | bench workload (10 sets, one forced RWW failure a set) |
| C2 throughput, c2_set_cycles x c2_columns | 8,400 | 3,209 x 2 = 6,418 | bench read, long run R10 |
| read-while-write verdict latency, core cycles | 82 | 35 | bench workload (VERIFY_LATENCY register) |
| read with two lost tracks and one rewrite a set (R2) | every set corrected, no overrun | passes (8 to 10 erasures a set) | long run R2, bench-06 |
| coverage of lines and branches | 90% | 99.19% and 98.35% | sign-off coverage, bench-08 |
| mutants caught | 26 of 30, 14 of 20 | 26 of 30 (2 proved equivalent), 17 of 20 | signoff-19, signoff-13, signoff-12; bench-07 to bench-10 |
| bench run time, twelve runs | 40 s | 13.5 s in the full sign-off run (signoff-21), 13.9 s (signoff-19), 14.9 s (signoff-17), 10.7 s (signoff-15), 15.6 s (signoff-13), 13.2 s (signoff-12), 12.2 s (signoff-11), 12.3 s (signoff-09); 11.3 s (bench-10); 16.9 s beside a flow job (bench-09); 33.4 s and 38.7 s under heavier load; 41 s beside the other sign-off checks and a detailed route | signoff-09, bench-07 to bench-10, signoff-03 |
| MBIST on every SRAM over SPI | pass | passes on RTL and on the synthesised and final netlists (gatesim 24 of 24) | bench mbist, signoff-19, signoff-13 |
| setup and hold in func, shift, capture, mbist | met | met in every mode and corner: worst setup +0.179 ns (shift and capture, slow, the host_data[15] output), func and mbist +0.304 ns slow, worst hold +0.020 ns (fast); on the flow-39 GDS func and mbist read +0.097 ns (signoff-12); on the flow-38 GDS func and mbist read +0.003 ns (SRAM 3's A_BIST_DIN[0], before the margin stage; signoff-11), on the flow-37 GDS +0.294 ns (signoff-09); signoff-03 (flow-34) read -0.449 ns | signoff-21 (as signoff-19, signoff-13, signoff-15 and signoff-17), signoff-12, signoff-11, signoff-09 |
| routing | no violation | 0 route violations after every stage to the GDS, no net over the antenna ratio, LVS 26 of 26 and DRC clean (591 KLayout rules and density); the top-layer item is a tool row | flow-41, signoff-21, flow-40, signoff-19, signoff-13 |
| hold buffers | < 8% of cell area | 0.98% on the final database | scripts/hold_area.tcl on flow-40, flow-39 and flow-38 (and flow-37, 1,138 delay cells) |
| SRAM clock ahead of its pin registers (R7) | 0.9 ns | final database, extracted, one corner a session: input registers at least 1.02 ns and output registers at least 0.95 ns at the slow corner (at least 0.35 and 0.33 ns fast) on flow-40, 1.01 and 0.94 ns on flow-38; on flow-37 five read-side ports had read 0.78 to 0.86 ns slow (own-02) | flow-40, flow-38 (`make sram-lead`), own-02 |
| static IR drop per rail at 1.25 x power | 2% (1.6% at workload power) | sign-off ir, write workload at its own power (178.0 mW typical): 1.04% VDD (12.5 mV), 0.85% VSS (10.2 mV), fed at the five supply bond pads of each rail; own script on the final database at the slow corner with extracted parasitics and the kit's resistances, at 1.25 x power: write VDD 1.34% (11.6 mV at P), write VSS 1.12%, shift VDD 0.69%, shift VSS 0.54%, on flow-37 (own-03), flow-38 (own-04) and flow-40 (own-05) alike | signoff-21, signoff-19, signoff-13, own-03, own-04, own-05 |
| planned size (logic cells, buffers aside) | 62,000 (x1.5 allowed) | 69,231 placed (53,755 logic, 15,450 flops, 26 gates) and 12,940 buffers | report on flow-27's placement |

## Status

The design is **not signed off**. The last complete sign-off run (signoff-21, at commit 896ae8f on the
flow-41 GDS, which the whole chain rebuilt from an empty build folder on a new machine with the same
figures as flow-40, the margin stage of commit 9b29cb8; runs/signoff-21_new_machine_rebuild.rst, and
before it signoff-19 on flow-40) ends **SIGNOFF OPEN**:
32 checks pass and the only item that fails is the routing check's top-layer row, which stands in
signoff/pending as a tool row. It compared its figures with runs/signoff.csv, which signoff-13 wrote with
`--record` after the margin stage moved the setup figure, and every main figure is within the record
(20 of 20). The rebuilt check (the committed pinout and test vectors against their generators' output)
and the faults check (a planted one-sided host reset that the bench must catch) have entries since
signoff-16, and the frozen check (the stages after the detailed route change no logic beyond sizing and
buffering, and no port, pad pin or outline) since signoff-18. The routing check counts each of the 64 signal ports' pins on its TopMetal2 bond pad as a
net above Metal5. It failed the same way on every GDS with signoff 1.6d (signoff-03, signoff-04,
signoff-06, signoff-07, signoff-09, signoff-11, signoff-12, signoff-13, signoff-15, signoff-17, signoff-19, signoff-21, and
signoff-08, signoff-10, signoff-14 and signoff-20, which ran the routing check alone again on the flow-37 and flow-40
GDS), and `make signal-layers` stands in (every routed signal wire and via on Metal1 to Metal5). The
check's help counts ports for the top layer, and on a padded chip every signal port is a TopMetal2 bond
pad.

| result | checks |
| --- | --- |
| pass | lock, design, bench (17 of 17), coverage, mutants, gatesim (24 of 24), size, equiv, rtl, structure, crossings (17 of 17), placement, macros, grid, antenna, power (178.0 mW), ir, drc, lvs (26 of 26), corners, parasitics, slack (72 of 72), clocks (32 of 32), electrical (37 of 37), sdc, constrained, exceptions, goals, record (20 of 20), rebuilt (9 of 9), faults (1 of 1), frozen (4 of 4) |
| open, tool row | routing top layer (5 of 6 items pass) |
| not applicable | levels (no hardened block) |

The project's own checks pass on the flow-41 final database (signoff-21) but for the IR-drop check,
whose two-hour gate-level workload did not finish in that session; it passes on the flow-40 final
database (own-05, with the write workload simulated on flow-39's netlist, which differs only in the
masters of 19 cells), whose sign-off figures flow-41 repeats. The IR-drop
check had missed on the write workload's VDD (2.80%, own-02) because it solved the grid with the platform's
signal-wire RC fit (Metal1 at ten times the kit's sheet resistance); with the kit's resistances, as
sign-off uses them, it reads 1.34% (own-03).

Against signoff-03, the last complete run before signoff-07 (flow-34 GDS): func and mbist slow setup from
-0.449 ns to +0.294 ns on the flow-37 GDS (+0.003 ns on flow-38, +0.097 ns on flow-39, +0.304 ns on flow-40), capacitance misses from
52 to none, port skew from 0.607 ns to 0.361 ns, antenna from 593 nets to none, with LVS and DRC clean.
The runs between (signoff-04 to signoff-06) stopped before their end; their records say what they read.

Closed:

- Every unit of the plan in RTL, at full size, under `fmt_core` and the chip top `aalborg_fmt` with all
  80 pads. `make unit` runs six unit benches; all pass, and each was seen to fail on planted bugs. The deskew
  bench lists one known miss, a stale last word at MBIST entry (Open, bench-11).
- The set-buffer protocol is model-checked in Murphi (`make model`, outside CI).
- Top-level bench: all 12 runs pass under `signoff run ... --only lock,design,bench,coverage,mutants`;
  coverage and mutants pass (runs/bench-07_mutants.rst, runs/bench-08_cut_row.rst,
  runs/bench-09_control_survivors.rst, runs/bench-10_rewrite_slot.rst). C1 overlaps the reread and write-back of one codeword with the
  next in read mode, so no read run overruns. The
  guaranteed read case is two lost tracks with one rewrite a set (doc/plan.rst, Read); sets beyond it are
  reported bad and the stream goes on. Long runs R2 (one and two failures a set) and R10 pass on the RTL
  before the cut-row fix.
- A row whose reread a lane reset cuts is now an erasure for C2 (bench-08); it used to be written with
  stale words and counted as good.
- **RTL freeze** at commit 07f169f. Later RTL changes need a reason from a report, a review or a
  failing test. The frozen RTL has been through the whole flow (flow-31, flow-33).
- Floorplan and grid: the portrait SRAMs are joined by TopMetal1 straps at their edges, so Metal5 stays
  open over the banks (runs/flow-26_sram_grid.rst); every tie load has its own tie cell and the placement
  spreads over nearly all rows (runs/flow-27_spread_placement.rst). The floorplan and scan check passes
  on the final database (16 chains of 956 and 957 flops).
- Clock trees: SRAM gates sit at their macros, the group gates and root registers are balanced, and
  every SRAM leads its pin registers by at least 1.14 ns at the slow corner with placement parasitics
  (runs/flow-29_clock_balance.rst). On the extracted final database the SRAM clock branch stage
  (flow/eco_sram_clock.tcl) gives the far loads of the one SRAM clock net with 0.9 to 1.0 ns of slew a
  buffer of their own, so that every SRAM leads its input registers by at least 1.01 ns and its output
  registers by at least 0.94 ns at the slow corner (runs/flow-38_sram_clock_branch.rst).
  In the ECO the three tree roots over the fanout limit are split and each lockup latch gets its own
  clock buffer.
- Routing: the frozen RTL routes in 69 minutes to two shorts at a bound of twenty iterations
  (runs/flow-31_route_frozen_rtl.rst).
- ECO stage on the routed database (flow/eco.tcl, runs/flow-33_eco.rst): electrical repair with test_mode
  released from case analysis (its pad drove 33 pins with 10 ns of slew), shift-mode hold at the scan
  and host inputs, func repair, an incremental route of the changed nets.
- Further ECO rounds on extracted parasitics (flow/eco_round.tcl, runs/flow-34_eco_rounds.rst): each
  round reads the round before's extraction, so that only the nets it changes rest on estimates, and
  those with an allowance for detours. Drivers beside the lane and host clock multiplexers (their mux2_1
  cells drove 0.2 to 0.33 pF over 0.7 to 1.2 mm), port registers moved to nearer or earlier taps, clock
  pins taken off long wires, buffers at the drivers of slow data nets and at SRAM inputs, and the nets of
  the last route's shorts routed again. After the fourth round the route is clean, LVS passes, and
  sign-off meets hold in every mode and corner and setup in shift and capture (signoff-03).
- Stages on sign-off's parasitics after the antenna session (runs/flow-36_eco_sizing.rst): the sixth
  ECO round sizes drivers, buffers SRAM outputs at their pins and delays the host clock tree; the route
  repair routes the last shorts' nets again (0 violations); the path stage gives the BIST byte-mask
  chains buf_8 buffers; the pin stage buffers five SRAM inputs over their slew limit. On the pin
  stage's GDS sign-off's slack (72 of 72), electrical (37 of 37) and clocks (32 of 32, port skew
  included) pass (signoff-05, incomplete run).
- Antennas: an antenna round after the pin stage (flow/antenna_fix.tcl) puts 83 diodes at the input pins
  of the 27 nets over the ratio and routes only those nets again, and a load repair (antcap) sizes the
  one register whose net the diodes took over its capacitance limit; no net is over the ratio
  (runs/flow-37_rebuild.rst; sign-off's antenna check in signoff-06).
- The chain rebuilds from the committed files with the same figures at every stage (flow-37), and again
  on a second new machine, where the SRAM clock branch stage's database came out byte for byte that of
  flow-38 (flow-39a, 3 hours 14 minutes at 8 threads); CI passes from a clean clone with an empty HOME in
  12 to 18 minutes (11 minutes 49 seconds at commit 72e00df, own-07, and 11 minutes 50 seconds at
  7f6ccad, signoff-17, 11 minutes 27 seconds at 9c5055c, signoff-19, and 15 minutes 12 seconds at 896ae8f
  on a new machine beside a rebuild, and 11 minutes 12 seconds at 2cfe304 with the mutant 29 proof, signoff-21). The chain rebuilt again on that machine in 3 hours 20 minutes,
  with its SRAM clock branch database byte for byte flow-38's (flow-41).
- Setup margin: the margin stage (flow/eco_margin.tcl, runs/flow-39_margin_stage.rst,
  runs/flow-40_margin_register.rst) sizes the weak buffers of the paths under 0.25 ns, both branches of the
  read bank's BIST data register that the SRAM clock branch stage had left at +0.003 ns, to buf_8 and the
  register to sdfrbpq_2; sign-off reads func and mbist at +0.304 ns, and the chip's worst setup slack is
  again the shift-mode host_data[15] output at +0.179 ns (signoff-13). Its first version, which took only
  the paths under 0.1 ns, left the other branch at +0.097 ns (signoff-12).
- GDS: an own fill (flow/fill.py) in place of the kit's filler, and every supply port's pin on its own
  bond pads, in place of one TopMetal2 box across the die that shorted VDD, VSS and the bond pads in the
  GDS (runs/flow-32_fill.rst).
- Hand-off views (`make views`, doc/views.rst): netlists, DEF, GDS, abstract LEF, the SDC of each mode, and a SPEF and
  a Liberty model for each corner. The models now carry arcs on every signal pin (own-06): setup, hold
  and clock-to-output of the 18 bidirectional host pins, wl_data's clock-to-output from core_clk's
  falling edge and wl_clk's from its rising edge, in place of no arcs on those pins and wl_clk's arcs
  related to wl_clk itself. The check fails on a signal pin without arcs and on an arc related to an
  output, and `make views-fault` fails on six planted faults; a board-level check reads each model in
  OpenSTA with the interface note's pin timing (estimates on the models: worst slow-model setup +3.37 ns at wl_data[7], worst
  hold +1.87 ns in the fast model) and fails on the model writer's own model (105 faults). Each table holds the corner's longest
  delay only, as the model writer's own arcs do; the board uses the fast model for hold.
- Integration notes (doc/integration.rst): the hand-over set, die and pads, supplies, the keep-out,
  clocks and resets, board timing, test access, and the hold and IR figures of both modes with their
  workloads; doc/pinout.csv lists every bond pad with its pad cell and centre, generated from the final
  database by `make pinout` (scripts/pinout.tcl, which fails when a pin has no bond pad or a pad no
  pin: `make pinout-fault`; own-07). The views now include the scan chain list.
- Static IR drop: the own check solves the grid with the kit's sheet and cut resistances from the
  technology LEF, checks the solver's table against them, and passes on both workloads at 1.25 times
  their power (write VDD 1.34%, own-03 on flow-37 and again on flow-38 and flow-40); its planted faults fail on flow-40 (own-05), the check against report_power's total there for the first time. It had read 2.80% with the platform's signal-wire RC fit.
- Own checks on the final database of flow-40 (and before it of flow-39, flow-38 and flow-37), IR drop included (own-05): floorplan and scan, hold-buffer area (0.98%), signal layers
  (every routed segment on Metal1 to Metal5), the four-state reset simulation and the scan shift simulation
  with random fill (15,457 output bits, no error, no domain reset during shift). Each was seen to fail
  on a planted fault; for the scan shift simulation that is a chain list with the first two flops of
  chain 0 swapped (`make scan-sim-fault`: 1,919 flop content errors).

Open:

- The routing check's top-layer item (tool row, Status); `make signal-layers` stands in.
- Mutants 7, 17, 21 and 29 of the first draw and 90, 103 and 104 of the control draw survive. Their
  records (bench-07, bench-09, bench-10) say why each changes nothing that the interface fixes at the
  pins. Mutant 29 is proved equivalent to the design (`make prove-m29`, in CI; own-08); the reasons
  for the other six rest on reading the RTL and on probes in the twelve runs, not on a proof. The bench
  judges a rewrite's position only when its row failed before the slot's assignment window, from a bound
  on the verdict that uses the interface's 82-cycle latency, so 3 of the 21 rewrites of the workload,
  read and host_reset runs stay unjudged.
- The second to fifth ECO rounds wrote their lists of changed nets with escaped brackets, so their
  functional-mode repair read stale extracted wires for bracketed nets that they had changed in shift
  mode, and their reroute step left the global route nothing to do (runs/flow-36_eco_sizing.rst). Their
  results were read again on fresh extractions by the sixth round and the stages after it; the rounds
  themselves are unchanged, since they are inputs of the chain.
- At the start of MBIST, `porta_block_q` closes a deskew SRAM's port A before the lanes stop, so a lane
  word can be lost, as the interface allows, but `fill_q` toggles from `a_men_q` and still marks the slot
  full. The deskew unit bench shows it at 60 and 57.5 MHz (404 and 402 of 1,152 entry codewords offered
  with an old word 31) and lists it as a known miss. In the chip C1 reads held data in mode 3 and set
  control drops the verdict, so no effect was found at the pins (bench-11).
- The flow's two-corner sessions mix corners on the forwarded wl_clk and wl_qclk, so their own wl_data
  figures are wrong (flow-29), as is the margin stage's hold figure (-0.673 ns, at the wl_data output
  registers, flow-39 and flow-40); sign-off and the own STA read one corner at a time.
- `fmt_set_ctrl` maps to about 23,600 cells against a plan estimate of 2,000 (verdict table in flops), so
  the core is 2.51 mm and the die 3.30 mm, not 2.22 and 3.0 mm.
- The Liberty timing models hold each corner's longest delays only (the model writer keeps no
  shortest-path table), wl_data's arcs relate to every falling core_clk edge, so a board analysis needs
  the two multicycle lines of doc/views.rst, and the board-level check's figures are estimates on the
  models with ideal board wiring. The test modes have constraint views and no timing model.

## Use

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS counts), OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`, as on the `chip`
machine; OpenSTA's own `sta` for the board-level check of the hand-off models (`make views`). `rumur`
(Debian package) for `make model`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/aalborg_fmt.toml --only lock,design,bench,coverage,mutants`, the flow
through placement, `signoff run --early` on the placed database, the floorplan and scan check (also on
databases with a macro planted in the keep-out and with a chain head moved to a core clock, where it must
fail) the IR-drop check's readers of logs, SAIF and technology LEF on their test cases (`make ir-log-fault`), and the equivalence proof of mutant 29 with its planted faults (`make prove-m29 prove-m29-fault`). From a clean clone with an empty HOME it took 15 minutes at commit 896ae8f on a new `chip` machine beside a flow rebuild (flow-41), before the proof was added; 18 minutes on the `chip` machine beside a flow rebuild (flow-37) 11 minutes at commit bead985 (signoff-09), 17 minutes at commit a67a2ab (own-02), 12 minutes at commit 40bb93f (own-03), 14 minutes at commit 60c2ec8 (flow-38) and 13 minutes at commit 22b144c (flow-39).

Flow stages, each a make target that writes a checkpoint in build/flow: `synth`, `floorplan`, `scan`,
`pdn`, `place`, `cts`, `grt`, `route`, `eco`, `eco2`, `eco3`, `eco4`, `antenna`, `eco6`, `shorts`,
`paths`, `pins`, `antfix`, `antcap`, `sramclk`, `margin`, `final`, `gds`. The ECO rounds after the first each read the extraction of the round
before (flow/eco_round.tcl, with the steps of the third and fourth rounds in flow/eco_steps3.tcl and
flow/eco_steps4.tcl). `antenna` puts diodes in a session of its own (flow/antenna.tcl). From `eco6` on,
each stage reads the kit's extraction as sign-off does (flow/extract_signoff.tcl, with sign-off's
capacitance factors): `eco6` sizes drivers, buffers SRAM outputs at their pins and delays the host clock
tree (flow/eco_sizing.tcl), `shorts` routes the nets of the last route's violations again
(flow/route_fix.tcl), `paths` sizes the buffers of the paths that still fail (flow/eco_paths.tcl) and
`pins` buffers SRAM inputs over their slew limit (flow/eco_pins.tcl); runs/flow-36_eco_sizing.rst.
`antfix` puts a diode at each input pin of a net over the antenna ratio that has none near and routes
those nets again (flow/antenna_fix.tcl), and `antcap` runs the pin stage's repair again on its extraction
for the load the diodes add (runs/flow-37_rebuild.rst). `sramclk` gives the far loads of each SRAM clock net
with over 0.6 ns of slew a buffer of their own (flow/eco_sram_clock.tcl, runs/flow-38_sram_clock_branch.rst),
and `margin` sizes the weak buffers and the slow register of the paths left under 0.25 ns of setup slack (flow/eco_margin.tcl,
runs/flow-39_margin_stage.rst, runs/flow-40_margin_register.rst); `final` reads it.
`eco5` (a round on sign-off's parasitics with the steps of the earlier rounds) stays as a trial outside
the chain (runs/flow-35_antenna_eco5.rst). On the `chip` machine at 8 threads the whole chain to the GDS
takes about four hours and a quarter from a clean build folder (3 hours 14 minutes on the machine of flow-39a): the detailed route 49 minutes, the first
ECO 27, each further round 15 to 30, the stages from `pins` on about 25 (flow-37). `make signoff` builds the GDS, runs the full
sign-off and the own checks (scan shift and four-state reset simulations on the final netlist, floorplan
and scan check, hold-buffer area, IR drop, signal layers of the routed DEF, the hand-off views, each with its planted-fault run); it takes hours and stays out
of CI. The IR-drop check's gate-level workload run alone takes about two hours (own-02). Other targets: `make sram-lead` (a report of
each SRAM's clock lead over its pin registers on the final database), `make unit`, `make model`, `make scan-sim`; `scripts/long_runs.sh` (R2 and R10);
`python3 tests/test_model.py`. build/ may be a link to a cache folder; every result is rebuilt from the
committed files. Stages whose results follow the thread count stamp it, so keep THREADS fixed (8).

`make views` writes the hand-off set to build/views from the final database and GDS: both netlists, the DEF,
the GDS, an abstract LEF, the SDC of each mode as read, and a SPEF and a Liberty timing model for each of the
slow, typical and fast corners (doc/views.rst). It ends with a check that no view is missing or empty, that
every model has timing arcs on the clock ports and on every signal pin but the supplies and the two test
pins, and that no arc is related to an output, and with a board-level check: OpenSTA reads each model
without a warning under a wrapper netlist (tests/cases/views/) with the interface note's pin timing, and
every host, rl_data and wl_data pin has timed setup and hold paths with no negative slack.
`make views-fault` shows both checks failing on planted faults. `make pinout` writes doc/pinout.csv again
from the final database to the build folder and fails if the committed copy differs; `make vectors-rebuilt`
does the same for the committed test vectors of tests/cases. `make signoff-run` makes both first, since
sign-off's rebuilt check compares them.

## Layout

| folder | contents |
| --- | --- |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench; tb/unit/ unit benches |
| model/ | Python reference model; model/murphi/ protocol models |
| constraints/ | SDC by mode |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| scripts/ | own checks (floorplan, scan shift simulation, long runs, layout picture) |
| signoff/ | sign-off configuration, locked limits, pending list |
| doc/ | specification (plan.rst), interface, design review, set protocol |
| runs/ | run table and records |
| tests/ | test inputs the project writes (tests/cases/) and their generators |

# Aalborg-FMT

Aalborg-FMT is the formatter chip of a 16-track tape drive in IHP SG13G2, with a 115 MHz core clock.
On write it takes user data from a 16-bit host port, adds a C2 column code RS(64,54) and a C1 row
code RS(120,112), and streams 128-byte codewords on 16 write lanes. The read heads return every track
while it writes, so each codeword is decoded again and failed rows are rewritten on another lane. On
read it deskews the 16 read lanes, corrects rows with C1, turns failed rows into erasures and corrects
columns with C2 before the host drains the set. Twelve SRAMs hold three write sets, two read sets and
the deskew buffer. The chip has an 80-pad ring, an SPI register port, MBIST on every SRAM and 16 scan
chains in four staggered shift groups.

![Routed chip, flow run flow-50](doc/layout.png)

The picture is the final database of flow-50 (chain of commit e46a275, the RTL of the level-codeword repair), drawn
by scripts/layout_picture.py:
the 80-pad ring, the six write-bank and four read-bank SRAMs in portrait pairs, the two deskew SRAMs along
the south edge and the empty south-east keep-out.

## Targets and results

The RTL changed after the freeze to repair five faults at the pins (runs/bench-12_pin_repairs.rst,
merged at commit f3964f3) and then so that the read deadline waits for codewords that ended together
(runs/bench-13_read_level.rst, commit 33272ee). The layout of that RTL is flow-50 (chain of commit
e46a275): flow-44's chain (runs/flow-44_level_codewords_layout.rst) with the stages finish, antfinish
and porthold (runs/flow-45_finish_stage.rst), sramlead and antlead (runs/flow-47_sram_lead.rst), the
core ring's TopMetal2 lines 5 um apart and the SRAM diode stages antsram, antsrampin and antsrampin2
(runs/flow-49_ring_and_sram_diodes.rst), and the timing stages sramtime and sramtime2, each with two
antenna pin rounds (runs/flow-50_sram_diode_timing.rst). Its full sign-off run, signoff-32, ends
**SIGNOFF OPEN** with only the routing check's top-layer tool row open (Status).
Figures marked flow-27 are of the frozen RTL (commit 07f169f) and were not run again on flow-50. Bench throughput figures come from bench-07 (commit
6ac7f3a) and bench-08 (07f169f), and the bench workload gives the same on the repaired RTL (bench-12).
Each run has its record in runs/ and its row in runs/runs.csv.

| target | limit | result | run |
| --- | --- | --- | --- |
| write throughput, core cycles a set (80 MB/s) | 8,694 | 8,320 | bench workload: 10 sets, one forced RWW failure a set |
| C2 throughput, c2_set_cycles x c2_columns | 8,400 | 3,209 x 2 = 6,418 | bench read; long run R10 |
| read-while-write verdict latency, core cycles | 82 | 35 | bench workload |
| read with two lost tracks and one rewrite a set (R2) | every set corrected | passes (8 to 10 erasures a set) | long run R2, bench-06 |
| coverage, lines and branches | 90% | 99.22% and 98.38% | signoff-32 |
| mutants caught | 26 of 30, 14 of 20 | 26 of 30 and 17 of 20; survivors 7 and 29 of the first draw and 103 and 104 of the control draw proved equivalent by own proofs | signoff-32, own-08, own-10, own-11, own-12 |
| bench run time, twelve runs | 40 s | 28.3 s (sign-off figure rtl_simulation_s, machine shared) | signoff-32 |
| MBIST on every SRAM over SPI | pass | passes on RTL, synthesised and final netlists (gatesim 24 of 24) | signoff-32 |
| setup in func, shift, capture, mbist | met | met: func and mbist +0.1696 ns, shift +0.1334 ns, capture +0.1332 ns | signoff-32 |
| hold in every mode and corner | met | met, worst +0.0197 ns | signoff-32 |
| clock slew and port skew | 150 ps; 0.5 ns | met: 139.3 ps; test_clk port skew 0.378 ns, rl_clk 0.369 ns | signoff-32 |
| routing | Metal1 to Metal5, no violation | 0 violations, no net over the antenna ratio, LVS 26 of 26, DRC clean; top-layer row open (Status) | signoff-32 |
| hold buffers | < 8% of cell area | 0.80% | scripts/hold_area.tcl on flow-50 (own-15) |
| SRAM clock ahead of its pin registers (R7) | 0.9 ns | met: least 0.969 ns (inputs) and 0.949 ns (outputs), slow corner, extracted (flow-46 had 0.585 and -0.269) | `make sram-lead` on flow-50 (own-15) |
| static IR drop per rail | 2% at 1.25 x power (1.6% at power) | met: sign-off's ir check 1.00% VDD (12.0 mV) at typical power on flow-50; own check at 1.25 x power on flow-50, write VDD 1.31%, VSS 1.05%, shift VDD 0.74%, VSS 0.60% | signoff-32, own-15 |
| power, write workload | reported | 182.4 mW (typical corner, pads included) | signoff-32 |
| planned size (logic cells, buffers aside) | 62,000 (x1.5 allowed) | 69,231 placed and 12,940 buffers | flow-27 |

## Status

The design is **not signed off**. The full sign-off run on the flow-50 GDS (chain of commit e46a275),
signoff-32 (runs/signoff-32_flow50.rst), ends **SIGNOFF OPEN**:

| result | checks |
| --- | --- |
| open, tool row | routing top layer (5 of 6 items pass) |
| pass (31) | lock, rebuilt, design, size, structure, equiv, placement, antenna, frozen, crossings (18 of 18), grid, bench (17 of 17), coverage, parasitics, electrical, corners, slack (72 of 72), power, macros, exceptions, clocks (32 of 32), sdc, constrained, ir, lvs (26 of 26), gatesim (24 of 24), rtl, mutants, drc, goals, faults |
| not applicable | levels (no hardened block), record (figures written to runs/signoff.csv by `--record`) |

The routing check counts each of the 64 signal ports' pins on its TopMetal2 bond pad as a net above
Metal5. Its help counts ports for the top layer, and on a padded chip every signal port is a bond pad,
so no padded chip meets the locked Metal5 limit so counted; the requirements place signal routing on
Metal1 to Metal5. The row failed the same way on every GDS with signoff 1.6d, last in signoff-32.
`make signal-layers` stands in: every routed signal wire and via of the final DEF is on Metal1 to
Metal5.

Two checks outside sign-off read the GDS: the antennas with the SRAMs' own wiring counted
(`make antenna-strict`) pass with 15 gates marked and none over 1.1 times the limit (highest 202.4 on
Metal2 against 200), and the kit's recommended space beside wide TopMetal2 lines (`make wide-space`)
finds no fault on 5,643 TopMetal2 shapes, 278 of them wide (own-15).

The project's own checks on the flow-50 final database (`make own-checks` targets): scan shift
simulation with random fill through all 16 chains (15,584 output bits), four-state reset simulation,
floorplan and scan check, hold-buffer area (0.80%), signal layers (1,758,252 segments), pinout
(unchanged), test vectors, the hand-off views with their board-level check at every corner and the SRAM
clock lead (0.969 ns at the inputs, 0.949 ns at the outputs, slow corner) pass, each planted-fault run
failing (runs/own-15_checks_flow50.rst). So does the static IR-drop check of both workloads at 1.25
times their power (write VDD 1.31%).

## Closed

- The diode stages' load on the SRAM nets, which made flow-49 miss setup by 0.740 ns in func and mbist
  and by 0.087 ns in shift and capture (signoff-31): `antsram` now routes the nets that gain a diode by
  a global route of their own over the routed design (594 mm of wire on those 2,016 nets, against
  736 mm on flow-49 and 515 mm before the diodes), and the stages `sramtime` and `sramtime2`
  (flow/eco_sram_timing.tcl), each with two antenna pin rounds, size the buffers of every path under
  0.15 ns of setup slack in each of the four modes at the slow corner, buffer the SRAM inputs over their
  slew limit and the SRAM outputs over their capacitance limit, and keep each diode beside its pin.
  signoff-32 passes slack (72 of 72) and electrical on the flow-50 GDS (runs/flow-50_sram_diode_timing.rst).
- Two faults read on the flow-47 GDS by checks outside sign-off: antennas with the SRAMs' own wiring
  counted, 2 nets over the ratio of 200 (write-bank SRAM 3's A_BIST_ADDR[1], net44720, 231 on Metal3;
  read-bank SRAM 0's A_BIST_ADDR[7], net39951, 230 on Metal4), and aalborg_fmt:drc:rule/TM2.bR, 2
  markers where the core ring's TopMetal2 lines stood 4 um apart. A diode now stands beside every SRAM
  input pin and every gate that an SRAM output drives (`antsram` and its pin rounds), and the ring's
  TopMetal2 lines stand 5 um apart. On flow-50's GDS `make antenna-strict` marks 15 gates, none over 1.1
  times the limit (highest 202.4) and none within 150 um of the two pins, and `make wide-space` finds no
  fault; both checks fail on their planted faults (own-15, runs/flow-49_ring_and_sram_diodes.rst).
- The level window at the low end of the guaranteed lane rates: read_level runs with the lanes at 60 and
  at 30 MHz (`make read-level`, in CI). A window narrowed to about 2 core cycles passed at 60 MHz, where
  the level codewords are marked full 1 or 2 cycles apart, and fails at 30 MHz at 6 of 8 leads
  (bench-14).
- The plan's SRAM clock lead (R7) on the level-codeword layout: the stage `sramlead` moves the SRAM
  clock branch of read-bank SRAMs 0 and 1 and deskew SRAM 0 port B up one buffer stage, sizes the
  BIST mask chain into read-bank SRAM 1, and gives five early pin registers a clock delay of their
  own, each found by query; `antlead` is its antenna round. `make sram-lead`, which now fails under
  0.9 ns (and fails on the database before the stage), reads at least 0.965 ns at the inputs and
  0.947 ns at the outputs at the slow corner (flow-46: 0.585 and -0.269 ns), and an own one-corner
  STA (an estimate) reads the fast-corner input hold at read-bank SRAMs 0 and 1 up from +0.03 to
  +0.15 ns (runs/flow-47_sram_lead.rst, own-14). signoff-30 passes slack in every mode and corner on its GDS.
- Sign-off's last misses on the level-codeword layout (signoff-27, signoff-28): the stage `finish`
  sizes the buffers between the host port's direction register and the output pads, gives far groups
  of a clock net's registers a buffer of their own and delays the early lane clock gates of lanes 8 to
  15, and `porthold` puts a delay cell at each register pin fed from an input with little test-mode
  hold slack. Both find their cells by query. signoff-29 reads output setup +0.0108 ns, clock slew
  143.1 ps, test_clk port skew 0.371 ns and hold +0.0290 ns (runs/flow-45_finish_stage.rst).
- The read deadline waits for codewords that ended together (bench-13): the deskew buffer flags a slot
  marked full within 32 core cycles of another while C1 still has it to take or decode, and set control
  completes a set on its deadline only once the flag is low. The bench run read_level, in which a set's
  last live row ends on the same bit as three codewords of the next set and behind ten, failed at 5 of
  8 leads on the RTL of commit 1266909 (11 erasures, set bad) and passes at all 8; probe-13's 48 runs now
  give every set the erasures that its positions predict.
- Five faults at the pins repaired, each with a bench check that fails on the frozen RTL (bench-12):
  a set whose every word the port took is now completed when write mode ends or a host reset comes in
  its parity rows, mbist_start is taken only while mode 3 is in force, a lane reset leaves MBIST and the
  port A clock switch alone, mode 1 and 2 need their own host direction, and a deferred codeword is
  decoded again only after a read buffer frees and never ahead of a waiting one. spi_sck is at most
  core_clk / 12 so that spi_miso is valid before the host samples it.
- Every unit of the plan in RTL at full size under `fmt_core` and the chip top `aalborg_fmt` with all 80
  pads; six unit benches (`make unit`), each seen to fail on planted bugs. **RTL freeze** at commit
  07f169f (runs/rtl-freeze.rst): later RTL changes need a reason from a report, a review or a failing test.
- The set-buffer protocol model-checked in Murphi (`make model`, outside CI).
- Top-level bench of twelve runs, coverage and mutants (bench-07 to bench-10); long runs R2 and R10.
  Mutants 29, 7 and 104 are proved equivalent to the design, and mutant 103 in functional clocking
  (`make prove-m29`, `prove-m7`, `prove-m104` and `prove-m103`, in CI; own-08, own-10, own-12, own-11).
- Floorplan, grid and placement as the plan draws them (flow-26, flow-27); clock trees per domain and
  group with the early SRAM clocks (flow-29, flow-38).
- Routing, the ECO stages on extracted parasitics, antenna repair and the margin stage (flow-31 to
  flow-40), own fill and GDS (flow-32). The chain rebuilds from the committed files with the same
  databases (flow-37, flow-39a, flow-41), and again from an empty folder with every stage up to the
  SRAM lead stage and its GDS (flow-48: every database equal to flow-46's and flow-47's).
- Hand-off views with a board-level check of the timing models (`make views`, doc/views.rst, own-06),
  integration notes and pinout (doc/integration.rst, doc/pinout.csv, own-07).

## Open

- The 30 MHz read_level run bounds the level window from below only: the level codewords of its geometry
  are marked full one write turn apart, so any window of 4 core cycles or more passes, and the 27 cycles
  that the plan counts are not built (bench-14).
- The hold margin is thin: +0.0197 ns at the fast corner in every mode (lane 1's shift_q[19] to
  wr_data[20]), down from +0.0574 ns on flow-47; the diode stages' reroute set it (own one-corner STA:
  +0.0193 ns before the timing stages). The register pair spans two lane clock groups, and the
  capturing group's branch arrives 0.31 ns after the launching one's; which rerouted net moved it was
  not traced (signoff-32).
- The diodes of the SRAM input pins stand about 45 um from the pins, outside the macros' 40 um halo, and
  are put in after routing, so their nets are routed again: 27 of the 2,016 nets still run over 0.5 mm
  longer than before the diodes (flow-50), and the timing stages buffer or size what that costs.
  Diodes placed before global routing would need the chain run again from there; not done.
- Weaknesses of the repairs, found by reasoning and probes (bench-12): a host reset between about 1.8
  and 2.8 host_clk cycles after a set's last word (at 50 MHz) may keep or restart the set, and no
  register tells which until the set is released or sent again; the read guarantee at exactly eleven
  codewords of the next set ahead of a late row is not proved, because a buffer that frees inside the
  older set's deadline lets one deferred codeword go first, and the plan's count leaves out idle time
  between the next set's codewords; with host_clk stopped after the mode-0 write the fill buffer stays
  busy until host_clk runs or host_rst_n is pulsed.
- read_level is a run of the top-level bench outside sign-off's run list, which takes twelve runs at
  most and 40 s in all; `make read-level` (scripts/read_level.sh) runs it in CI.
- In read direction, read_idle can be 1 while the last word of a drain still waits in the port's output
  register, so a turnaround accepted then drops that word (interface, Host port). The host turns the port
  round only after taking the whole set, so no sequence of the interface loses it; not changed.
- The routing check's top-layer row (tool row, Status); `make signal-layers` stands in.
- Mutants 17 and 21 of the first draw and 90 of the control draw survive, as do 7, 29, 103 and 104 in
  the tool's count, which takes only its own proofs. The reasons for the three rest on reading the RTL
  and on probes in the twelve runs, not on a proof (bench-07, bench-09). Mutant 103's proof covers
  functional clocking, and scan shift without a core reset after it stays the case that bench-09 names. Mutant 17 changes only an SRAM
  clock while its port is idle, which a bench that stays outside the design cannot see. The bench leaves 3 of the 21 rewrites of the
  workload, read and host_reset runs unjudged (bench-10).
- At MBIST entry the deskew's port A block can cut a lane's word 31 while the slot's fill toggle still
  marks the slot full; the deskew unit bench lists it as a known miss, and no effect was found at the
  pins (bench-11). A fix changes a clock-domain crossing and needs the whole chain run again; not done.
- The second to fifth ECO rounds wrote their lists of changed nets with escaped brackets, so parts of
  their repair read stale wires; later stages read fresh extractions (flow-36).
- The flow's two-corner sessions mix corners on the forwarded wl_clk and wl_qclk, so their own wl_data
  figures are wrong (flow-29), as is the margin stage's hold figure (-0.673 ns; flow-39, flow-40);
  sign-off and the own STA read one corner at a time.
- `fmt_set_ctrl` maps to about 23,600 cells against a plan estimate of 2,000, so the core is 2.51 mm and
  the die 3.30 mm, not 2.22 and 3.0 mm.
- The Liberty timing models hold each corner's longest delays only, a board analysis of wl_data needs
  the two multicycle lines of doc/views.rst, the board-level check's figures are estimates on those
  models, and the test modes have constraint views and no timing model.

## Use

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS counts), OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`, with the ORFS
platform files under `$FLOW_HOME`; OpenSTA's own `sta` for the board-level check of the hand-off
models; `rumur` (Debian package) for `make model`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/aalborg_fmt.toml --only lock,design,bench,coverage,mutants`, the flow
through placement, `signoff run --early` on the placed database, the floorplan and scan check (and on
databases with a macro planted in the keep-out and with a chain head moved to a core clock, where it
must fail), the IR-drop check's log, SAIF and LEF readers on their test cases (`make ir-log-fault`), and
the proofs of mutants 29, 7, 103 and 104 with their planted faults (`make prove-m29 prove-m29-fault
prove-m7 prove-m7-fault prove-m103 prove-m103-fault prove-m104 prove-m104-fault`), the bench run
read_level with the lanes at 60 and at 30 MHz (`make read-level`), and the planted-fault runs of the
GDS checks antenna-strict and wide-space (`make antenna-strict-fault wide-space-fault`). From a clean clone with an empty HOME it passed in 33 minutes
55 seconds at commit 279e2a4 beside a rebuild of the chain and the own IR-drop check's gate-level run,
and in 27 minutes 10 seconds at commit eb634c6 beside the own IR-drop check's gate-level run (35 minutes 28 seconds at
commit 423895f beside a flow run; 22 minutes 4 seconds at commit 8c712c4, before read_level joined it).

Flow stages, each a make target that writes a checkpoint in build/flow: `synth`, `floorplan`, `scan`,
`pdn`, `place`, `cts`, `grt`, `route`, `eco`, `eco2`, `eco3`, `eco4`, `antenna`, `eco6`, `shorts`,
`paths`, `pins`, `antfix`, `antcap`, `sramclk`, `margin`, `antmargin`, `antpin`, `finish`, `antfinish`,
`porthold`, `sramlead`, `antlead`, `antsram`, `antsrampin`, `antsrampin2`, `sramtime`, `antsramtime`,
`antsramtime2`, `sramtime2`, `antsramtime3`, `antsramtime4`, `final`, `gds`. A stage runs again when the
content of its inputs changes (stamp files of sha256 sums). The ECO rounds after the first read the
extraction of the round before (flow/eco_round.tcl); from `eco6` on each stage reads the kit's extraction
with sign-off's capacitance factors (flow/extract_signoff.tcl). What each stage does is in its script's
opening comment and in the run records (flow-33 to flow-40); `eco5` stays a trial outside the chain and outside CI (flow-35, run at commit 6672fac), as do the
named closing stages of flow-43 (flow/eco_close.tcl with its antenna round, run at commit 1266909). At 8 threads the chain took 3 hours 20 minutes from an
empty build folder on the frozen RTL (flow-41), 3 hours 45 minutes on the RTL of the pin repairs with
its closing stages (flow-43), and 4 hours 6 minutes on the level-codeword RTL on a shared machine, with
`antpin` run after it (flow-44); `finish`, `antfinish` and `porthold` then took about 33 minutes (flow-45,
flow-46), and `sramlead` and `antlead` 22 minutes (flow-47). From an empty folder on a shared machine
the chain through `porthold`, `final` and the GDS took 4 hours 47 minutes, and `sramlead` to the GDS
21 minutes more (flow-48); `antsram` to the GDS takes about 80 minutes of stage time (flow-50). Stages whose results follow the thread count stamp it, so keep THREADS
fixed (8), and run one make at a time on the chain's targets.

`make signoff` builds the GDS, runs the full sign-off and the own checks (`make own-checks`: scan shift
and four-state reset simulations on the final netlist, floorplan and scan check, hold-buffer area, IR
drop, signal layers, hand-off views, pinout, test vectors, SRAM clock lead, the GDS's antennas with
the macros' own wiring counted (`make antenna-strict`, 109 minutes at 8 threads on flow-50) and the kit's recommended
TopMetal2 space beside wide lines (`make wide-space`), each with its planted-fault run); it takes
hours and stays out of CI. The IR-drop check's gate-level workload run alone takes 90 to 160 minutes (160 on flow-50).
`make views` writes the hand-off set to build/views (doc/views.rst); `make pinout` and
`make vectors-rebuilt` compare doc/pinout.csv and tests/cases with their generators' output, which
sign-off's rebuilt check needs first (`make signoff-run` makes them). Other targets: `make unit`, `make model`, `make scan-sim`; `scripts/long_runs.sh` (R2 and R10); `scripts/read_behind_probe.sh` (probe-13); `make read-level`;
`python3 tests/test_model.py`. build/ may be a link to a cache folder; every result is rebuilt from the
committed files.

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

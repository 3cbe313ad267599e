# Aalborg-FMT

Aalborg-FMT is the formatter chip of a 16-track tape drive in IHP SG13G2, with a 115 MHz core clock.
On write it takes user data from a 16-bit host port, adds a C2 column code RS(64,54) and a C1 row
code RS(120,112), and streams 128-byte codewords on 16 write lanes. The read heads return every track
while it writes, so each codeword is decoded again and failed rows are rewritten on another lane. On
read it deskews the 16 read lanes, corrects rows with C1, turns failed rows into erasures and corrects
columns with C2 before the host drains the set. Twelve SRAMs hold three write sets, two read sets and
the deskew buffer. The chip has an 80-pad ring, an SPI register port, MBIST on every SRAM and 16 scan
chains in four staggered shift groups.

![Placed chip, flow run flow-14](doc/layout.png)

The picture is the placed and scan-stitched database of flow run flow-14: the 80-pad ring, the six
write-bank and four read-bank SRAMs in portrait, the two deskew SRAMs along the south edge and the empty
south-east keep-out. It is not routed.

## Targets and results

Figures come from the runs named, on the commit given under Status.

| target | limit | result | run |
| --- | --- | --- | --- |
| write throughput, core cycles a set (80 MB/s) | 8,694 | 8,320 | bench workload (10 sets, one forced RWW failure a set) |
| C2 throughput, c2_set_cycles x c2_columns | 8,400 | 3,209 x 2 = 6,418 | bench read, long run R10 |
| read-while-write verdict latency, core cycles | 82 | 35 | bench workload (VERIFY_LATENCY register) |
| MBIST on every SRAM over SPI | pass | passes on RTL; final netlist not run | bench mbist |
| setup and hold in func, shift, capture, mbist | met | not timed after a clock tree yet; placed slow-corner setup WNS -3.873 ns on scan-in paths, -0.924 ns reset recovery before any reset-tree repair, worst functional data path -0.440 ns | flow-14, flow-16 |
| hold buffers | < 8% of cell area | not measured yet | |
| static IR drop per rail at 1.25 x power | 2% (1.6% at workload power) | not measured yet | |
| planned size (logic cells, buffers aside) | 62,000 (x1.5 allowed) | 63,400 placed (48,100 logic, 15,288 flops) and 12,500 buffers | flow-14 |

## Status

The design is **not signed off**. This landing is the trial netlist: the specification, the reference
model, the whole RTL at full size with unit benches, the top-level testbench, constraints for the four
modes, scan chains and the flow through detailed placement. Figures are from the RTL of commit efe906f,
which later commits leave unchanged. Routing,
GDS and the full sign-off run come next.

Closed:

- Every unit of the plan in RTL, at full size, under `fmt_core` and the chip top `aalborg_fmt` with all
  80 pads. `make unit` runs six unit benches (C1, C2 decoder and encoder, deskew, host interface, write
  lanes and banks, set control); all pass, and each was seen to fail on planted bugs.
- The set-buffer protocol is model-checked in Murphi (`make model`, outside CI): set_msgs 16.0 M states,
  set_pipe 80.8 M states, no error.
- Top-level bench: all 12 runs pass under `signoff run ... --only lock,design,bench`. The guaranteed
  read case is two lost tracks with one rewrite a set (doc/plan.rst, Read). Long run R2 (ten sets, one
  slot-3 failure each, two lost tracks, 60 MHz) corrects every set with no overrun; with two failures a
  set, the sets beyond ten erasures are reported bad and the stream goes on (bench run `read` and long
  run R2 with two failures). The long run R10 (20 back-to-back sets at 60 MHz with two lost tracks)
  passes.
- The flow reaches detailed placement from a clean checkout with `make place`, with 16 scan chains of
  946 to 947 flops in four clock groups. The report stage finds no unconstrained endpoint, no unmatched
  constraint and no unconnected supply; `signoff run --early` passes lock, sdc, constrained and
  exceptions in all four modes; the floorplan and scan check passes.
- The five cases of the second plan review are fixed and covered (doc/design_review.rst, C1 to C5).

Open:

- Placed setup WNS is -3.873 ns: four chains start on a core-domain flop, so their scan-in (rl_data,
  input delay 8.3 ns against rl_clk) reaches an SCD pin under the 8 ns bound of the rl_clk to core_clk
  crossing. Cutting the SCD pins in func mode was tried and undone, because sign-off then finds those
  crossings unbounded; the fix is to start every chain on a lane-domain flop. Next come reset recovery
  from the core reset synchroniser (-0.92 ns, no reset-tree repair yet) and a C1 path at -0.44 ns, 5.1%
  of the period (flow-16, on the same placed database).
- `fmt_set_ctrl` maps to about 23,600 cells against a plan estimate of 2,000; its verdict table is in
  flops. The whole design is about 1.63 mm2 of cells, so the core is 2.51 mm and the die 3.30 mm, not
  the planned 2.22 mm and 3.0 mm.
- A lane reset during a read-mode reread can leave set control waiting for write-back words that never
  come (found by reading the code; no bench run covers it).
- Mutants and coverage are not in CI yet. Coverage passes (99.1% of lines, 98.2% of branches). Mutants
  catch 24 of 30 against a bar of 26 and 15 of 20 in control logic (bar 14), listed in `signoff/pending`
  (runs/bench-06_read_guarantee.rst).
- Not run yet: clock tree, routing, GDS, gate-level simulation, equivalence,
  crossings, IR drop, hold-buffer area, DRC and LVS. The scan shift simulation (`make scan-sim`) passed
  on the stitched netlist of an earlier synthesis and has not been rerun on this one.

## Use

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS counts), OpenROAD, Yosys with
read_slang, Verilator, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`, as on the `chip` machine. `rumur`
(Debian package) for `make model`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/aalborg_fmt.toml --only lock,design,bench`, the flow through placement,
`signoff run --early` on the placed database and the floorplan and scan check (also on a database with
a macro planted in the keep-out, where it must fail). It takes about 25 minutes on 8 threads.

Other targets: `make unit` (unit benches), `make model` (Murphi models), `make place` (flow to detailed
placement), `make scan-sim` (scan shift simulation, about 20 minutes), `scripts/long_runs.sh` (R2 and
R10 long runs). `python3 tests/test_model.py` runs the model's self-tests. build/ may be a link to a
cache folder; every result is rebuilt from the committed files.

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

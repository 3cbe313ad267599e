# Aalborg-FMT

Aalborg-FMT is the formatter chip of a 16-track tape drive in IHP SG13G2, with a 115 MHz core clock.
On write it takes user data from a 16-bit host port, adds a C2 column code RS(64,54) and a C1 row
code RS(120,112), and streams 128-byte codewords on 16 write lanes. The read heads return every track
while it writes, so each codeword is decoded again and failed rows are rewritten on another lane. On
read it deskews the 16 read lanes, corrects rows with C1, turns failed rows into erasures and corrects
columns with C2 before the host drains the set. Twelve SRAMs hold three write sets, two read sets and
the deskew buffer. The chip has an 80-pad ring, an SPI register port, MBIST on every SRAM and 16 scan
chains in four staggered shift groups.

![Placed chip, flow run flow-10](doc/layout.png)

The picture is the placed database of flow run flow-10 (pad ring, ten 1P and two 2P SRAMs, the
south-east keep-out); it is not routed.

## Targets and results

Figures come from the runs named, on the commit given under Status.

| target | limit | result | run |
| --- | --- | --- | --- |
| write throughput, core cycles a set (80 MB/s) | 8,694 | 8,320 | bench workload (10 sets, one forced RWW failure a set) |
| C2 throughput, c2_set_cycles x c2_columns | 8,400 | 3,209 x 2 = 6,418 | bench read, long run R10 |
| read-while-write verdict latency, core cycles | 82 | 35 | bench workload (VERIFY_LATENCY register) |
| MBIST on every SRAM over SPI | pass | passes on RTL; final netlist not run | bench mbist |
| setup and hold in func, shift, capture, mbist | met | not yet timed after a clock tree; placed slow-corner setup WNS -2.69 ns, ideal clocks | flow-10 |
| hold buffers | < 8% of cell area | not yet measured | |
| static IR drop per rail at 1.25 x power | 2% (1.6% at workload power) | not yet measured | |
| planned size | 62,000 cells (x1.5 allowed) | about 64,000 logic cells after synthesis | flow-10 |

## Status

The design is **not signed off**. This landing is the trial netlist: the specification, the reference
model, the whole RTL at full size with unit benches, the top-level testbench, constraints for the four
modes and the flow through placement. Routing, GDS and the full sign-off run come next.

Closed:

- Every unit of the plan in RTL, at full size, under `fmt_core` and the chip top `aalborg_fmt` with all
  80 pads. `make unit` runs seven unit benches; all pass.
- The set-buffer protocol is model-checked in Murphi (`make model`, outside CI).
- Top-level bench: 10 of 11 runs pass under `signoff run ... --only bench`.
- The flow reaches detailed placement from a clean checkout with `make place`; the report stage holds it
  to no unconstrained endpoint, no unmatched constraint, legal macros and connected supplies.

Open (each is in `signoff/pending` where the sign-off command judges it):

- Bench run `read` and long run R2 fail: when a newer set waits for a read buffer, C1 stalls with its
  codeword and older-set rows queued behind it miss their deadline (extra erasures). A defer handshake
  between set control, C1 and the deskew is the fix in progress.
- Placed setup WNS is -2.69 ns (flow-10), almost all in `fmt_set_ctrl`'s rewrite selection over the
  verdict table; the block is being pipelined. The plan's target is within 5% of 8.695 ns at placement.
- `fmt_set_ctrl` maps to about 23,600 cells against a plan estimate of 2,000; its verdict table is in
  flops.
- A lane reset during a read-mode reread can leave set control waiting for write-back words that never
  come (found by reading the code; no bench run covers it).
- Not run yet: clock tree, routing, GDS, gate-level simulation, coverage, mutants, equivalence,
  crossings, IR drop, hold-buffer area, DRC and LVS.

## Use

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS counts), OpenROAD, Yosys with
read_slang, Verilator, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`, as on the `chip` machine. `rumur`
(Debian package) for `make model`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/aalborg_fmt.toml --only lock,design,bench`, the flow through placement,
`signoff run --early` on the placed database and the floorplan and scan check.

Other targets: `make unit` (unit benches), `make model` (Murphi models), `make place` (flow to detailed
placement), `scripts/long_runs.sh` (R2 and R10 long runs).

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

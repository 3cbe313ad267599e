Top-level bench: coverage, mutants and the four-state reset simulation
======================================================================

The top-level bench had eleven runs, all of them in write mode or on the
register port except the read-back runs. None of them reset a domain while
the chip held or drained a read set, and C2's syndrome check, a broken header
CRC and leaving read mode with a set held were never exercised. We added a twelfth
run and extended three others, excluded the code that no input reaches, and
wrote the four-state reset simulation in Icarus.

Coverage and mutants need every run to pass. On this branch the ``read`` run
still fails (the open item in signoff/pending and runs/bench-03_read_budget.rst),
so both checks refuse to judge::

    ERROR coverage     1 of 2 items passed, 164 s
            error run: run test=read of aalborg_fmt_tb does not pass: BENCH FAIL, after: ERROR 736133.1 ns: read set 834: 11 erasures, bad 1, ...
    ERROR mutants      0 of 1 items passed, 194 s
            error run: with no mutant on, run test=read of aalborg_fmt_tb does not pass on the RTL as Yosys reads it: BENCH FAIL, ...

The figures below therefore come from a scratch copy of the repository in the
build folder whose design.json runs ``+test=read +sets=2`` (two sets read
back, which pass) in place of ``+test=read``. Nothing of that copy is
committed.

Bench changes
-------------

- ``read_resets`` (new run): four sets from a bench tape, three blank slots
  apart. The host resets in the first set's drain, and the whole set must
  arrive again; the host then stalls at random. The lane domain resets on the
  blank tape. The sets carry nine rows beyond C1 (corrected, 9 erasures), one
  broken header CRC (corrected, 1 erasure), one row with other data under
  valid C1 parity (bad by the C2 syndromes) and eleven rows beyond C1 (bad,
  11 erasures, completed by leaving read mode). A core reset falls into the
  stalled drain of the last set, with the host giving up ready, an ID read in
  the first cycle after the release and the reset values checked.
- ``core_reset``: after the reset, mode 0 is written once both new sets are
  filled. They must still stream, be verified and be released.
- ``spi_regs``: write frames cut after 20 and 39 bits change nothing, a
  48-bit write frame applies its first 32 data bits, and every frame checks
  that spi_miso is low once spi_cs_n is high. SCRATCH is written and read in
  capture mode (test_mode 1, scan_en 0), then the chip shifts for 64 cycles
  and returns to functional use through all three resets.
- ``rww_faults``: a FAIL_LOG read cut inside its command byte pops nothing,
  one cut after it pops an entry, and seven entries remain.
- ``host_reset``: the original of row 9 fails in every set, so each of the
  three write buffers must rewrite a row of its first group of 16.
- ``mbist``: codewords of the current pass arrive on the read lanes during
  the first MBIST, which must still pass and leave the read path working.

On the branch (commit 6118cee) eleven of the twelve runs pass and ``read``
fails as before. The twelve runs took 26.2 s together (rtl_simulation_s),
31.2 s at a load average of 7 in the scratch copy, and 39.0 s in an earlier
run under a load average of 8, against the 40 s budget.

Coverage exclusions
-------------------

signoff/aalborg_fmt.toml now leaves out 22 of 1,309 points, each with its
reason: the defaults of four enumerated state registers that take only their
listed codes, and the second-slot arms of fmt_c2_dec, which C2_COLUMNS = 2
turns into constants (read_last_slot 0, result_last_slot 1). The test-mode
selects stay counted, and the bench now reaches them.

Results
-------

``signoff run signoff/aalborg_fmt.toml -j 3 --only design,bench,coverage --out build/so_cov``
and ``--only design,bench,mutants --out build/so_mut`` in the scratch copy:

==========================  =======================  =======================
figure                      before (commit 775e8b4)  after (commit 6118cee)
==========================  =======================  =======================
lines                       98.755 % (2458 of 2489)  99.716 % (2455 of 2462)
branches                    97.023 % (945 of 974)    99.055 % (943 of 952)
mutants, all (bar 26/30)    19 of 30 (63.3 %)        24 of 30 (80 %)
mutants, control (14/20)    16 of 20 (80 %)          17 of 20 (85 %)
==========================  =======================  =======================

The branches still missed are two saturations at 65,535 (rewrites, sets
corrected), a VERIFY_LATENCY write in the cycle of a verdict, the alive-lane
case with fifteen dead lanes, a go answer that reaches C1 after read mode has
ended, and three stall or retry arms of fmt_deskew, fmt_host_fill and
fmt_set_ctrl. All are reachable, so none is excluded.

The draw is the same in both runs, because the RTL did not change. The new
tests caught six of its survivors: the drain restart after a host reset
(all_issued), the erasure count past eight, the host FIFO pop while the host
stalls (control), the scan enable in capture mode, a lost reset of an rlane
state register, and the rewrite candidates of one write buffer's first group
of 16 rows. The mutants check still fails its first bar by two. The six
survivors left, as far as we can see, change nothing at the pins without a
faulty SRAM:

- mbist_result never reset: only an SRAM fault makes it nonzero before a
  reset.
- fmt_c2_dec busy stuck at 0: fmt_set_ctrl also holds a start back with its
  own dec_on, so no run asks C2 to start while it is busy.
- deskew SRAM port B clock enable stuck on, and the deskew BIST enable
  opened over the whole test: both change only SRAM pins while idle or
  during the bank part of MBIST, but the tool did not set them aside.
- the deskew's MBIST synchroniser stuck at 0: the lane receivers stay on
  during MBIST, but port A writes are blocked at MEN for the whole test, and
  the ``mbist`` run with codewords on the lanes still passes.
- C1's read-mode flag also true in mode 0: it only lets C1 write back a row
  whose go answer arrives after read mode has ended, and fmt_set_ctrl clears
  that row's good flag all the same (r_dropped).

We found no pin-level test for these six. The three control survivors
(rewrite candidate exclusion, the first bit of a write-lane codeword, the
verdict's lane register) were not analysed further, since the control bar
passes.

FAIL_LOG after reset on the netlist
-----------------------------------

With the synthesized netlist of the same RTL placed at build/flow/synth.v in
the scratch copy, ``signoff run signoff/aalborg_fmt.toml -j 3 --only
design,gatesim --out build/so_gate`` passed eleven of the twelve runs from
three random starts and from all ones (read_resets and the scan excursion of
spi_regs included). spi_regs fails from every start::

    fail synth/test=spi_regs: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR 41102.1 ns: reset value: register 0x0d reads 0x00b42d02, expected 0x00000000 under mask 0xffffffff
    ERROR 304530.1 ns: after writes to read-only and RW1C registers: register 0x0d reads 0x00b42d02, expected 0x00000000 under mask 0xffffffff

From all ones the register reads 0x00ffff3f. The interface note gives
FAIL_LOG a reset value of 0, but fmt_set_ctrl reads the set and row fields
straight from the log entry at log_head, and log_set and log_row have no
reset. The valid bit is 0, the other fields show whatever the storage held.
The RTL bench passes only because Verilator starts these arrays at zero:
built as scripts/long_runs.sh builds it and run with
``+verilator+rand+reset+2 +test=spi_regs``, the RTL fails the same way
(0x00a6f815 from seed 7).
This is an RTL fault, left to the RTL owner; the failing check is the
existing reset-value read in spi_regs. The final netlist was not available,
so that half of gatesim could not run.

Four-state reset simulation
---------------------------

scripts/reset_x_sim builds the top in Icarus Verilog with the kit's cell, pad
and SRAM models, either from design.json's RTL or, with ``--netlist FILE``,
from a gate-level netlist. The testbench starts every input at X. At 5 ns the
board drives the three resets low, ties test_mode and scan_en low and pulls
spi_cs_n high; spi_mosi floats for the whole run, and rl_data and host_data
stay X until their senders leave reset. The clocks start at 40 ns. Checking
starts 160 ns later (18 core, 8 host and 9 lane cycles in reset), the resets
are released at 360.3 ns (core), 377.9 ns (lane) and 391.7 ns (host), and the
run ends 400 core cycles after the last release. wl_data, wl_clk, spi_miso and
irq must never be X or Z. The 18 host pins are probed every host cycle with a
weak pull to 0 and to 1: each must be either driven to a known level or not
driven, host_ready must be driven within 8 host cycles of the last release,
and host_data and host_valid must not be driven in write direction.

- RTL: Icarus 13.0 cannot build it, so the check fails::

      rtl/fmt_c1_dec.sv:52: sorry: packed array parameters are not supported yet.
      rtl/fmt_c1_dec.sv:71: sorry: packed array parameters are not supported yet.
      rtl/fmt_c1_dec.sv:72: sorry: packed array parameters are not supported yet.
      RESET X FAIL: Icarus cannot build the RTL of design.json (exit 3, see build/reset_x_sim/build.log)

  These are the localparams ALPHA, INVERSE_LOW and INVERSE_HIGH
  (``logic [N:0][7:0]``). Every other module elaborates, fmt_c2_enc's
  constant function included.
- Synthesized netlist of the same RTL (flow/synth.tcl, all source hashes
  equal): passes::

      XCHECK armed at 200.0 ns in reset: 18 core, 8 host, 9 lane clock cycles run
      XCHECK host_ready driven by the chip from 445.1 ns, host cycle 3 after the last release (core release 360.3 ns)
      XCHECK end at 3862.9 ns: 440 core, 191 host, 229 lane clock cycles run, 201 wl_clk cycles while armed
      RESET X PASS

- The same netlist with the reset of the wl_clk divider flop tied off fails::

      XCHECK FAIL 200.000 ns wl_clk is x
      XCHECK FAIL wl_clk rose only 0 times while armed
      RESET X FAIL: control outputs unknown or undriven after reset (see build/reset_x_fault1/run.log)

  With the reset of the host port's ready_drive flop tied off instead, the
  check passes: the synthesized enable loads 0 on every host clock in reset,
  so the flop is known before checking starts.

Not run or not checked
----------------------

- Coverage and mutants on the branch itself, until the read run passes.
- Gate-level simulation of the final netlist; the synthesized netlist fails
  spi_regs as described above.
- The reset simulation on the RTL (Icarus) and on the final netlist, which
  does not exist yet.
- The mutants check fails its first bar (24 of 30 against 26) in the scratch
  copy, for the reasons above.
- host_ready is not driven from the assertion of core_rst_n until about four
  host cycles after its release (445.1 ns against 360.3 ns), because the
  chip's drivers are off in core reset. The interface note
  says host_ready is low while either side is in reset, which then relies on
  a pull-down on the board that the note does not state.

Top-level bench: rewrites in the second slot after their copy
=============================================================

The bench judged where a rewrite was placed only when the row's failure was surely known at the load of
the rewrite's slot. For a C1 verdict it allowed two slots of 78-cycle decodes behind the copy's read-back,
which always ends after the load of the second slot after the copy. A rewrite placed there, where most
rewrites go, was therefore never held to the rule of the interface note (Write mode, Verification and
rewrites) that a failed row takes the first position after its verdict whose lane is neither the failing
lane nor a dead lane. The RTL (frozen at 07f169f) and the mutant draws did not change.

Cause
-----

The rule cannot be judged from the pins without two facts that the interface note did not give. It placed
a verdict only relative to the deskew read (at most 82 cycles after a codeword's last byte is read), and it
did not say when a slot's positions are chosen. The plan placed rewrites at the load, 128 cycles before
the slot, while set control builds the assignment from slot cycle 1,856, 192 cycles before its own slot start
(the set-buffer protocol note, Write operation). bench-09 left mutant 90 for that reason.

Fix
---

The interface note now states what the design does, in terms of the pins:

- The positions of a slot are assigned from 208 to 128 core cycles before the slot starts on the write
  lanes. A row that fails before this window takes the first position of the slot that it may use and that
  no other rewrite takes, one that fails after it goes to a later slot, and one that fails inside it can go
  to either. The write lanes start 5 cycles after set control's slot start, and a verdict reaches the
  verdict table 4 cycles after C1 gives it, before the first candidate is chosen at slot cycle 1,854, so
  the last verdict that reaches the first position comes 203 cycles before the slot starts on the pins.
  The load is at 128.
- In write mode C1 decodes one codeword at a time, in the order in which the codewords end on the read
  lanes. Two that end within 32 cycles of each other can be taken either way, because of the deskew's
  write turns (up to 7 lane clocks), its completion batches and the toggle synchroniser. C1 reads a
  codeword's last byte at most 78 cycles after the later of the codeword's end on the read lanes and the
  last byte of the codeword before it. 78 is the plan's write-mode figure; the decoder takes 75.
- A timed-out row counts as failed at most 256 cycles after its timeout, since the sweep visits up to 192
  rows, one in each spare cycle.

The plan (Rates and budgets, Head gap and verify timing) now places rewrites during the build, from 192
cycles before the slot. A failed row of slot k then goes out in slot k + 2 for G + skew below 573 cycles
(637 before) and in slot k + 3 for a head gap up to 2,621 cycles (2,685).

In the bench:

- For each failed copy the bench bounds the verdict from the pins. It takes the cycle in which the copy's
  last bit is sampled on the read lanes, runs C1's queue over every copy that ends by then or up to 32
  cycles later (old recordings included) at 78 cycles a codeword, and adds 82. A copy on a silent or noisy
  track, an old recording, a copy that may pass, and a copy decoded near a declared fault fail at their
  timeout plus 256.
- A rewrite whose row failed before its slot's window is judged. Every earlier position of the slot that
  holds no rewrite and is not on the failing lane or a dead lane counts against it, as before.
- If the row failed before the window of the slot before, and that slot on the same grid had such a
  position, the rewrite is a slot late. This replaces the due-by-slot check of the workload and read runs
  and applies in every run.
- Each run that places rewrites prints how many were judged.

Probes in scratch copies of the bench compared the bound, then with a tie span of 24 cycles, with the real
verdict at each of the 1,588 write-mode verdicts of the seven runs that write, and found it at least 68
cycles late. In six of those runs every last byte came at most 76 cycles after the later of its end and
the previous last byte (the probe reads time in steps of two cycles), no two codewords were decoded out of
end order, and every timed-out row counted as failed within 89 cycles of the start of its sweep.

Planted faults
--------------

Both faults were made in scratch copies of the RTL in the build folder, not committed, and run with the
bench before and after this change.

Rewrites never take lane 0 (``&& lane != 4'd0`` on the enable of ``lane_rule`` in fmt_set_ctrl). Before,
read and host_reset passed with it, and only the workload's three rewrites in the third slot after their
copy failed. After::

    read:       ERROR 187160.2 ns: lane 2 slot 5: rewrite of set 832 row 55 (failed on lane 7 in slot 3) placed behind 1 positions that could take it
                6 errors, BENCH FAIL
    host_reset: ERROR 133731.9 ns: lane 1 slot 2: rewrite of set 512 row 9 (failed on lane 9 in slot 0) placed behind 1 positions that could take it
                2 errors, BENCH FAIL

The build starts at slot cycle 1,200 instead of 1,856 (``BUILD_CYCLE``). Before, workload, read and
host_reset passed with it. After::

    workload:   ERROR 276207.2 ns: lane 0 slot 10: rewrite of set 289 row 60 (failed on lane 14 in slot 7) a slot late, 15 positions of the slot before could take it
                ERROR 418682.5 ns: lane 2 slot 18: rewrite of set 292 row 1 (failed on lane 8 in slot 16) placed behind 2 positions that could take it
                4 errors, BENCH FAIL
    read:       ERROR 204969.6 ns: lane 0 slot 6: rewrite of set 832 row 55 (failed on lane 7 in slot 3) a slot late, 14 positions of the slot before could take it
                4 errors, BENCH FAIL
    host_reset: ERROR 329635.4 ns: lane 0 slot 13: rewrite of set 514 row 9 (failed on lane 12 in slot 10) a slot late, 15 positions of the slot before could take it
                1 errors, BENCH FAIL

Results
-------

``signoff run signoff/aalborg_fmt.toml --only lock,design,bench -j 3 --out build/signoff/bench3`` on
commit 275c8a6, which only computes the bound of 1114f6b once per copy::

    PASS  bench        17 of 17 items passed, 40 s
    figures: bench_write_set_cycles=8320 bench_verify_latency_cycles=35 bench_c2_set_cycles=3209 bench_c2_columns=2

From the workload log::

    rewrites placed 10, judged against their slot's assignment window 8
    BENCH PASS

``signoff run signoff/aalborg_fmt.toml --only lock,design,bench,coverage,mutants -j 3 --out
build/signoff/mut`` on commit 89f02a1, the first bench commit, with a tie span of 24 cycles::

    PASS  bench        17 of 17 items passed, 127 s
    PASS  coverage     14 of 14 items passed, 132 s
    PASS  mutants      2 of 2 items passed, 769 s
    figures: ... rtl_simulation_s 11.942, lines_percent 99.191, branches_percent 98.348,
             mutants_percent 86.667, control_mutants_percent 85.0

Every mutant has the verdict it had in bench-09. Commit 1114f6b then widened the tie span to 32 cycles,
which can only leave placements unjudged. The mutants check was not run again. Every caught mutant's
failing run also reports an error other than a placement, so its verdict stands.

=================================  ===========================  ===========================
figure                             before (b76b973)             after (275c8a6)
=================================  ===========================  ===========================
rewrites judged, workload          3 of 10                      8 of 10
rewrites judged, read              0 of 8                       8 of 8
rewrites judged, host_reset        0 of 3                       2 of 3
rewrites judged, rww_faults        97 of 100                    100 of 100
rewrites judged, core_reset        1 of 1                       1 of 1
rewrites judged, lane_reset        25 of 25                     25 of 25
rewrite a slot late                workload and read, never     every run
                                   reached for C1 verdicts
bench runs passing                 12 of 12                     12 of 12
bench, rtl_simulation_s            11.9 s                       11.3 s
mutants, first draw (bar 26)       26 of 30                     26 of 30 (89f02a1)
mutants, control draw (bar 14)     17 of 20                     17 of 20 (89f02a1)
coverage, lines and branches       99.191 % and 98.348 %        99.191 % and 98.348 %
=================================  ===========================  ===========================

The before counts come from a scratch copy of the bench of b76b973 with a counter of the rewrites whose
failure was known at the load. The before time is the bench-only sign-off run on b76b973, at a load
average of about 8, and the after time at about 2.4.

Survivors
---------

No survivor is caught. The survivors are 7, 17, 21 and 29 of the first draw and 90, 103 and 104 of the
control draw.

- 90 makes set control choose a row twice, and stage 1 drops the second choice. Then the rest of the build
  is decided about five cycles later (slot cycle 1,894 against 1,889). This can only matter for a row that
  fails inside the assignment window, which the interface note now states to be open, and the bench does
  not judge such rows.
- 21 gives C1 the read-mode schedule in mode 0, so verdicts of sets that finish verifying after write mode
  is left come sooner. The bench bounds a verdict from above only, and a rewrite placed early is always
  accepted. The interface note's decode order and rate cover write mode, not mode 0.
- 103 and 104 change nothing at the pins, and 7, 17 and 29 change nothing in function (bench-07, bench-09).
  The new check does not bear on them.

Not run or not checked
----------------------

- The mutants check ran on 89f02a1 and not on 1114f6b or 275c8a6 (above).
- The bound takes the interface note's 82 cycles of verdict latency, not VERIFY_LATENCY (35 in the
  workload), which would judge more rewrites. The register is known only at the end of a run, and a core
  reset clears it. Three rewrites stay unjudged. Two are in the workload: set 290 row 19, whose verdict came
  180 cycles before its slot, inside the window, and set 295 row 6, whose bound falls 126 cycles into
  the window. The third is set 513 row 9 of host_reset, whose bound falls 4 cycles into it.
- Every run uses the default VERIFY_TIMEOUT, so timed-out rows fail near the start of a slot, far from any
  window. The 256-cycle slack of a timeout is not tested next to a window.
- The order among several rewrites that compete for a slot is left free and is not checked.
- The three statements added to the interface note rest on reading the RTL and on the probe in six runs,
  not on a proof.
- Gate-level simulation and the long runs of scripts/long_runs.sh were not run.

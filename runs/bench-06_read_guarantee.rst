Read-back with lost tracks and rewrites: the guaranteed case
============================================================

The read run and long run R2 wrote sets with two forced failures in the last slot of every set and read
them back with tracks 3 and 11 lost. Since C1 overlaps its reread with the next codeword (bench-04)
there is no overrun, but sets 834 and 838 ended with 11 erasures against the ten that the interface
note promised. The decoder was not at fault. The promise counted two lost tracks as 8 erasures, and
rewrites break that count.

Cause
-----

Rewrites of any set that go out between a set's first and last row move its later rows up by one
position each. With k of them the set's 64 rows span 64 + k consecutive positions. Any 64 consecutive
positions carry every lane four times, and the k further positions carry a lane at most once, so two
lost tracks hold up to 8 + min(k, 2) rows of a set. Ten needs k >= 2 and tracks fewer than k lanes
apart. A row whose only good copy goes out after the slot that carries the next set's first codeword
misses the deadline and comes on top (plan, Read, Erasures with lost tracks and rewrites, which also
gives the skew bound of 175 bits at 60 MHz for that rule).

With two last-slot failures a set, k is 2 and two rows are late. For tracks 3 and 11 a set then has 10
or 11 erasures, depending on where the shift puts it, and 12 with adjacent tracks. With one failure a set
(the review's R2 case), k is 1 and one row is late, so no set has more than 10.

The reference model's scheduler gives the same count. tests/cases/read/gen_read_erasures.py schedules
24 sets with one or two slot-3 failures a set, checks 8 + min(k, 2) on every set for every pair of
lost tracks, and writes the worst set per pair to read_erasures.txt::

    1  3 11 836 1  9 10
    2  3 11 834 2  9 11
    # failures 1: at most 10 erasures in any set
    # failures 2: at most 12 erasures in any set

Set 836 with one failure and set 834 with two are the sets that the bench finds worst, with the same
figures.

Fix
---

- The interface note's guaranteed case is now two lost tracks with at most one rewrite a set. The note
  states how a set's erasures follow from its positions, and that a set beyond ten is marked bad
  (READ_STATUS bad, IRQ_STATUS set_corrected and set_bad, READ_STATS counts it), drained as usual, with
  no effect on later sets. The plan derives the count under Read.
- The read run keeps its stimulus (two slot-3 failures a set, two lost tracks, 60 MHz lanes, full-rate
  host, three sets). For every set the bench counts, from the positions it saw on the write lanes, the
  rows on the lost tracks, the shift and the rows with no good live copy by the slot of the next set's
  first codeword. READ_STATUS must report exactly that many erasures. A set of ten or fewer must be
  corrected and drained as written, with set_bad clear. A set beyond ten must carry bad in READ_STATUS
  and set_bad in IRQ_STATUS, and the stimulus must produce at least one. The earlier range check on the
  erasure count, the no-overrun check and the drain checks of later sets stay. The run also checks now
  that the write stream leaves no empty position while rows are queued.
- ``+failures=1`` gives R2 as the review states it, and a set outside the guaranteed case is then a
  bench error. scripts/long_runs.sh runs it as r2_read, ten sets. The ten-set run with two failures stays
  as r2_read_two_failures.

Results
-------

``signoff run signoff/aalborg_fmt.toml --only lock,design,bench,mutants --out build/so_mut -j 3`` on
commit 7205014 (bench) with the pending row for the read run still in place::

    FAIL  bench        17 of 18 items passed, 245 s
            fail pending/run/test=read: nothing fails under the pending row aalborg_fmt:bench:run/test=read: remove the row
    OPEN  mutants      1 of 2 items passed, 1404 s
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)

``signoff run signoff/aalborg_fmt.toml --only lock,design,bench,coverage --out build/so_cov -j 2`` on
commit 579329d (same RTL and bench), with the read row removed from signoff/pending and the coverage row
still in it::

    PASS  bench        17 of 17 items passed, 233 s
    FAIL  coverage     14 of 15 items passed, 245 s
            fail pending/*: nothing fails under the pending row aalborg_fmt:coverage: remove the row
    figures: ... rtl_simulation_s 33.719, lines_percent 99.110, branches_percent 98.221

Both rows are therefore removed. With them gone, the same run on commit 8ed10b8 (``--out
build/so_final -j 3``) gives PASS for lock, design, bench (17 of 17) and coverage (14 of 14), with rtl_simulation_s at 38.0 s
on 3 threads under the same load, close to the 40 s budget. The twelve runs took 33.7 s together at a load average of 8.7 from
other work on the machine, against 26.2 s in bench-05 and the 40 s budget. The read run adds one
IRQ_STATUS read a set, and nothing else of the stimulus changed.

The read run's own lines::

    read set 832: shifted by 0 positions, 8 rows on lost tracks, 2 late, 10 erasures predicted, ...
    read set 833: shifted by 2 positions, 8 rows on lost tracks, 2 late, 10 erasures predicted, ...
    read set 834: shifted by 2 positions, 9 rows on lost tracks, 2 late, 11 erasures predicted, ...
    read of 3 sets: 1 beyond the guaranteed case
    TIMELINE no overrun
    BENCH PASS

The three long runs were run with the sign-off step's own bench binary of commit 7205014, with the
arguments of scripts/long_runs.sh (the script itself builds on 8 threads)::

    r2_read (+test=read +sets=10 +failures=1): BENCH PASS, 0 errors, 0 beyond the guaranteed case, no overrun
    r2_read_two_failures (+failures=2): BENCH PASS, 0 errors, 2 beyond the guaranteed case, no overrun
    r10_read_stream (+sets=20 +rl_period_ns=16.666): BENCH PASS, 0 errors, no overrun

================================================  ========================  ==========================
figure                                            before (commit d7ed847)   after
================================================  ========================  ==========================
bench runs passing                                11 of 12                  12 of 12
read: erasures of sets 832, 833, 834              10, 10, 11 (fail)         10, 10, 11, as predicted;
                                                                            834 reported bad
R2, one slot-3 failure a set, ten sets            (not run)                 every set corrected, 8 to 10
                                                                            erasures, no overrun
R2, two slot-3 failures a set, ten sets           fail on sets 834, 838     pass; 834 and 838 reported
                                                                            bad with 11, others 10
C2 cycles a set (c2_set_cycles)                   3,209                     3,209
bench runs, rtl_simulation_s                      26.2 s                    33.7 s (load average 8.7)
mutants, all (bar 26 of 30)                       refused (24 in scratch)   24 of 30
mutants, control (bar 14 of 20)                   refused (17 in scratch)   15 of 20
coverage, lines (bar 90 %)                        refused (99.716 % in      99.110 %
                                                  scratch)
coverage, branches (bar 90 %)                     refused (99.055 %)        98.221 %
================================================  ========================  ==========================

The new checks were seen to fail on a planted fault (below).

Mutant survivors
----------------

The six survivors of the first draw are those of bench-05 (the MBIST result register's reset, C2's busy
flag, the deskew port B clock enable, C1's read-mode flag in mode 0, the deskew's MBIST synchroniser and
the deskew BIST enable), for the reasons given there. The first bar stays missed by two. The control
draw has five survivors, two more than bench-05 counted:

- 109, the lane rule of queued rows stuck at 0 in its hold form: it only matters when a slot's
  assignment is held and not built, which no run makes differ.
- 110, the restart of read buffer 1's deadline taken from a stale buffer match. It differs only when
  buffer 1's set has the last verdict before a silence of READ_DEADLINE cycles after a newer set's first
  codeword. A tape that ends with one codeword of the newer set followed by one of the older set would
  show it as a set that never completes. No run was written for it in this step.

Planted fault
-------------

In a scratch copy of the repository (build folder, not committed) the reset value of READ_DEADLINE in
fmt_regs was raised from 768 to 1,400 cycles, so that set 834 waits for one of its late rewrites. The
read run built from that copy fails on both new checks::

    read set 834: erasures 10 bad 0, C2 3209 cycles
    ERROR 753493.1 ns: read set 834: 10 erasures, 11 predicted from the positions written
    ERROR 753493.1 ns: read set 834: 11 erasures predicted, beyond C2, but not reported bad (READ_STATUS 0, set_bad 0)
    BENCH FAIL

Not run or not checked
----------------------

- Mutant survivors were analysed but no new tests were written against them, so the first bar is
  still missed.
- scripts/long_runs.sh itself was not run, because it builds on 8 threads.

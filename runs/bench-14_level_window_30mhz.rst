Level window with the read lanes at 30 MHz
==========================================

The interface note (Read mode) guarantees the read case of bench-13 for lanes at 30 to 60 MHz, but
``+test=read_level`` read the tape at 60 MHz only. A one-line change to the RTL that narrows the level
window to about 2 core cycles (``since_full_q <= since_full_q - 6'd1`` in fmt_deskew, where the RTL
counts up) passed that run, although a set that loses its level row is reported at the pins with one
erasure more, and marked bad when that makes 11.

Cause
-----

Codewords that end on the same bit are written to the deskew buffer in the order of their write turns,
one turn per lane cycle, and each is marked full when its last word is written. In read_level the level
group is lanes 13, 14, 15 (set n+1) and lane 0 (set n), on turns 5, 6, 7 and 0, so in every phase
consecutive marks of the group are one lane cycle apart. At 60 MHz that is 1.92 core cycles, and the
level row's slot is marked 1 or 2 cycles after the mark before it. With the changed counter,
since_full_q goes 1, 0 and then stops at 63, so a mark 1 or 2 cycles after another is still level and
the 60 MHz run cannot tell the two windows apart. At 30 MHz a lane cycle is 3.83 core cycles, the gap
is 3 or 4 cycles, and only a window wider than that keeps the set open for its level row.

A trace of the full marks (a monitor in a scratch build, not kept) shows the order and the gap before
lane 0's mark, the same for every level group of a read:

============  ===================  ======================  ======================
lead (bits)   order of full marks  lane 0 gap at 60 MHz    lane 0 gap at 30 MHz
============  ===================  ======================  ======================
400           14, 15, 0, 13        2 cycles                3 or 4 cycles
401           15, 0, 13, 14        2                       3 or 4
402           0, 13, 14, 15        first                   first
403 to 407    13, 14, 15, 0        1 or 2                  3 or 4
============  ===================  ======================  ======================

Bench run
---------

``+test=read_level`` now plays the tape at ``+rl_period_ns`` (16.666 ns by default, as before), prints
the rate in its summary line, and scales its watchdog with the lane period. The geometry checks and the
verdicts are unchanged. scripts/read_level.sh (``make read-level``, in CI) builds the bench once and runs
it twice, at 60 MHz (``build/read_level/read_level_60mhz.log``) and at 30 MHz
(``build/read_level/read_level_30mhz.log``). Each run passes only with BENCH PASS as its last line, no
error line, and ``READ LEVEL summary: 8 leads read at <rate> MHz, failing: none``; each has a 600 s
limit. The script prints a line for each rate and fails if either run fails. Its judgement was seen to
fail on stand-in benches that gave BENCH PASS without the summary line, a summary at the wrong rate, a
crash, a hang past the limit, and no binary at all. The build takes ``BUILD_JOBS`` threads (8 by
default).

On the committed RTL (last changed in commit 33272ee) both runs pass. On a copy with the narrowed
window the 60 MHz run still passes and the 30 MHz run fails at 6 of the 8 leads::

  READ LEVEL lead 400 set 11121: 9 erasures predicted, 10 reported, bad 0
  READ LEVEL lead 400 set 11122: 10 erasures predicted, 11 reported, bad 1
  ERROR 1555506.3 ns: lead 400: read set 11122 has 11 erasures, 10 predicted from the positions written
  ERROR 1555506.3 ns: lead 400: read set 11122 with 11 erasures marked bad (READ_STATUS 1, set_bad 1)
  TIMELINE cycle 53426: set 11122 set_complete, 866 cycles after set 11123 first codeword (READ_DEADLINE 768)
  READ LEVEL summary: 8 leads read at 30 MHz, failing: 400 403 404 405 406 407
  READ LEVEL 30 MHz: FAIL (see build/read_level/read_level_30mhz.log)
  READ LEVEL FAIL

Set 1 (11121) and set 2 (11122) in the table are the sets of bench-13 whose only live row in the shared
slot is the level row. Sets 3 and 4 end level too, but each also has a row on lane 2 among the codewords
that end first, whose verdict restarts its deadline, so they keep their level row with either window.
Sets 0, 3, 4 and 5 matched their predicted counts (9, 9, 9, 8) in every run, and no run had an overrun.

=========  =======  ============  ================  =======================  ==========
RTL        lanes    lead (bits)   set 1, erasures   set 2, erasures          result
=========  =======  ============  ================  =======================  ==========
33272ee    60 MHz   400 to 407    9 (9 predicted)   10 (10), corrected       BENCH PASS
33272ee    30 MHz   400 to 407    9 (9 predicted)   10 (10), corrected       BENCH PASS
narrowed   60 MHz   400 to 407    9 (9 predicted)   10 (10), corrected       BENCH PASS
narrowed   30 MHz   401, 402      9 (9 predicted)   10 (10), corrected       pass
narrowed   30 MHz   400, 403-407  10 (9 predicted)  11 (10), marked bad      BENCH FAIL
=========  =======  ============  ================  =======================  ==========

On the committed RTL at 30 MHz, set 2 completes 1,578 (lead 402) to 1,762 cycles (403 to 407) after set
3's first codeword, READ_DEADLINE after its level row's verdict. With the narrowed window it completes
865 or 866 cycles after it at the failing leads, on the deadline that set 3's first verdict starts. At
lead 402 lane 0 is marked first, and at lead 401 its verdict comes 864 cycles after set 3's first
codeword, a few cycles before that deadline, so those two leads pass on either RTL.

The bench alone takes 11.8 s at 60 MHz and 19.7 s at 30 MHz in Verilator. ``make read-level`` with
``BUILD_JOBS=4`` took 11 minutes 9 seconds from an empty build folder, most of it the build, and 31 s
with the build current.

Not checked
-----------

- The run bounds the window from below only. Consecutive marks of the level group are one write turn
  apart, so a window of 4 cycles or more passes at 30 MHz; the full 27 cycles that the plan (Read) counts
  (a level codeword seven turns after the one before it) is not built.
- Lane rates between 30 and 60 MHz other than the two ends, and a level group that holds an older set's
  rewrite rather than its normal row.
- The twelve sign-off runs were not rerun. The bench change touches only read_level and its watchdog.
- The other CI runs were not run on the narrowed window.

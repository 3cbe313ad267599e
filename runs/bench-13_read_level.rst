Read guarantee with a set's last row level with codewords of the next set
=========================================================================

The interface note (Read mode) guarantees that every set is corrected with two lost tracks, at most one
rewrite a set, lanes at 60 MHz and the default READ_DEADLINE, for a track skew below 175 bits when no
codeword of a set is received behind more than eleven codewords of the next set in the slot they share.
A set's last live row that ends on the same bit as codewords of the next set is inside that guarantee,
and probe-13 had seen such a row decoded past the deadline. The new bench run ``+test=read_level``
builds the case on purpose, and it failed on the RTL of commit 1266909.

Cause
-----

A lane's last word waits up to 7 lane cycles for its SRAM write turn, and the deskew buffer marks the
slot full when that word is written. Codewords that end on the same bit were therefore queued for C1 in
write-turn order, not in any order of sets. An older set's codeword could go behind every codeword of
the next set that ended with it, and the deadline started by the next set's first verdict closed the
older set before that row's verdict. The plan's count (11 x 66 = 726 cycles against 768) counts only the
codewords received ahead. In a trace of the failing run, set 2's row on lane 0 was decoded after all
13 of set 3's codewords of that slot, and the set closed 767 cycles after set 3's first verdict, 5
cycles before the row's verdict.

Repair
------

The deadline no longer closes a set while C1 still has a level codeword to take or decode (commit
33272ee). fmt_deskew marks a slot level when it is marked full within 32 core cycles (LEVEL_WINDOW) of
another, and raises dsk_level_busy while a level slot heads the fresh queue or is held by C1. fmt_set_ctrl
completes a set on its deadline only while dsk_level_busy is low. The interface note (Read mode) and the
plan (Read; Erasures with lost tracks and rewrites, in-time rows) state the rule and the count. The
repair does not depend on which set a codeword belongs to, so it holds for any group of codewords that
end together, whether the older set's codeword is a normal row or a rewrite. The cost is a completion
later by at most the decode of the rest of that slot's group (about 90 cycles with no skew).

Bench run
---------

``+test=read_level`` (tb/aalborg_fmt_tb.sv, commit cf39aac, written from the interface note) writes six
sets through the chip's write path. The row at queue position 54 of the first set and 53 of every later
set but the last carries 9 symbol errors, so C1 cannot correct it, and its rewrite goes out at lane 0 of
the next set's second slot. It then reads the tape with tracks 1 and 12 silent and lanes 0, 13, 14 and
15 174 bits behind the others, once for each lead of 400 to 407 bits before the first codeword, each
playback starting on a fixed phase of the lane clock. Before any read it checks the geometry as a bench
error: the first set spans 64 positions and every later set 65, no set has more than 10 erasures
predicted, no codeword is behind more than 11 of the next set, and set 2's last live row (position 192,
lane 0) is behind exactly 10 and level with 3 codewords of set 3. For every set and lead it checks the
set number, READ_STATUS erasures against the count predicted from the positions written, bad
(READ_STATUS and IRQ_STATUS.set_bad), the drained data, READ_STATS and IRQ_STATUS.overrun.

=============  ======================  ======================  ==========================
lead (bits)    set 1, erasures         set 2, erasures         result
=============  ======================  ======================  ==========================
1266909 RTL
400 to 402     9 (9 predicted)         10 (10), corrected      pass
403 to 407     10 (9 predicted)        11 (10), marked bad     BENCH FAIL
33272ee RTL
400 to 407     9 (9 predicted)         10 (10), corrected      BENCH PASS
=============  ======================  ======================  ==========================

Sets 0, 3, 4 and 5 matched their predicted counts at every lead on both RTLs, and no lead had an
overrun. Set 1 has the same shape as set 2 and lost its level row too, which left it correctable. The
failing leads are 5 of the 8 write-turn phases, those in which lane 0 is written after lanes 13 to 15.
The run takes 18 s in Verilator. Its geometry differs from the first description of the case in one
respect: the chip places each rewrite at lane 0 of the next set's second slot (positions 80, 144, 208,
272 and 336), because a rewrite takes the first position of the slot that it may use.

Other runs on the repaired RTL
------------------------------

- Unit benches deskew and set control: BENCH PASS (the deskew's known MBIST-entry miss is listed as
  before).
- The twelve earlier sign-off runs, long runs R2 (one and two failures a set) and R10: BENCH PASS. In R2
  sets complete 895 to 1,609 cycles after the next set's first codeword, with no overrun.
- probe-13's 48 runs (``+test=read_behind``, behind 9 to 11, both write configurations, seeds 1 to 8):
  BENCH PASS, and all 288 sets read report the erasures that their positions predict, where the RTL of
  1266909 gave one more in 3 runs.
- ``signoff run --only lock,design,bench`` (the twelve runs): 17 of 17 items; ``--only
  coverage,mutants``: lines 99.22%, branches 98.38%, mutants 26 of 30 and 17 of 20 with the same
  survivors as before (7, 17, 21, 29; 90, 103, 104).

read_level is not in sign-off's run list, which takes twelve runs at most and 40 s for all of them
together (the twelve took 30.9 s in bench-12). A 13th run failed sign-off's design check (signoff-26),
and the read run with one lead of read_level appended after its own reads failed at the second write,
whose rows all came back for rewrite. scripts/read_level.sh (``make read-level``, in CI) builds the
bench as scripts/long_runs.sh does and runs ``+test=read_level``; it passes only on BENCH PASS with all
8 leads passing. Its judgement, run on the log of the RTL of 1266909, prints ``READ LEVEL FAIL``; on
the repaired RTL the script printed ``READ LEVEL PASS`` in 16 minutes 43 seconds on a shared machine,
most of it the build.

Not run: level codewords with lanes below 60 MHz, and a level group that holds an older set's rewrite
rather than its normal row.

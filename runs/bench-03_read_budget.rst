Read-back with lost tracks and rewrites: the read buffer budget
===============================================================

The bench's read run writes sets with two forced failures in the last slot
of every set, then reads them back at a 60 MHz lane rate with tracks 3 and
11 lost, a full-rate host and the default READ_DEADLINE. The interface note's
guaranteed case says every set is corrected (8 erasures from the lost tracks
plus at most two late rows) without an overrun. Three attempts missed it.

==========================================  ==========================================
attempt                                     result
==========================================  ==========================================
READ_DEADLINE 2,560 after the next set's    the second set overran: 26 overruns, 23
first codeword                              erasures (scratch run with a reset
                                            work-round for write idle)
READ_DEADLINE 768 after the C1 verdict of   set 833: 11 erasures; its row 62, pushed
the next set's first codeword               into set 834's first slot by rewrites,
                                            was decoded 9 cycles after the deadline
deadline re-armed by the set's own          sets 832 and 833 corrected with 10
verdicts, and a codeword of a set with no   erasures each; set 834: 11 erasures and
free read buffer deferred back to the       3 overruns
deskew instead of stalling C1
==========================================  ==========================================

Timeline of the last attempt (commit efe906f, bench timeline lines)::

    TIMELINE cycle 18253: set 834 first codeword on the read lanes
    TIMELINE cycle 18675: set 832 last word drained, buffer needed by set 834 at cycle 18328 by the plan's budget (margin -347)
    TIMELINE cycle 19676: set 833 set_complete, 1423 cycles after set 834 first codeword (READ_DEADLINE 768)
    TIMELINE cycle 26103: set 835 first codeword on the read lanes
    TIMELINE cycle 27100: set 833 last word drained, buffer needed by set 835 at cycle 26178 by the plan's budget (margin -922)
    TIMELINE cycle 29012: first overrun, seen on the irq pin

Cause
-----

Rewrites move each set boundary into a slot. The older set's last rows then
share a slot with the next set's first codewords, and the decoder takes up
to 15 x 117 cycles to reach them, so the set completes up to about 1,800
cycles later than the plan's no-rewrite budget (plan, Read). The host drain
of 6,955 cycles and the C2 start of about 470 cycles (erasure setup and the
first pair) come on top, and the buffer is then free 350 to 920 cycles after
the next-but-one set needs it. The margin shrinks from set to set until the
deskew buffer overflows.

The figures that limit it are C1's 117 cycles a codeword in read mode (one
codeword held at a time) and the C2 start latency. A C1 that overlaps the
pass-2 writes of one codeword with pass 1 of the next (88 cycles a codeword,
as the plan first budgeted) would give back about 460 cycles a slot. That is
the next design step; it changes C1 and the deskew handshake.

Not affected: the 20-set stream at 60 MHz with two lost tracks and two rows a
set spoiled beyond C1, but no rewrites (long run R10), passes with no overrun
and c2_set_cycles 3,209.

C1 with overlapped reread and write-back: the read run
======================================================

The read run of bench-03 missed the guaranteed case because C1 held one
codeword at a time and took 117 cycles for each correctable codeword in read
mode (first stream, decode, answer, reread), 95% of a slot at 60 MHz. Sets
completed up to 2,813 cycles after the next set's first codeword (R2), the buffer
came free too late for the next-but-one set, and the deskew buffer overflowed.

Fix
---

C1 now works on three codewords in read mode: the first stream of one, the
decode and answer of the one before, and the reread and write-back of the one
before that. The error locations and values move to pass-2 registers when a
decode is complete, and the header fields of the codeword being loaded move to
the verdict outputs with its last word. Streams follow each other on the
deskew read port without a gap (a start is accepted on the last word's
address). The row buffer is filled at its first free entry and drained from
entry 0, so the 56 pair writes start with the first corrected word and run
beside the next codeword's first stream. The next reread waits until they are
done.

The deskew buffer lets C1 hold up to three codewords. The offer is the first
queue entry behind the held ones, and reread, release and defer act on the
oldest. C1 releases or defers a codeword only after the reread of an older one
has ended, so set control needs no change. Write mode keeps one codeword at a
time with the same pulse timing, and the verdict still comes 35 cycles after
the last word.

A lane reset that cuts a reread no longer leaves set control's count of pending
writes stuck: a row whose first word was in runs out its 56 writes, and a row
cut before it starts them when the stream is taken as lost.

Results
-------

Commands: ``signoff run signoff/aalborg_fmt.toml --only lock,design,bench
--out build/so_bench``, ``scripts/long_runs.sh`` and ``make -f tests/unit.mk
unit``. The before figures are the bench binary of commit 775e8b4 run with
the same arguments.

=============================================  ==================  ==================
figure                                         before (775e8b4)    after (aeb6df7)
=============================================  ==================  ==================
C1, read mode, correctable (unit bench)        117                 65.8 (longest 66)
C1, read mode, words 1 cycle after the start   111                 63.8
C1, read mode, 70% write grants                (no phase)          89.1
C1, write mode (unit bench, longest)           79                  78
verify verdict latency (bench)                 35                  35
write_set_cycles (bench)                       8,320               8,320
read run: set 833 complete after 834's first   1,423               1,184
read run: set 834 complete after 835's first   1,907               1,562
read run: erasures of sets 832, 833, 834       10, 10, 11          10, 10, 11
read run: overruns                             3                   0
R2: sets with more than 10 erasures            5                   2 (834, 838)
R2: overruns                                   10                  0
R2: latest completion after the next set's     2,813               1,653
first codeword
R10: result                                    pass, no overrun    pass, no overrun
=============================================  ==================  ==================

The write-mode unit figure before is one cycle longer because the earlier
bench model offered the next codeword a cycle after the deskew does.

The bench's own margin line still uses 16 x 117 cycles for C1, so it reads
-683 for set 833 (was -922) although nothing overflows.

What still fails
----------------

The read run and R2 still fail, on sets 834 and 838 only::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    OPEN  bench        15 of 16 items passed, 73 s
            fail run/test=read: BENCH FAIL, after: ERROR 733133.1 ns: read set 834: 11 erasures, bad 1, in the guaranteed case (2 further late rows)
    figures: bench_write_set_cycles=8320 bench_verify_latency_cycles=35

    FAIL r2_read: +test=read +sets=10 (see build/long/r2_read.log)
    ERROR 1761213.1 ns: read set 834: 11 erasures, bad 1, in the guaranteed case (2 further late rows)
    ERROR 1761213.1 ns: read set 838: 11 erasures, bad 1, in the guaranteed case (2 further late rows)
      TIMELINE no overrun
    PASS r10_read_stream: +test=read_stream +sets=20 +rl_period_ns=16.666

These sets lose nine rows to the two dead tracks, not eight. Rewrites of the
sets before them move the rotation by two lanes in the middle of the set, so
its 64 rows span five slots and cover nine positions on tracks 3 and 11 (rows
7 and 15 in the first slot, rows 13, 21, 29, 37, 45, 53 and 61 after the
shift). The bench's own lower bound for set 834 is 9 erasures before any late
row. With the two slot-3 rows whose good copies come 1,947 and 3,965 cycles
after the next set's first codeword, the set has 11 erasures, one more than C2
corrects, whatever the decoder's speed. The guaranteed case in the interface
note (two lost tracks as 8 erasures, plus two further rows) does not hold for
such a set, so the statement or the bench's read scenario has to change.

A longer deadline was tried in a scratch copy (READ_DEADLINE 1,400, within
the plan's new bound of 1,804 at 60 MHz): set 834 then completes with 10
erasures, but sets complete later and R2 overruns from set 835 on (23
overruns). The default of 768 stays.

Checks
------

- C1 unit bench: new phase read_correctable_slow_grant, streams of different
  codewords back to back, up to three codewords held, a pulse on any but the
  oldest held codeword is an error, and the write-back of one row must overlap
  the next codeword's words in every read phase with go answers (2,130 writes
  in read_correctable). Lane resets between the take and 150
  cycles after it also cut rereads and pending takes.
- Planted faults in a scratch copy of fmt_c1_dec, each failing the C1 unit
  bench: the pass-2 correction compared the decoder's own locators instead of
  the pass-2 copy (631 errors, first ``case 244 pair 23 data 9c98, expected
  5098``), and a pass-2 word that arrives in the cycle a pair write shifts the
  row buffer went to the entry above (10,440 errors, first ``case 243 pair 19
  data 0000, expected ba19``).
- Deskew unit bench: the C1 model takes the next offer while it holds a
  codeword (175 times), and rereads of the older one return its words.

Not checked: synthesis and timing of the new logic in the flow. A generic
gate count (Yosys, two-input gates and muxes) gives 7,299 cells for C1
against 6,016, with 1,548 flops against 1,389. The longest path is unchanged
(25 levels against 26, the key equation), and the read-bank grant now reaches
7 levels in C1 against 4.

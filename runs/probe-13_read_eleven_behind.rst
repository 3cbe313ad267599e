Read guarantee with a late codeword behind nine to eleven codewords of the next set
==================================================================================

The interface note (Read mode) guarantees that every set is corrected with two lost tracks, at most one
rewrite a set, lanes at 60 MHz, the default READ_DEADLINE and a full-rate host. This holds for a track
skew below 175 bits when no codeword of a set is received behind more than eleven codewords of the next
set in the slot they share. The plan (Read, Erasures with lost tracks and rewrites) counts eleven decodes
of 66 cycles against the deadline of 768. The bench's full-skew read reaches only eight codewords ahead.
This probe reaches nine, ten and eleven.

Probe
-----

The bench run ``+test=read_behind`` is not in design.json's run list, so sign-off's bench is unchanged.
It writes seven sets with the full-skew read's write side (gap 1,000 bits, one forced failure a set),
from a set number drawn from ``+seed``. The read keeps tracks 12 and 13 silent and puts 174 bits of skew
on lanes 0 to 13 - N and none on the others, for ``+behind=N``. A set's last codewords on the skewed
lanes then arrive behind exactly N codewords of the next set, and the probe checks this count with the
same rule as the full-skew read. It also counts the next set's codewords that end on the same bit
(level). The seed moves the playback start by up to 63 bits.

Two write configurations were run:

- late_slot: one slot-3 row of every set fails and is rewritten in the next set. The first set shares
  no slot with the second, and the codewords of every later next set are deferred at their first decode
  (54 cycles), because both read buffers are held while the older set drains.
- early_row (``+early_rewrite=1``): row 5 of the first set fails and is rewritten in its own slot 3, and
  the later sets fail as in late_slot. The first two sets then share a slot while a read buffer is free,
  so the next set's codewords are stored, at 64 to 66 cycles a decode. This is the case the plan counts.

tb/read_behind_trace.sv is bound into set control by the probe build alone. It prints every read-side
answer and every set completion with its missing rows. scripts/read_behind_probe.sh builds as
scripts/long_runs.sh does, on 4 threads, into build/probe, and runs each configuration for seeds 1 to
8, four runs at a time::

    verilator --binary --timing --timescale 1ns/1ps -j 4 ... --top-module aalborg_fmt_tb \
      ... design.json files ... tb/read_behind_trace.sv
    build/probe/obj/bench +verilator+seed+S +seed=S +test=read_behind +behind=N +early_rewrite=E +period_ns=8.695

Results
-------

Forty-eight runs, six sets read in each. Erasures are READ_STATUS figures over all sets of a
configuration. "First own verdict" is the cycle of a set's first verdict after the next set's first
verdict, from the trace, for the sets that have a codeword behind N.

=========  ==========  ===========  =====  ===========  ==========  =========  ========================
behind     write       seeds        bad    erasures     overruns    result     first own verdict
=========  ==========  ===========  =====  ===========  ==========  =========  ========================
9          late_slot   1 to 8       0      8 to 9       0           8 of 8     +486 to +706
9          early_row   1 to 8       0      7 to 9       0           7 of 8     +580 to +778 (seed 2)
10         late_slot   1 to 8       0      8 to 9       0           8 of 8     +540 to +706
10         early_row   1 to 8       0      7 to 9       0           7 of 8     +646 to +778 (seed 2)
11         late_slot   1 to 8       0      8 to 9       0           8 of 8     +594 to +706
11         early_row   1 to 8       0      7 to 9       0           7 of 8     +712 to +778 (seed 2)
=========  ==========  ===========  =====  ===========  ==========  =========  ========================

Every set was corrected and drained as written, and no run had an overrun. The three early_row runs at
seed 2 fail the probe's erasure check::

    READ BEHIND set 32834: behind 11, level 2, shifted by 1, 8 rows on lost tracks, 0 late, 8 erasures predicted, 9 reported, bad 0
    ERROR 1223993.1 ns: read set 32834 behind 11: 9 erasures, 8 predicted from the positions written

The trace shows why. Set 32834's row 61 sits on lane 0 of slot 4, level with rows 13 and 14 of set 32835
on lanes 1 and 2. The deskew took lane 2 ahead of lane 0, as the interface allows for codewords that end
within 32 cycles of each other::

    TRACE ... cycle 91316: verdict set 32835 row 0 track 4 original: stored, new buffer
    TRACE ... cycle 92028: verdict set 32835 row 14 track 2 original: stored
    TRACE ... cycle 92083: buffer 0 set 32834 complete, deadline running at 768, 9 rows missing: 10 11 26 27 42 43 57 58 61
    TRACE ... cycle 92094: verdict set 32834 row 61 track 0 original: not stored
    TRACE ... cycle 92160: verdict set 32835 row 13 track 1 original: stored

Row 61 was decoded behind twelve stored codewords of the next set, 778 cycles after the first, and the
deadline had closed the set 11 cycles earlier. The same row is lost with nine and ten ahead, where three
and two level codewords go first. The set still had only nine erasures, since the first set has no late
rewrite. With eleven strictly ahead and none level, stored decodes were not reached: in the first pair the
older set has one codeword in the shared slot, and with 174 bits on its lane the next set's codewords on
the other skewed lanes end level with it.

In every other run a set's first verdict after the next set's first came by +712 cycles, 56 before the
deadline, so the RTL held the count as the plan states it in the runs made. A codeword level with next-set codewords is not behind them by the
note's wording, yet it can be decoded after them. Twelve stored decodes exceed the deadline. A set with
nine rows on lost tracks and one late row would then reach 11 erasures and be marked bad. No run built
that case.

Not run or not checked
----------------------

- A stored pair with eleven codewords strictly ahead and none level. This would need the older set's
  codeword to end one bit ahead of the next set's codewords on the other skewed lanes. The bench change
  for it was begun, never built, and taken out.
- A bad set from a level codeword, which would need a set with nine rows on lost tracks, a late row and
  a free read buffer, as in a stream after a pause long enough to drain a set.
- Lane rates other than 60 MHz, READ_DEADLINE other than 768, a stalling host, and lost tracks other than
  12 and 13.
- Seeds vary only the set number (so the failed row and its lane), the playback start and the X
  initialisation. Eight seeds a configuration prove nothing beyond those runs.
- The default bench run ``+test=read`` was run once with the probe build (BENCH PASS, eight ahead at full
  skew). Sign-off's bench, coverage and mutants were not run on this commit.

After the probe was merged at 13637b1, ``signoff run signoff/aalborg_fmt.toml --only lock,design,bench``
passed (bench 17 of 17, the same figures). Coverage and mutants were not run again on it.

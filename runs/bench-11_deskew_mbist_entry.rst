MBIST entry in mid-traffic: a blocked last word still fills its slot
====================================================================

When mbist_active rises, fmt_deskew blocks port A at the SRAM's MEN pin from the next core cycle
(porta_block_q). The read lanes stop later, because their hold comes through a two-flop synchroniser on
rl_clk, and a lane word that is already in its output register or waiting for its write turn reaches
a_men_q up to about eleven lane cycles after the entry. Such a word is lost, which the interface note allows for
a codeword being received when mode 3 is entered. The slot's fill toggle, however, follows a_men_q and
not the blocked pin. When the lost word is word 31, the slot is marked full and queued to C1 with the
word 31 of the codeword that used the slot before. This had been found by reading the RTL and had never
been simulated. The RTL is that of commit 07f169f (frozen) and was not changed.

The case
--------

We added an MBIST sweep to the deskew unit bench, after its existing stream and MBIST runs. It runs once
with rl_clk at 60 MHz and once at 57.5 MHz, which is exactly half the core clock.

- Every lane sends 292 codewords with 203 zero bits between them. The lane skews are 0 to 7 bits, chosen
  so that the eight lanes of each SRAM meet their write turn at all eight distances from the entry.
- There are 72 entries per clock. Entry i comes on a core edge between 4 bits before and 19 bits after
  the last bit of lane 0's codeword 2 + 4i, in steps of one lane bit and a third of a lane period.
  mbist_active falls between 6 bits before and 12 bits after the end of the sync mark of codeword 4 + 4i,
  so codeword 3 + 4i arrives wholly in MBIST.
- At 57.5 MHz the lane edges keep their place against the core edges, so they are first set 300 ps after
  a core edge and then moved by 725 ps after every entry, which gives twelve phases over a core period.
  At 60 MHz the phase drifts by itself.
- mb_en stays low, so port B reads the SRAM during MBIST and every offer can be judged. The C1 model
  takes codewords in every mode, as fmt_c1_dec does.

The checks are made against what each lane sent. A codeword that arrives in MBIST must not be offered.
A codeword that ends more than 14 lane periods before an entry, or whose sync mark ends more than 4 lane
periods after an exit, must be offered. Codewords in between may be lost. Every offer must carry exactly
the words that the lane sent. The one listed exception is a codeword of an entry whose word 31 alone
differs. The sweep must reach both sides of every entry and exit (codewords kept and lost), and a probe
on port A must see at least one word 31 write blocked. Every stale offer must come with such a write.

Result
------

``make unit-deskew`` in the worktree passes, with the miss listed. From build/unit/deskew.log::

    KNOWN MISS 867378172: MBIST entry at 60 MHz, lane 0 codeword 18 offered with word 31 7fe5a725, lane sent 2f8aa9ac, entry 5.5 ns after its last bit
    KNOWN MISS 6861287484: MBIST entry at 57.5 MHz, lane 0 codeword 18 offered with word 31 f4319f70, lane sent 4045c0af, entry 1.1 ns after its last bit
    FIGURE deskew_mbist_stale_window 60 MHz: entry -6.2 ns to 191.3 ns after the codeword's last bit
    FIGURE deskew_mbist_stale_window 57.5 MHz: entry -8.3 ns to 196.8 ns after the codeword's last bit
    KNOWN MISS: MBIST entry, a slot whose word 31 write the port A block kept out is offered with its old word 31 (404 codewords at 60 MHz, 402 at 57.5 MHz)
    BENCH PASS

========================================  ===============  ===============
figure                                    60 MHz           57.5 MHz
========================================  ===============  ===============
entries                                   72               72
port A writes blocked (word 31)           404 (404)        402 (402)
entry: codewords kept whole               282              286
entry: codewords lost                     336              336
entry: offered with a stale word 31       404              402
exit: codewords kept whole                212              212
exit: codewords lost                      22               24
arrived in MBIST (offered)                1,726 (0)        1,728 (0)
other offers that differ                  0                0
========================================  ===============  ===============

So a slot is queued whose words differ from what the lane received, at both clock ratios, whenever the
entry falls between about half a lane bit before and eleven and a half lane bits after the codeword's
last bit is driven, and the lane's write turn comes after the block. Every blocked write was a word 31,
and every one of them gave a stale offer with words 0 to 30 right. Stale words repeat across trials
(lane 0 offered 7fe5a725 three times), because a slot whose word 31 is blocked keeps the old word for
the next blocked codeword too.

At the exit nothing differs. The lanes are released two lane edges after mbist_active falls and write
word 0 of a codeword only when its 32nd bit is in, long after the block has ended five core cycles after
the exit.

The existing part of the bench passes as before. Its own figures moved a little (277 codewords delivered
against 278, 52 overruns against 49). A scratch build of the previous bench with only the lane clock
generator rewritten, as the sweep needs it (variable half period and a one-time stretch), gives the same
moved figures, and one with only an idle process added gives the old ones.

What the interface allows
-------------------------

The interface note (MBIST) says that codewords arriving in mode 3 are neither stored nor decoded, and
that a codeword being received when mode 3 is entered or left may be lost. Loss is the only outcome it
allows besides the codeword itself. An offer that carries a word the lane never received is neither, so
the deskew breaks the rule at its boundary. The bench keeps the case as a failing one and lists it: the
stale offers print KNOWN MISS lines (the first three per clock and a summary), make shows the summary
line, and BENCH PASS depends only on the other checks. If the miss stops showing, the bench fails, so the
list has to follow the RTL.

What a user can see at the pins
-------------------------------

We read fmt_mbist, fmt_c1_dec, fmt_set_ctrl and fmt_regs, and ran the sweep once more in a scratch copy
with mb_en following mbist_active, as it does in the chip.

- fmt_mbist drives mbist_active from mb_en, so in the chip BIST_EN of both deskew ports is set from five
  core cycles after the entry until one cycle after the exit. While it is set, port B ignores its
  functional enable and holds its output. In the scratch run no offer carried a stale word 31, and 1,562
  offers had a word 0 that matched no header sent. C1 therefore decodes held data for every codeword it
  reads in mode 3, the stale slot included.
- fmt_c1_dec takes and decodes codewords in every mode. Outside read mode fmt_set_ctrl takes every
  verdict on its write side, and a verdict reaches the row table, the dead-lane count and FAIL_LOG only
  when its set is that of a write buffer in stream or verify and its pass equals PASS. Mode 3 is entered
  only while write_idle and read_idle, so no write buffer is live, and the read side answers only in read
  mode. The verdict is dropped and C1 releases the slot.
- VERIFY_LATENCY is updated by every verdict, in any mode, but C1 gives every verdict 35 cycles after
  the last word, so it reads as after any other codeword.
- C1 reaches the stale slot after the exit only when many codewords ended together before the entry.
  Port B then reads the SRAM, and the wrong bytes are 124 to 127, the last four C1 parity bytes.
  RS(120,112) corrects these four symbols exactly, so the verdict reports up to four corrections of a row
  that is otherwise right, and the read buffer takes only the row's 112 data bytes in any case. Mode 3
  leaves only to mode 0, where the verdict is dropped as in mode 3. Mode 1 or 2 needs another SPI frame
  (at least 328 core cycles), so in the worst case (16 codewords queued at C1's 78 cycles each outside
  read mode) the verdict can fall in read mode. The row is then stored with the bytes the lane sent. In
  write mode no buffer is live until the host has filled a set, so the verdict is dropped.

We found nothing a user could tell apart from a codeword lost at the entry or received whole: no
interrupt, FAIL_LOG entry, DEAD_LANES bit or READ_STATUS change, and VERIFY_LATENCY as after any verdict.
This rests on reading the RTL and on the scratch unit run, not on a top-level run.

The sign-off configuration waives the crossing from the lane-side port A registers to the SRAM in mbist
mode on the ground that u_mbist_sync holds every lane, so those registers do not change. The sweep shows
a_men_q still rising with the block set for up to about eleven lane cycles after the entry. A_MEN is
held low by porta_block_q in that time, as the same reason states, so nothing is written, but the
reason's first sentence does not hold for those cycles. The configuration was not changed.

Runs against bad variants
-------------------------

Each variant was a small edit of rtl/fmt_deskew.sv in a scratch copy outside the repository, built and
run with the same Verilator options as the make rule.

- Lanes not held in MBIST (the receivers' enable tied high). The block then keeps out every word that
  arrives in MBIST while the slots still fill::

      ERROR 6458784428: MBIST sweep at 60 MHz: lane 0 codeword 8 arrived in MBIST and was offered
      FIGURE deskew_mbist_arrived_in_mbist 60 MHz: 1726 codewords, 574 offered
      ERROR 6458784428: MBIST sweep at 60 MHz: entry or exit not swept across (282 and 234 kept, 0 and 0 lost)
      BENCH FAIL (3872 errors)

- Port A block held 80 core cycles after the exit (mbist_delay_q lengthened), so word 0 of a codeword
  caught at the exit is kept out and the slot is offered under the header of an older codeword::

      FIGURE deskew_mbist_exit 60 MHz: 0 codewords kept, 234 lost
      ERROR 6458784428: MBIST sweep at 60 MHz: lane 0 codeword 4 lost away from the MBIST entry and exit
      ERROR 6458784428: MBIST sweep at 60 MHz: lane 0 codeword 13 offered 2 times
      BENCH FAIL (1794 errors)

- Fill toggle taken from the blocked pin (a_men_pin in place of a_men_q). The codewords are then lost,
  as the interface allows, and only the list check fails::

      FIGURE deskew_mbist_entry 60 MHz: 282 codewords kept, 740 lost, 0 offered with a stale word 31
      ERROR 12696120868: the listed MBIST entry miss did not show; if the RTL has changed, take it off the list
      BENCH FAIL (1 errors)

The third variant is a possible fix for a later revision. The slot then stays free and the lane's next
codeword takes the other slot.

Not run
-------

- No top-level run. The top-level bench's mbist run plays a tape while MBIST is entered, but its entry
  falls on a word 31 only by chance, and placing it there needs an SPI frame timed from the lane state.
  We judged that too costly for this question, so the pin-level findings above rest on reading the RTL
  and on the scratch unit run with mb_en following mbist_active.
- The case was not run on a netlist, and sign-off's bench, coverage and mutant checks were not run,
  because they do not include the unit benches.
- MBIST with a March test running during the sweep was not run. The test rewrites both SRAMs anyway.

Aalborg-FMT specification
=========================

Aalborg-FMT is the formatter of a 16-track tape drive, built in IHP SG13G2 with a 115 MHz core clock.
On write it takes user data from the host, adds a C2 column code and a C1 row code, and streams rows as
codewords on 16 write lanes. The read heads return every track while it writes, so each codeword is
decoded again (read-while-write, RWW) and failed rows are rewritten. On read it deskews the 16 read lanes,
corrects rows with C1, turns failed rows into erasures and corrects columns with C2 before the host drains
the set. The pins and registers are specified in doc/interface.rst, which the testbench is written from.

Data format
-----------

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - sub-data set (user data)
     - 54 rows x 112 bytes = 6,048 bytes
   * - after C2, RS(64,54) per column
     - 64 rows x 112 bytes
   * - after C1, RS(120,112) per row
     - 64 rows x 120 bytes
   * - codeword on tape
     - 8-byte header + 120 bytes = 128 bytes = 1,024 bits

Both codes are Reed-Solomon codes over GF(2^8) with the primitive polynomial x^8 + x^4 + x^3 + x^2 + 1
(0x11D) and alpha = 0x02. The generator of a code with n - k parity symbols is
g(x) = (x - alpha^0)(x - alpha^1)...(x - alpha^(n-k-1)). The first byte of a codeword is the coefficient
of x^(n-1), data comes first and parity last, and the syndromes are S_j = c(alpha^j) for j = 0 to n-k-1.

- C2 protects each of the 112 columns. Rows 0 to 53 carry data and rows 54 to 63 the C2 parity.
- C1 protects each row: its 112 bytes (columns 0 to 111) followed by 8 parity bytes. It corrects up to
  t = 4 symbols.

The header is eight bytes:

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - H0, H1
     - sync mark 0xE25B
   * - H2, H3
     - set number, most significant byte first
   * - H4
     - bit 7 rewrite flag, bit 6 zero, bits 5:0 row number
   * - H5
     - write-pass number (register PASS)
   * - H6, H7
     - CRC-16 over H2 to H5: polynomial 0x1021, initial value 0xFFFF, MSB first, no reflection, no final XOR

Bits go out MSB first. The pass number lets verification and reading reject codewords of an older
recording, which would otherwise carry a valid CRC, a plausible set number and valid parity.

Lane rotation
~~~~~~~~~~~~~

The stream is a sequence of codeword positions, and position p goes out on lane p mod 16. Sixteen
positions form a slot, which starts on all lanes at once. Without rewrites, row r of set s takes position
64s + (r + s) mod 16 + 16 floor(r/16), so slot k of a set carries rows 16k to 16k+15 and the rows rotate by
one lane from set to set. Losing two tracks then erases 8 rows of every set, which C2 (up to 10 erasures)
corrects. Rewrites change that count, as derived under Read.

A rewrite takes the next free position whose lane is neither the lane that failed the row nor a dead
lane, and the rows queued behind it move up by one position. A rewrite therefore costs one codeword and
never a whole slot. A position with nothing to send carries zeros.

SRAM layout
~~~~~~~~~~~

A set is held in two 512x64 SRAMs: rows 0 to 31 in the first and rows 32 to 63 in the second. Row quad
q = row/4 and column pair p = column/2 select the word at address (q mod 8) x 56 + p, so 448 of the 512
words are used. A word holds four rows of two columns. Byte b = (row mod 4) x 2 + (column mod 2) occupies
bits [63 - 8b -: 8].

- The host writes one row of one column pair a word, as two bytes with a byte mask.
- C2 reads eight symbols of two columns a word.
- A write lane reads the two bytes of its row, and the C1 decoder writes two bytes of a row.

The deskew SRAMs (2P 512x32) hold tracks 0 to 7 and 8 to 15. Track t owns words (t mod 8) x 64 to
(t mod 8) x 64 + 63, two slots of 32 words, and word w of a slot holds codeword bytes 4w to 4w+3 with byte
4w in bits [31:24].

Rates and budgets
-----------------

Write
~~~~~

A write lane sends one bit per period of the 57.5 MHz forwarded clock, so a codeword takes 2,048 core
cycles and a set of 64 codewords on 16 lanes takes 8,192 cycles (71.2 us), which is 84.9 MB/s of user
data. The tape rate of 80 MB/s allows 8,694 cycles a set. The 502 spare cycles pay for 3.9 rewrites a
set, at 128 cycles of set time each. The host fills a set in 3,024 words, 6,955 core cycles at the full
50 MHz, so it keeps ahead of the lanes.

Head gap and verify timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The head gap G is the time from a codeword's last bit on a write lane to its last bit on the read lane.
We design for G up to 1,024 core cycles. The codewords of slot k end together at time T. With track skew
up to one codeword the last of them is held in the deskew buffer by T + G + skew, and the C1 decoder takes
the 16 in turn at 78 cycles each in write mode, with a verdict 35 cycles after a codeword's last word.
The last verdict of slot k is therefore due by about T + G + 16 x 78 + 35, which is T + 2,307 for
G = 1,024 and no skew. Rewrites are placed while the assignment of a slot is built, from 192 cycles before
the slot starts until the assignment is loaded 128 cycles before it. A failed row of slot k therefore goes
out in slot k + 2 when G + skew + 1,283 < 2,048 - 192, that is G + skew below 573 cycles, and in slot k + 3
for G + skew up to 2,621 cycles. The verdict of a rewrite comes before the end of the slot after its own
only when G + skew + 1,283 < 2,048, that is G + skew below 765 cycles, which the write rotation below
needs for last-slot rows. A verdict that comes during the build can take a later position of the slot
being built.

The verify timeout (VERIFY_TIMEOUT, default 6,144 cycles = three slots from the end of a row's slot)
covers the head gap, a skew of one codeword and the decoder queue with margin.

Write buffer rotation
~~~~~~~~~~~~~~~~~~~~~

Three write buffers rotate through the roles filling, streaming and verify. Rows of the last slot of set
s get their verdicts up to G + skew + 1,283 cycles after the slot, and their rewrites go out in slot 1 or
2 of s+1. With G + skew below 765 cycles those rewrites are judged by the end of slot 3 of s+1, so with at
most one rewrite per row the set is released during slot 3 of s+1. The host then has at least the
streaming of s+2 (about 8,000 cycles) to fill it for s+3, against 6,955 cycles at full rate. At G = 1,024
a rewrite sent in slot 2 of s+1 is judged up to 2,307 cycles after that slot, in slot 0 of s+2. Rewrites
also move a set's last rows into the next set's first slot, where a failure of theirs is judged later
still. A row that needs further rewrites keeps its set in verify longer, and the host fill can then stall
and leave positions empty.

Write throughput is guaranteed for up to 3.9 rewrites a set of which none is a repeat rewrite of a
last-slot row, for a head gap of up to 700 cycles. With a full-rate host and rewrites that pass, the rows
at the last three queue positions of every set failing once keep every set within 8,694 cycles up to
G = 700, and exceed it from about G = 850 (at G = 1,000, 8,832 cycles a set and 9,472 for every third set,
whose fill waits for a buffer). At G = 1,024 the last row alone failing can take a set to 8,795 cycles.

Read
~~~~

On read the tape brings a set every 8,192 cycles (7,851 if the lanes run at the full 60 MHz). In read
mode C1 works on three codewords at once: the first stream of one, the decode and answer of the one before,
and the reread and write-back of the one before that. The error locations and values of a codeword move
to the pass-2 registers when its decode is complete, so the decoder is free for the next codeword during
the reread. The deskew read port streams a codeword in 32 cycles and takes the next start on the last
word's address, so a codeword that is written back costs 64 cycles of port time (first stream and
reread). Its 56 pair writes start with the first corrected word and run beside the next codeword's first
stream, and the next reread waits until they are done.

.. list-table::
   :header-rows: 1

   * - C1 case
     - cycles a codeword
     - measured by
   * - read mode, correctable and written back
     - 66 (65.8 on average)
     - C1 unit bench, read_correctable, words 4 cycles after the start
   * - read mode, write grants at 70%
     - 89
     - C1 unit bench, read_correctable_slow_grant
   * - read mode, half of the answers defers
     - 60
     - C1 unit bench, read_defer_sustained
   * - write mode (verify)
     - 78
     - C1 unit bench, write_sustained (longest)

A slot of 16 correctable codewords keeps C1 busy for 16 x 66 = 1,056 cycles, 52% of a slot at 57.5 MHz and
54% at 60 MHz (the decoder that held one codeword at a time took 117 cycles a codeword, 95% of a 60 MHz
slot; run record bench-04). C2 must finish a set within 8,400/N cycles with N = C2_COLUMNS columns at a
time, which at N = 2 is 4,200 cycles. The host drains a set in 6,955 cycles behind C2.

A read buffer is taken when the first codeword of its set has been received, at time A, one slot after
the set starts on tape. The set completes when every row has a good copy, or a deadline D (READ_DEADLINE)
after the later of the verdict of the first codeword of the next set and the set's own last verdict. With
no rewrites the next set's first codeword is received at A + 4 slots. Rewrites move the set boundary into
a slot, and the older set's last codewords of that slot can then be decoded up to 15 x 66 cycles after
the next set's first one; the same rewrites also move the following sets later on tape, so the budget
below is the no-rewrite case and the bench's 60 MHz stream run measures the rest. C2 (at most
3,208 cycles at N = 2) runs ahead of the host drain, so the buffer is free 6,955 cycles after completion,
at A + 4 slots + D + 6,955 at the latest. The next use of the buffer is by set s+2, whose first slot is
received at A + 8 slots. Those 16 codewords can wait in the deskew buffer until the codewords of s+2's
third slot start to arrive at A + 9 slots, and C1 needs 1,056 cycles to take them. Their second slot ends
only at A + 9 slots, so no fresh codeword of s+2 goes ahead of them in that time. No overrun therefore
needs

    4 slots + D + 6,955 <= 9 slots - 1,056, that is D <= 5 slots - 8,011.

With 2,048-cycle slots (57.5 MHz lanes) D may be up to 2,229 cycles, and with 1,963-cycle slots (60 MHz)
up to 1,804. The default D of 768 cycles leaves 1,036 cycles at 60 MHz for the verdict latency, the
drain's start behind C2, track skew and the rewrites that push a set's completion past the next set's
first codeword. In long run R2 at 60 MHz sets complete up to 1,653 cycles after that codeword with no
overrun, while a D of 1,400 overran, so the bound above is not a usable setting when rewrites are
frequent.

C1 holds up to three codewords of the deskew buffer, and reread, release and defer act on the oldest of
them. A codeword is therefore released or handed back only after the reread of an older one has ended.
When the first codewords of a set arrive while both read buffers are busy, set control answers their
verdicts with a defer, and C1 hands each codeword back to the deskew buffer. The deskew buffer keeps the
deferred codewords in defer order and offers one again only when both of these hold:

- a read buffer has been freed since C1 took it (a busy flag of set control falls), or read mode has
  ended, because set control would defer it again otherwise;
- no fresh codeword waits.

An offer stays until C1 takes it, because C1 samples the offered track a cycle before the take. A
deferred codeword is therefore decoded once while both read buffers stay busy, and a decode again never
goes ahead of a codeword that was waiting when it was offered. It can delay a codeword that ends after
the offer by one decode. Fresh codewords cannot starve the deferred ones, since at 60 MHz C1 is busy
for at most 54% of a slot and its queue empties every slot.

Fresh codewords are decoded in completion order, as in write mode, and a first verdict comes at most 100
cycles after the later of the codeword's last bit and the verdict on the codeword decoded before it.
With C1 free, the lane needs up to 10 lane cycles (20 core cycles at 60 MHz) to write word 31 after its
last bit, the slot flag crosses in 3 cycles, batching, queueing and the take need 4, the stream through
the read pipeline 36 and the decode 35, 98 in all. With C1 busy, the next codeword is taken at step 18
of the previous decode, 17 cycles before that verdict, or after a reread of up to 32 cycles, and its own
verdict follows 71 cycles after its take, so at most 86 cycles after the previous verdict, plus the few
cycles of set control's answer.

Codewords that end on the same bit are not marked full together. A lane's last word waits up to 7 lane
cycles for its SRAM write turn (13.4 core cycles at 60 MHz) and its flag crosses in 2 or 3 core cycles,
so they are marked full up to 17 cycles apart at 60 MHz and are queued in that order. An older set's
codeword can therefore follow every codeword of the next set that ends with it. The deskew buffer marks a
slot as level when it is marked full within 32 core cycles of another (LEVEL_WINDOW, which covers lanes
down to about 27 MHz), and tells set control while a level slot is at the head of the fresh queue or is
held by C1. A set whose deadline has run out then stays open until that signal falls, which is at the
latest when C1 has decoded the last codeword of the slot that ended together. With two lost tracks and no
skew, the 14 codewords of a slot end together at T, the next set's first verdict comes by T + 98 and its
deadline by T + 866, and the last of the 14 is decoded by T + 27 + 13 x 66 + 71 = T + 956. The hold thus
moves a completion by at most about 90 cycles there, and by at most the track skew more with skew.

A lane reset that cuts a reread still leaves C1 to make the row's 56 writes, with the words it did not
receive as they stood, so that set control's count of pending writes drains. The row is not whole, so it
must not count as good. C1 pulses c1_wr_cut with the row's buffer and number in the cycle after it takes
the stream as lost, and set control clears the row's good flag. The row is then an erasure like a row with
no good copy, and a later good copy of it is taken while the set fills. A stream is taken as lost 15
cycles after its last word, and the 56 writes cannot end sooner than 56 cycles after the first data word,
so some of them are always pending at the pulse. C2 therefore never starts on the buffer before the flag
is cleared, even when the row's go answer completed the set. A reread cut after its last data word (word
29) is erased all the same, which costs one erasure in a rare case and saves a flag.

Erasures with lost tracks and rewrites
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Waiting for late rewrites would need a longer D, so a set's erasures are the rows that have no good copy
on a live track by its deadline. We count them from the positions written.

- Lost tracks. Rewrites of any set that go out between a set's first and last row move its later rows up,
  so with k such rewrites the set's rows span 64 + k consecutive positions. Any 64 consecutive positions
  carry every lane four times, and the k further positions (k at most 16) carry a lane at most once. Two
  lost tracks therefore hold at most 8 + min(k, 2) rows of the set: 8 with no rewrite inside it, 9 with
  one, and 10 only when k >= 2 and the two tracks are fewer than k lanes apart. Rewrites that land on a
  lost track take positions but no rows, so they only lower the count.
- Late rows. Let the codewords of the slot that carries the next set's first codeword be received from
  time T, within a track skew of S cycles. With two lost tracks the slot has 14 live codewords, so the
  set's own last verdict in that slot comes by T + S + 13 x 66 + 67, and its deadline ends by
  T + S + 1,693. A copy of a later slot is received from T + 1,963 at 60 MHz and decoded 67 cycles
  later, so it is past the deadline whenever S is below 337 cycles (175 bits at 60 MHz). A row whose
  original fails and whose good copy goes out that late, or whose only good copies are on lost tracks,
  is a further erasure.
- In-time rows. Copies of earlier slots are decoded before the next set's first codeword. Copies of the
  shared slot are taken because each verdict of the set restarts its deadline. With two lost tracks a
  slot has 14 live codewords, so a set's own codeword of that slot can follow the next set's first verdict,
  or the set's previous verdict, by up to 13 decodes of 66 cycles. It misses D = 768 only when the set
  has one or two rows in that slot and the track skew puts them behind more than 11 codewords of the
  next set: after the first verdict of the next set, 10 more of its codewords and the set's own take
  11 x 66 = 726 cycles. The count takes each codeword once and counts only the next set's codewords
  that end before the set's own, and it assumes that C1 decodes them back to back. Codewords that end
  with the set's own can be decoded ahead of it, but the set does not complete while C1 still has a
  codeword of that group to take or decode (see Read above), so they do not count. Codewords of the next set that both read buffers turn away are deferred,
  and a decode again is offered only while no fresh codeword waits (see Read above), so it cannot come
  between codewords that wait for C1. In the bench's channel (skew up to 61 bits) a row behind more
  than 11 codewords of the next set does not occur.

C2 corrects the set when the rows on lost tracks and the further rows together are 10 or fewer. The
guaranteed case is two lost tracks with at most one rewrite a set and lanes at 30 to 60 MHz, as in a
stream where one row of each set's last slot fails on write. That row's rewrite goes out in slot 1 or 2
of the next set (see Head gap and verify timing), so every set has k = 1 and one late row, and at most
9 + 1 = 10 erasures. With two last-slot failures a set k is 2 and two rows are late. A set whose rows
then place a fifth position on one lost track has 9 + 2 = 11 erasures (12 with adjacent lost tracks). It
is marked bad and drained as usual, and the sets after it are not affected (bench read run, sets 834 and
838 in long run R2 with two failures a set).

READ_DEADLINE and LEVEL_WINDOW count core cycles, while track skew and write turns count lane cycles, so
the lane rate of the guaranteed case has a lower end. At 30 MHz a row 174 bits behind the next set's
first codeword ends 667 cycles after it and needs up to 10 lane cycles (38 cycles) to write its last
word, so with C1 free its verdict comes by 667 + 38 + 3 + 4 + 36 + 35 = 783 cycles after that codeword.
The deadline that the next set's first verdict starts ends no sooner than 77 + 768 = 845 cycles after
it. Codewords that end together are marked full within 7 lane cycles (27 cycles) and a crossing of 3,
inside LEVEL_WINDOW. At 20 MHz the 174 bits alone are 1,000 cycles, and at 10 MHz the 7 lane cycles are
81.

Verdict latency
~~~~~~~~~~~~~~~

A verdict is due 82 core cycles after the codeword's last byte leaves the deskew buffer: 2 to close the
syndromes, 16 for the key equation (8 iterations of 2 cycles), 15 for the Chien search (120 positions at
8 a cycle), 3 to decide, and 46 to spare. The decoder as built gives its verdict 35 cycles after the
last word on every codeword, and an assertion in fmt_c1_dec checks the bound of 82.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - domain
     - function
   * - fmt_rlane (x16)
     - lane
     - bit capture, sync-mark hunt, header CRC check, word assembly, deskew slot writes
   * - fmt_deskew
     - lane + core
     - two 2P SRAMs, slot flags crossing by toggle synchronisers, offers complete codewords oldest first
   * - fmt_c1_dec
     - core
     - RS(120,112) decoder: syndromes, inversionless Berlekamp-Massey, Chien, Forney, verdict, pass 2
   * - fmt_c2_dec
     - core
     - RS(64,54) erasure decoder, C2_COLUMNS columns at once, remaining-syndrome check
   * - fmt_c2_enc (x2)
     - core
     - column encoder, one byte a cycle
   * - fmt_wlane (x16)
     - core + wl_qclk
     - row fetch buffer, header and CRC, C1 encoder, serialiser, output register on wl_qclk
   * - fmt_wbank, fmt_rbank
     - core
     - registered bank muxes at the SRAM pins, shared BIST input registers
   * - fmt_host_if
     - host + core
     - pad control, asynchronous FIFOs with Gray pointers, fill and drain sequencers, reset handling
   * - fmt_set_ctrl
     - core
     - buffer roles, verdict table, rewrite queue, stream scheduler, read-set completion
   * - fmt_spi, fmt_regs
     - core
     - SPI slave, registers, counters, interrupt
   * - fmt_mbist
     - core
     - March C- on all twelve SRAMs through their BIST ports
   * - fmt_clock_reset
     - all
     - reset synchronisers and crossing resets, wl_clk and wl_qclk, test clock muxes, group clock gates

SRAMs, clock gates, clock muxes and synchronisers are used only through the wrappers fmt_sram_sp,
fmt_sram_dp, fmt_clock_gate, fmt_clock_mux, fmt_sync and fmt_reset_sync.

C2_COLUMNS
~~~~~~~~~~

C2_COLUMNS sets how many columns the C2 decoder corrects at once. Only C2_COLUMNS = 2 is supported. At 4
the host drain, last in the read bank's fixed priority behind C2 and C1, waits for grants while C2 runs,
so the host sees cycles without a word inside a set's drain and the guaranteed read case overruns in some
runs.

Timing rules
~~~~~~~~~~~~

- Every SRAM pin has a register on both sides, next to the macro, with nothing but wire between DOUT and
  its register. The slow-corner access time is 6.4 to 6.7 ns.
- Each SRAM is clocked at least 0.9 ns ahead of its pin registers, because its input hold time is about
  1.05 ns at the slow corner. The early clock also widens the read window.
- A pipeline stage holds at most one general GF(2^8) multiply and a 5-input XOR sum, and inverts by
  table only at its start.
- A wire that crosses more than half the core has a register stage.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
   * - core_clk
     - pad core_clk
     - 8.695 ns (func, mbist)
   * - host_clk
     - pad host_clk
     - 20.0 ns
   * - rl_clk
     - pad rl_clk, forwarded by the channel chip
     - 16.666 ns
   * - wl_clk
     - core_clk / 2, rising-edge divider, output on pad wl_clk
     - 17.39 ns
   * - wl_qclk
     - the wl_clk divider state sampled on the falling core_clk edge; clocks the 16 lane output registers
     - 17.39 ns
   * - test_clk
     - pad core_clk in shift and capture
     - 10.0 ns

The three input clocks are asynchronous. wl_qclk follows wl_clk by half a core period because it is
made from the wl_clk divider's state and not by a second divider, which could start in the opposite
phase after reset without static timing seeing it. wl_data then changes 4.35 ns after each rising edge of
wl_clk, which leaves about 6.0 ns of setup margin against 7.0 ns and 3.35 ns of hold margin against 1.0 ns.

Each domain has its own reset pin, asserted asynchronously and released through a synchroniser. Every
crossing (the host FIFOs and the deskew slot flags) is reset on both sides when either side's pin is
asserted: the reset of each side is the AND of both pins, asserted at once and released through a
synchroniser in that side's clock. A crossing's ports stay not ready until both sides are out of reset.
This also catches a reset pulse shorter than a period of the other clock. In test_mode each domain's
reset comes from its pin through a mux after the synchroniser, so scan data never resets a domain during
shift.

.. list-table::
   :header-rows: 1

   * - mode
     - test_mode
     - scan_en
     - clocks
   * - func
     - 0
     - 0
     - as above
   * - shift
     - 1
     - 1
     - test_clk reaches every domain through the test muxes; one group clock gate open per cycle
   * - capture
     - 1
     - 0
     - as shift, all group gates open
   * - mbist
     - 0
     - 0
     - functional, with every SRAM port clocked from core_clk

Each SRAM port's CLK and BIST_CLK pins come from one gated clock, so the macro's internal BIST_EN
switch never changes source. Deskew port A's gated clock comes through an fmt_clock_mux (rl_clk, or
core_clk in MBIST) that switches only while the gate is closed. The deskew's BIST registers and the
port A clock select are reset by the core reset alone, so a lane reset during MBIST leaves the test and
the clock alone. A core reset closes the gate at once and moves the select two core cycles later.
BIST_EN is forced low in test_mode, and the SRAM clock gates are held closed in shift.

Scan
~~~~

Sixteen chains in four groups of four, stitched by location to equal length (within one flop) and
ordered by clock domain, with a lockup latch (sg13g2_dllrq_1) at each change of domain tree. Each group
takes its clock from its own group clock gate in each domain. In shift the sequencer opens one group per
test_clk cycle, so at most a quarter of the flops clock on any edge. Scan-in i is rl_data[i] and scan-out
i is wl_data[i]. The sequencer and the synchronisers' first stages are not on chains.

We stitch the chains on the globally placed database, before repair and detailed placement. Each
domain's flops are cut into four bands of equal count from west to east, and band g is clocked from group
gate g of its domain. Synthesis removes the host and lane gates of groups 1 to 3 because the RTL gives
them no flops, so the scan stage creates them again. The flops of a group are ordered by domain (lane,
host, core) and by location, and cut into four chains of equal length, with a lockup latch clocked by the
launching group clock at each change of domain tree. The gate that synthesis made of the wl_data[i] test
multiplexer is replaced by an sg13g2_mux2_1 whose test input is the end of chain i. The first placement
with chains gave 15,147 flops on 16 chains of 946 to 947, 8 lockup latches, and 141 flops left as plain
flops (synchroniser first stages, the wl_qclk output registers, the sequencer, the dividers and the reset
synchronisers). Chains that start on a core-domain flop take their scan-in across the rl_clk to core_clk
boundary, so the stage is to be changed to start every chain on a lane-domain flop.

scripts/scan_shift_sim shifts a random fill through all 16 chains of the placed netlist (test_mode = 1,
scan_en = 1, four test_clk cycles a bit) and checks each chain's output stream, each flop's contents
against the chain list, and that no reset is asserted during shift. Its activity dump is the random-fill
shift workload for IR drop.

Pinout
------

.. list-table::
   :header-rows: 1

   * - side
     - order
     - pads
   * - west, north to south
     - host_data[15:8], VDD, host_valid, host_ready, VSS, host_data[7:0]
     - 18 signal (sg13g2_IOPadInOut16mA), 2 supply
   * - north, west to east
     - IOVDD, wl_data[0:7], VDD, wl_clk, VSS, wl_data[8:15]
     - 17 signal (sg13g2_IOPadOut16mA), 3 supply
   * - south, west to east
     - IOVSS, rl_data[0:7], rl_clk, rl_data[8:15], VDD, VSS
     - 17 signal (sg13g2_IOPadIn), 3 supply
   * - east, north to south
     - VDD, VSS, spi_cs_n, spi_sck, spi_mosi, spi_miso, irq, core_clk, host_clk, VDD, VSS, core_rst_n,
       host_rst_n, rl_rst_n, test_mode, scan_en, IOVDD, IOVSS, IOVDD, IOVSS
     - 12 signal, 8 supply

Five core VDD and five VSS pads, two of each on the east. Every output drives a 5 pF board load.

Floorplan
---------

The chip is flat: one level, aalborg_fmt, holding the pad ring and fmt_core. The 1P 512x64 SRAM is
784.5 x 191.3 um and the 2P 512x32 is 685.5 x 219.8 um, both with their signal pins on Metal2 along one
long edge and their power pins on Metal4. Utilization is (cells + macros) / (core area - keep-out), and
the floorplan stage derives the core from the synthesized cell area at 54%. The positions below are
fractions of the core width W (for the planned W of 2.22 mm, in um from the core's south-west corner).

- Keep-out: the south-east square of side W/4. No cells, macros, signal routing, or grid below TopMetal2.
  TopMetal2 straps may cross it. The pads facing it are supply and static pins.
- North strip (y 2,020 to 2,220): the 16 write lanes under their pads, the wl dividers at the centre next
  to the wl_clk pad.
- Write bank (y 1,235 to 2,020): six SRAMs in portrait as three face-to-face pairs (R90 and R270), each
  pair 191 + 120 + 191 um across a north-south channel that holds the pair's bank muxes and opens on the
  lane strip at the top and the fill bus at the bottom.
- East column above the keep-out: fmt_set_ctrl, fmt_regs, fmt_spi, fmt_mbist, near the east pads.
- Read bank (y 370 to 1,155): four SRAMs as two portrait pairs in the west centre, fmt_host_if along the
  west edge.
- Centre: fmt_c1_dec, fmt_c2_dec and the C2 encoders.
- Deskew (y 20 to 240): the two 2P SRAMs in landscape with their pins facing north, the read lanes in the
  band above their pin edge.
- Halo 40 um around every macro, pin channels at least 120 um.

Power grid
----------

A core ring on TopMetal1 and TopMetal2 is fed by the 5 + 5 core supply pads. Its two 10 um lines stand
5 um apart on TopMetal2, the space that the kit's recommended rule TM2.bR asks beside a TopMetal2 line
wider than 5 um over a run of more than 50 um, and 4 um apart on TopMetal1. Metal1 follow-pins carry the
rows, with TopMetal1 vertical and TopMetal2 horizontal straps over the whole core. The two deskew SRAMs
have a Metal5 grid whose straps cross their Metal4 power pins and connect up to TopMetal1, and these
straps stay out of the pin channels. The ten portrait SRAMs have no Metal5 straps, because Metal5 is the
only routing layer left over them and via columns on it blocked the routes across the banks (design
review, R9). Their Metal4 power pins are joined by TopMetal1 straps at the macro's two edges instead,
VDD over the periphery next to the pin edge and VDD and VSS side by side at the back edge. In the
keep-out only TopMetal2 straps run.

The static drop target is 2% per rail at 1.25 times the power of each workload, which is 1.6% at the
workload's own power since static drop scales with current. The workloads are sustained write with RWW
verify (the testbench's workload run) and random-fill shift.

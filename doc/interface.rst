Aalborg-FMT interface
=====================

Aalborg-FMT formats user data for a 16-track tape drive. The host writes sub-data sets over a 16-bit
port, the chip streams them as codewords on 16 write lanes, checks every codeword that comes back on
the 16 read lanes, and rewrites rows that fail. In read mode it deskews and corrects the read lanes and
the host drains corrected sets. This note gives everything seen at the pins and registers. The data
format and the internal design are in the plan (doc/plan.rst).

Pins
----

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - clock
     - function
   * - host_data[15:0]
     - inout
     - host_clk
     - host data, driven by the host in write direction and by the chip in read direction
   * - host_valid
     - inout
     - host_clk
     - word valid, driven by the sender of the current direction
   * - host_ready
     - inout
     - host_clk
     - receiver ready, driven by the receiver of the current direction
   * - wl_data[15:0]
     - out
     - wl_clk
     - write lanes, one bit per wl_clk period, MSB of each byte first; scan-out i in test mode
   * - wl_clk
     - out
     - core_clk / 2
     - forwarded write-lane clock (57.5 MHz)
   * - rl_data[15:0]
     - in
     - rl_clk
     - read lanes, one bit per rl_clk period on every lane; scan-in i in test mode
   * - rl_clk
     - in
     -
     - read-lane clock from the channel chip, at most 60 MHz
   * - spi_cs_n, spi_sck, spi_mosi
     - in
     - async
     - SPI register port, sampled on core_clk
   * - spi_miso
     - out
     - async
     - SPI read data, driven low while spi_cs_n is high (low by the fourth rising core_clk edge after
       spi_cs_n rises)
   * - irq
     - out
     - core_clk
     - interrupt, active high
   * - core_clk
     - in
     -
     - 115 MHz core clock; the 100 MHz test clock in scan modes
   * - host_clk
     - in
     -
     - 50 MHz host clock
   * - core_rst_n, host_rst_n, rl_rst_n
     - in
     - async
     - resets of the core, host and lane domains, active low
   * - test_mode, scan_en
     - in
     - static
     - test controls, both low in functional use

The three input clocks are asynchronous to each other. Every output has a 5 pF board load budget.

Pin timing
----------

.. list-table::
   :header-rows: 1

   * - pins
     - reference
     - budget
   * - host_data, host_valid, host_ready inputs
     - host_clk rising
     - valid 10 ns after the edge, held 2 ns after the next edge
   * - host_data, host_valid, host_ready outputs
     - host_clk rising
     - valid at the pad within 12 ns of the edge
   * - rl_data
     - rl_clk rising
     - changes between 1.5 ns and 8.3 ns after the edge; sampled on the next rising edge
   * - wl_data
     - wl_clk rising at the pin
     - changes half a core period (4.35 ns) after each rising edge of wl_clk; the channel chip needs 7.0 ns setup and 1.0 ns hold

A write lane bit is sampled by the channel chip on the rising wl_clk edge that follows its change.
wl_data must never change within 1.0 ns after, or 7.0 ns before, a rising edge of wl_clk.

Resets
------

Each reset pin asserts its domain's reset at once, without a clock, and the release is synchronised in
that domain. Registers take their reset values listed below. A reset of one domain affects the others
only as follows.

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - core_rst_n
     - Everything in the core domain returns to reset: registers, set roles, all sets (written, streaming,
       in verify, or being read) are discarded, mode becomes idle. Both sides of the host FIFOs and of the
       deskew buffer are cleared. host_ready and host_valid are low until both sides are out of reset.
       Write lanes output 0.
   * - host_rst_n
     - Both sides of the host FIFOs are cleared. In write mode the set that is being filled restarts at
       its first word (pair 0, row 0), so the host must send that whole set again. A set whose last word
       has left the FIFO is completed and kept, and the next set is the one that restarts. The last word
       leaves the FIFO 2 to 4 core_clk cycles after the host_clk edge that follows the one that took it,
       so at 50 MHz the set restarts if host_rst_n falls less than 1.8 host_clk cycles after that word
       was taken and is kept if it falls 2.8 cycles or more after it. In between either can happen.
       Sets that were already complete are kept. In read mode the drain restarts at the first word of the
       set being drained, so the host receives that whole set again. IRQ_STATUS.host_reset is set.
   * - rl_rst_n
     - The read lanes and both sides of the deskew buffer are cleared, and codewords held there are lost.
       In write mode their rows fail by timeout and are rewritten. In read mode their rows become erasures
       unless a good copy arrives before the deadline. This includes a row that C1 had corrected but had
       not yet copied whole from the deskew buffer into the read buffer. IRQ_STATUS.lane_reset is set.
       A running MBIST goes on and its result is not affected.

No port accepts a transfer while the logic behind it is in reset. host_ready (write direction) and
host_valid (read direction) are low while either side of the host FIFO crossing is in reset, and for at
least two host_clk cycles after the later release. STATUS.host_port_up and STATUS.lane_port_up are 1 only
when both sides of the crossing are out of reset. The read lanes take every codeword whose first bit is
sampled from the fourth rising rl_clk edge after rl_rst_n rises (or core_rst_n, if that rises later), and
none whose first bit is sampled before the third.

A reset pulse on any pin must be at least 5 ns long. Such a pulse resets its domain and both sides of the
crossings it touches, whether or not their clocks run during it.

Host port
---------

The port is system-synchronous on host_clk. A word transfers on a rising edge of host_clk at which
host_valid and host_ready are both high. The chip registers every output on host_clk. Once it offers a
word it holds host_data and host_valid until the word transfers, and drops host_valid without a transfer
only on a core or host reset or a change of CTRL.host_dir.

Write direction (CTRL.host_dir = 0): the host drives host_data and host_valid, the chip drives
host_ready. Read direction (CTRL.host_dir = 1): the chip drives host_data and host_valid, the host
drives host_ready. The chip's output enables follow CTRL.host_dir as described under Turnaround.

A set is 3,024 words. Word i of a set carries row r = i mod 54 of column pair p = i div 54, with
host_data[15:8] in column 2p and host_data[7:0] in column 2p+1. The same order is used for writing and
for draining.

Full rate is one word per host_clk cycle, in both directions. In write direction host_ready stays high
while a set buffer is free for filling, and drops only when all three write buffers are busy or write
mode has ended (see Mode changes for the last word taken).

Turnaround
~~~~~~~~~~

CTRL.host_dir can be changed only by a write of mode 0 while mode 0 is in force and STATUS.write_idle
and STATUS.read_idle are 1. A write that changes it at another time is refused whole (Mode changes).
The new value reaches the host clock domain through a synchroniser. The chip then turns all its host pin
drivers off for two host_clk cycles and enables the drivers of the new direction. The host must stop
driving its pins before it writes the new direction, and may drive the pins of the new direction from
the seventh host_clk rising edge after the 40th rising spi_sck edge of the write.

A core reset returns the port to write direction at once. In write direction the chip keeps driving
host_ready, low, through the reset. In read direction it turns host_data and host_valid off as core_rst_n
falls and drives host_ready low from the third rising host_clk edge after that, so the host must release
host_ready before that edge.

At power-up the chip leaves host_data and host_valid undriven once core_rst_n is low. host_ready is
undriven or low until the fourth rising host_clk edge after core_rst_n goes low, and driven low from that
edge through the reset.

SPI register port
-----------------

SPI mode 0 (spi_sck low when idle, data sampled on the rising edge and changed after the falling edge).
spi_sck must be at most core_clk / 12 (at most 9.5 MHz), high and low for at least 6 core cycles each,
and spi_cs_n high for at least 8 core cycles between frames. spi_miso changes on the third core_clk edge
after a falling spi_sck edge reaches the chip, and is valid at the pin at most 42.1 ns after the falling
edge at the pin (three core cycles, and 8 ns each for the input and output paths as constrained), which
leaves at least 10 ns before the host samples on the next rising edge.

A frame is 40 bits, MSB first: a command byte {rw, addr[6:0]} (rw = 1 for a write) then 32 data bits.
For a read, the chip captures the register after the eighth rising edge and shifts it out on spi_miso,
bit 31 first, changing after each falling edge, so the host samples it on rising edges 9 to 40. For a
write, the data is applied after the 40th rising edge. A frame cut short by spi_cs_n rising is ignored,
except that a read's side effect (FAIL_LOG pop) has taken place once the command byte was complete.
Addresses outside the map read 0 and ignore writes.

Registers
---------

All registers are 32 bits. Unlisted bits read 0 and ignore writes. Reset values are in parentheses.

.. list-table::
   :header-rows: 1
   :widths: 8 18 12 62

   * - addr
     - name
     - access
     - fields
   * - 0x00
     - ID
     - RO
     - [31:16] 0xAF7D chip identifier; [15:8] revision 0x01; [3:0] C2_COLUMNS (2)
   * - 0x01
     - CTRL
     - RW
     - [1:0] mode: 0 idle, 1 write, 2 read, 3 MBIST (0); [2] host_dir (0); [3] mbist_start, write 1 to start
       MBIST while mode 3 is in force, ignored in the write that enters mode 3, reads 0. A write is
       accepted or refused whole (Mode changes)
   * - 0x02
     - STATUS
     - RO
     - [1:0] mode last accepted; [2] active host_dir; [3] host_port_up; [4] lane_port_up; [5] write_idle;
       [6] read_idle; [8] mbist_busy; [9] mbist_done; [10] mbist_pass; [18:16] write buffer b busy at
       bit 16 + b; [21:20] read buffer b busy at bit 20 + b. A buffer is busy in every role but free (a
       write buffer from its allocation to a fill)
   * - 0x03
     - IRQ_STATUS
     - RW1C
     - [0] set_released; [1] row_failed; [2] lane_dead; [3] set_complete; [4] set_corrected; [5] set_bad;
       [6] overrun; [7] mbist_done; [8] host_reset; [9] lane_reset (0)
   * - 0x04
     - IRQ_ENABLE
     - RW
     - same bit positions as IRQ_STATUS (0)
   * - 0x05
     - SET_START
     - RW
     - [15:0] set number of the first set written after write mode is entered (0)
   * - 0x06
     - PASS
     - RW
     - [7:0] write-pass number (0)
   * - 0x07
     - VERIFY_CFG
     - RW
     - [3:0] rewrite limit (3); [6:4] C1 threshold (2); [15:8] dead-lane count (8)
   * - 0x08
     - VERIFY_TIMEOUT
     - RW
     - [15:0] core cycles (6144); values above 26,623 act as 26,623
   * - 0x09
     - READ_DEADLINE
     - RW
     - [15:0] core cycles (768)
   * - 0x0A
     - DEAD_LANES
     - RW1C
     - [15:0] lanes marked dead (0)
   * - 0x0B
     - VERIFY_LATENCY
     - RO, a write clears
     - [6:0] largest C1 verdict latency in core cycles since reset or the last clear (0)
   * - 0x0C
     - WRITE_STATS
     - RO
     - [15:0] rewrites issued; [31:16] sets released (0)
   * - 0x0D
     - FAIL_LOG
     - RO, a read pops
     - [31] valid; [23:8] set number; [5:0] row. Rows that reached the rewrite limit, 8 deep; further
       entries are dropped while it is full. An empty log reads 0 (0)
   * - 0x0E
     - READ_STATUS
     - RO
     - last corrected set: [15:0] set number; [20:16] erasures, 31 when there are more; [24] bad;
       [25] valid (0)
   * - 0x0F
     - READ_STATS
     - RO
     - [15:0] sets corrected; [31:16] overruns, counting the core cycles in which one or more lanes lost a
       codeword to a full deskew buffer (0)
   * - 0x10
     - MBIST_RESULT
     - RO
     - failing SRAM ports: [5:0] write bank 0 to 5; [9:6] read bank 0 to 3; [13:10] deskew SRAM 0 port A,
       SRAM 0 port B, SRAM 1 port A, SRAM 1 port B (0)
   * - 0x11
     - SCRATCH
     - RW
     - [31:0] (0)

The irq pin is the OR of the bits of IRQ_STATUS AND IRQ_ENABLE, registered on core_clk. Counters
saturate at their maximum.

PASS, VERIFY_CFG, VERIFY_TIMEOUT and READ_DEADLINE may be written in any mode. A new value takes effect
as follows.

- PASS goes into the headers of the slots that start after the write and is compared with the verdicts
  that follow it. In write mode, rows whose copies carry the old PASS therefore time out and are rewritten.
- The C1 threshold, rewrite limit and dead-lane count apply to the verdicts and time-outs that follow the
  write. A lane whose run of failed verdicts is already longer than a new dead-lane count is marked only
  when a later run reaches it.
- VERIFY_TIMEOUT applies to the rows that have not timed out yet. A row whose time-out by the new value
  has already passed times out 32,768 core cycles (16 slots) after it.
- READ_DEADLINE applies to the deadlines already running, and a set whose deadline has run longer than
  the new value completes at once.

Mode changes
~~~~~~~~~~~~

A CTRL write is either accepted or refused as a whole. The chip is idle when STATUS.write_idle and
STATUS.read_idle are 1 and STATUS.mbist_busy is 0. The mode written is allowed as follows.

.. list-table::
   :header-rows: 1

   * - mode in force
     - mode written
     - allowed
   * - any
     - the same
     - always
   * - 1 or 2
     - 0
     - always
   * - 3
     - 0
     - while mbist_busy is 0
   * - 0
     - 1, 2 or 3
     - while the chip is idle
   * - 1, 2 or 3
     - another of 1, 2 and 3
     - never

In addition, host_dir may differ from the host_dir in force only in a write of mode 0 while mode 0 is
in force and the chip is idle. Mode 1 must be written with host_dir 0, and mode 2 with host_dir 1. A
write that breaks any of these rules is refused. A refused write changes nothing. The mode, host_dir
and the host pin drivers stay as they were, and its mbist_start is dropped. No STATUS or IRQ_STATUS bit
reports it, so the host reads CTRL back to learn whether a write was taken.

The rules have these consequences:

- A write that enters a mode and also changes host_dir is refused. From write direction, read mode
  takes two writes, CTRL = 4 and then CTRL = 6.
- A write of mode 0 that also changes host_dir is refused in modes 1, 2 and 3, and the chip stays in
  its mode.
- The chip never holds read mode in write direction or write mode in read direction.

STATUS.mode shows the mode last accepted, and STATUS.write_idle and read_idle show when the sets of the
mode left are done. Writing mode 0 in write mode stops the host port and lets filled sets stream
and finish verification. In read mode it stops accepting
codewords of new sets and lets held sets finish.

The host port takes its last word at most 4 host_clk cycles plus 6 core_clk cycles after the mode 0
write is applied, so at 50 MHz no word is taken after the seventh rising host_clk edge that follows the
40th rising spi_sck edge. A set whose 3,024 words have all been taken by then is completed, streamed
and verified like any other set. A set that is still partly filled when the port stops is discarded.

Write mode
----------

With CTRL.mode = 1 and host_dir = 0, the chip fills set buffers from the host port. Sets are numbered
from SET_START upwards and carry PASS in their headers. A set starts streaming at the first slot
boundary after it is complete (all 56 column pairs with their C2 parity), so a host at full rate keeps
the lanes busy without a gap.

Codewords and lanes
~~~~~~~~~~~~~~~~~~~

Each codeword is 1,024 bits (128 bytes): an 8-byte header, the 112 bytes of one row, and 8 bytes of C1
parity. The header is the sync mark 0xE25B, the set number (2 bytes), {rewrite flag, 0, row[5:0]}, the
pass number, and a CRC-16 (polynomial 0x1021, initial value 0xFFFF, MSB first) over the four bytes
before it. The codes and byte order are given in the plan.

A read lane hunts for the sync mark after a lane reset, after each codeword and after a header whose CRC
fails, and takes the 48 bits after every mark it finds as the rest of a header. A real mark that ends
among those 48 bits is therefore missed, and its codeword is lost.

The 16 lanes start codewords together, every 2,048 core cycles (a slot). Without rewrites, row r of
set s goes out in slot floor(r/16) of the set on lane (r + s) mod 16. A lane with nothing to send
outputs 0 for the slot.

Verification and rewrites
~~~~~~~~~~~~~~~~~~~~~~~~~

Every codeword that comes back on the read lanes with a valid header CRC and a pass number equal to PASS
is decoded by C1. Its verdict fails if C1 cannot correct it or corrects more symbols than the C1
threshold. A row whose verdict has not arrived VERIFY_TIMEOUT core cycles after the end of its slot also
fails, and counts as failed at most 256 core cycles after that time. Codewords with another pass number
are ignored, so an old recording never passes. The read lanes are decoded in every mode but 3, so sets
still in verify when mode 0 is written finish, and VERIFY_LATENCY records those verdicts too.

A failed row is rewritten in the first position after its verdict whose lane is neither the lane that
failed it nor a dead lane, with the rewrite flag set in its header. Rows queued behind it move up by one
position, so a rewrite costs one codeword. A rewrite is cancelled if the row passes before its position
is assigned (from 208 core cycles before its slot starts), and a rewrite already assigned is sent.
A row is rewritten at most the rewrite limit times; when the verdict of its last rewrite fails (or that
rewrite times out) the row is logged in FAIL_LOG and IRQ_STATUS.row_failed is set.

The positions of a slot are assigned from 208 to 128 core cycles before the slot starts on the write
lanes. A row that fails before this window takes the first position of that slot that it may use and
that no other rewrite takes. A row that fails after the window goes to a later slot, and one that fails
within it can go to either. The order in which several failed rows take positions is free.

A set is released, and its buffer refilled, when every row has passed or reached the limit and none of
its rewrites is still queued or on the lanes. IRQ_STATUS.set_released is set and WRITE_STATS counts it.

A lane whose verdicts fail the dead-lane count of times in a row is marked in DEAD_LANES, sets
IRQ_STATUS.lane_dead, and takes no rewrites until the bit is cleared, unless every lane other than the
one that failed the row is dead. Normal rows still go out on it.

The verdict of a codeword arrives at most 82 core cycles after its last byte is read from the deskew
buffer; VERIFY_LATENCY holds the worst case seen. In write mode C1 decodes one codeword at a time, in
the order in which the codewords end on the read lanes, and two that end within 32 core cycles of each
other can be taken in either order. C1 reads a codeword's last byte at most 78 core cycles after the
later of the codeword's last bit on the read lanes and the last byte of the codeword decoded before it.

Read mode
---------

With CTRL.mode = 2 and host_dir = 1, the chip takes codewords from the read lanes. A codeword is used
if its header CRC is valid and its pass number equals PASS. The first codeword of a set number that is
not held takes a free read buffer; two sets can be held. A row's first copy that C1 corrects is stored;
a later copy of a failed row (a rewrite) replaces it, and later copies of a good row are ignored.
Codewords of a set that has completed are ignored. A codeword of a third set waits in the deskew buffer
until a read buffer is free; if the deskew buffer then overflows, the codewords that do not fit are
lost, IRQ_STATUS.overrun is set and READ_STATS counts it. Their rows become erasures unless another copy
arrives, and a set that then has more than ten erasures is marked bad by C2.

C1 decodes codewords in the order in which they end on the read lanes, and two that end within 32 core
cycles of each other can be taken in either order. Its first verdict on a codeword comes at most 100 core
cycles after the later of the codeword's last bit on the read lanes and the verdict on the codeword
decoded before it. A codeword of a third set is deferred at its verdict: nothing of it is stored and it
stays in the deskew buffer. It is offered to C1 again only after a read buffer has been freed (or read
mode has been left) since C1 took it, and only while no codeword that C1 has not yet decoded waits, so
it is decoded at most once for each buffer freed. Deferred codewords are offered in the order of their
defers, and an offer stands until C1 takes it. A codeword that ends while a deferred one is offered
waits for it, which costs one decode.

A set is complete when every row has a good copy, or READ_DEADLINE core cycles after the later of the
C1 verdict of the first codeword of a newer set and the set's own latest verdict, whichever comes first.
Codewords that end on the same bit are marked full by the deskew buffer at different times, and C1 can
take them in either order. The deadline therefore does not complete a set while C1 still has to
take or decode a codeword marked full within 32 core cycles of another.
Rewrites move set boundaries into the middle of a slot, so the last codewords of a set can be decoded after
the first of the next. Leaving read mode completes the sets held, and they are corrected and drained as
usual. Rows without a good copy become erasures.
IRQ_STATUS.set_complete is then set and C2 corrects the set column by column. With ten erasures or fewer
it fills in the erased rows. If there are more than ten, or the remaining C2 syndromes show that a
column is still wrong, the set is marked bad. IRQ_STATUS.set_corrected (and set_bad for a bad set) is set
when C2 is done, and READ_STATUS records the set.

The host drains each set in host order, following C2, so draining can start before C2 is done. A bad set
is drained all the same; READ_STATUS tells the host. The buffer is freed after its last word.

The guaranteed case: with a full-rate host, lanes at 30 to 60 MHz and the default READ_DEADLINE, a
stream with two lost tracks and at most one rewrite a set (for example a row of each set's last slot that
fails on write and is rewritten in the next set) is read without overrun, and every set is corrected.
This holds for a track skew below 175 bits when no codeword of a set is received behind more than eleven
codewords of the next set in the slot they share.

The erasures of a set are its rows that have no good copy on a live track by the slot that carries the
next set's first codeword. With k rewrites between a set's first and last row, two lost tracks hold at
most 8 + min(k, 2) of its rows, and rows whose good copy goes out in a later slot come on top (the plan
derives both under Read). A set with more than ten erasures is beyond the guaranteed case. C2 marks it
bad: READ_STATUS gives its set number, its erasure count and bad, IRQ_STATUS.set_corrected and set_bad
are set, and READ_STATS counts it. The host drains its 3,024 words all the same, and the sets after it
are corrected and drained as usual. With two lost tracks and two last-slot rewrites a set, a set whose
rows the rewrites move onto a fifth position of a lost track has 11 erasures and is such a set, and the
stream is still read without overrun.

MBIST
-----

Write CTRL.mode = 3 while the chip is idle, then write CTRL again with mode 3, the same host_dir and
mbist_start = 1 (CTRL = 0x0B in write direction). A start while mbist_busy is 1 is ignored, and a
start after the test has ended runs it again. All twelve SRAMs are tested with March C- through their
BIST ports in two passes of 5,120 core cycles. Each pass covers every write and read bank SRAM and one
port of both deskew SRAMs, port A in the first pass and port B in the second.
STATUS.mbist_busy is 1 during the test; at the end STATUS.mbist_done and IRQ_STATUS.mbist_done are set,
MBIST_RESULT gives the failing ports and STATUS.mbist_pass is 1 if there are none. The test destroys
SRAM contents. rl_clk may run or be stopped.

While CTRL.mode is 3 the read lanes are ignored. Codewords that arrive in mode 3 are neither stored nor
decoded, so they give no C1 verdict and leave VERIFY_LATENCY unchanged. A codeword that is being received
when mode 3 is entered or left may be lost.

Scan test
---------

test_mode = 1 selects the test clock on the core_clk pin (10 ns) for every domain and bypasses the reset
synchronisers (each domain's reset comes straight from its pin). scan_en = 1 shifts. There are 16
chains, scan-in i on rl_data[i] and scan-out i on wl_data[i], in four groups (chains 4g to 4g+3 form
group g). In shift, group g is clocked on test clock cycle n when n mod 4 = g, so four test clock cycles
shift every chain by one bit. In capture (scan_en = 0) all groups are clocked. The chain lists are
written by the scan stage of the flow and handed over with the views (aalborg_fmt_scan_chains.txt).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - SPI write-one-to-clear of an IRQ_STATUS bit in the cycle its event occurs
     - the bit stays set
   * - DEAD_LANES clear in the cycle a lane is marked
     - the lane stays marked
   * - VERIFY_LATENCY write in the cycle a verdict arrives
     - the register holds that verdict's latency
   * - FAIL_LOG read in the cycle a row is logged
     - the pop and the push both take place
   * - Counter increment while full
     - stays at the maximum
   * - Two verdicts for one row of a set in verify (original late, rewrite)
     - the first pass counts; a failing later copy does not undo a pass
   * - Two good copies of one row in read mode
     - the one that C1 decodes first, in the order given under Read mode, is kept; a deferred decode
       stores nothing
   * - Lane reset while a corrected row is copied from the deskew buffer into the read buffer
     - the row is an erasure, and a later good copy replaces it while the set is not complete
   * - Host reset while the chip drives the read direction
     - drivers stay enabled, host_valid is low until both sides are up, then the set restarts
   * - CTRL write with mbist_start = 1 that enters mode 3
     - mode 3 is entered and MBIST does not start
   * - CTRL write of which one field is refused (Mode changes)
     - no field takes effect, mbist_start included

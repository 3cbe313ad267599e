Five faults at the pins repaired: end of write mode, MBIST start and lane resets, read mode in write direction, read-mode decode order, SPI read timing
==================================================================================================================================================

Five faults were found at the pins of the chip top and of fmt_core. Each has a check in the top-level
bench that fails on the RTL of commit dbf7330 (the freeze RTL of 07f169f) and passes on the repaired RTL,
except the SPI fault, whose check is the corrected constraints as sign-off times them. The bench checks
were written from the interface note, apart from the RTL changes. The RTL, the constraints and the bench
changed at commits 2b3bd9a (SPI), ca366bd (CTRL), c305c35 and 297eb42 (end of write mode), d0bd4ef and
e191e69 (deskew), 2007e00 (bench checks), 762746c (bench SPI rate) and 0eeb641 (lane release check),
merged at f3964f3. The bench runs below are sign-off's function checks, named by their output folders.

Causes and repairs
------------------

End of write mode. fmt_host_fill went idle as soon as write mode ended and dropped the words still in
the host FIFO, and set control freed the fill buffer, so a set whose 3,024 words the port had all taken
was lost when the mode-0 write came within about 130 ns of its last word. A host reset during the last
pair's parity rows restarted the set although every word had been popped. The host port now raises a
write_closed flag one host_clk edge after its last push once write mode is off. It crosses to core_clk
in the host-up synchroniser and one more flop, so the FIFO's empty flag is final when the fill sees it.
The fill goes on popping and writing parity after the mode ends, and drops the set (hif_fill_drop, which
now frees the buffer in set control) only when it waits for a word with the port closed and the FIFO
empty. A host reset restarts the set only before its last word was popped.

MBIST start. fmt_regs started the March in the cycle after a write of mode 3 with mbist_start, before
fmt_deskew had moved port A onto core_clk. mbist_start is now ignored unless mode 3 was already in force.

MBIST and lane resets. The deskew's BIST path and port A clock select were reset by the crossing reset
(core_rst_n and rl_rst_n), so a lane reset cut the BIST accesses and could switch port A's clock with its
gate open. They now reset on the core reset alone, and the select follows two core edges behind the
cleared delay line, after BIST_EN and the MEN pins have closed. The crossing waiver's reason says so.

Read mode in write direction. fmt_regs accepted mode 1 or 2 whatever host_dir was, and a read set that
could never drain held read_idle low until a core reset. Mode 1 now needs host_dir 0 and mode 2 host_dir
1, and a refused write changes nothing.

Read-mode decode order. fmt_deskew put a deferred codeword back at the tail of its queue, so C1 decoded
it again ahead of rows that completed later, and the extra decodes spent the older set's deadline. A
deferred codeword now waits at the head of the queue, in defer order, and is offered again only after a
read buffer has been freed since its take and only while no fresh codeword waits.

SPI read timing. spi_miso changes up to three core cycles after a falling spi_sck edge reaches the first
synchroniser stage, so with the 8 ns pin bounds it is valid 42.1 ns after the falling edge, later than
the host's sample at core_clk / 8 (34.8 ns). The maximum spi_sck is now core_clk / 12 with each phase at
least six core cycles (52.2 ns), the interface and integration notes give the valid time, and the
constraint comment gives the budget. The bench drives SPI at core_clk / 12.

Checks
------

``signoff run signoff/aalborg_fmt.toml --only lock,design,bench`` with the new checks on the RTL of
dbf7330 gave ``FAIL bench 13 of 17 items passed``. The four runs that carry the checks failed with::

    host_turnaround  set 96, mode 0 applied 28 ns after its last word: 64 rows of sets taken whole never streamed
    mbist            MBIST ran from the write that entered mode 3: STATUS 0x27b, MBIST_RESULT 0x1400
    mbist            lane reset at 1,270 cycles: MBIST_RESULT: register 0x10 reads 0x00001400
    spi_regs         read mode in write direction refused: register 0x01 reads 0x00000002, expected 0x00000000
    read             read set 47684 at full skew: 11 erasures, marked bad

The same lines followed at 60 and 108 ns and after the host reset (host_turnaround), at 6,128 and 6,430
cycles (mbist, 0x2800), and for set 47686 with 13 erasures (read).

=========================================  ==========================  ==========================
check                                      RTL of dbf7330              repaired RTL
=========================================  ==========================  ==========================
bench, 12 runs (merge2, at f3964f3)        13 of 17                    17 of 17, 25.5 s
bench with SPI at core_clk / 12 (merge4,   not run                     17 of 17, 30.9 s
at 0eeb641)
coverage, lines and branches (merge4)      99.19% and 98.35%           99.21% and 98.36%
mutants (merge4)                           26 of 30, 17 of 20          26 of 30, 17 of 20
unit benches (``make unit``)               pass                        pass, deskew with its known
                                                                       misses listed
=========================================  ==========================  ==========================

The mutants check at 762746c (merge3) caught 25 of 30 of the first draw: mutant 11, a read lane's
framing state that keeps its value through a lane reset (lane 14), had been caught by read_resets and
no longer changed anything there. The lane_reset run allowed every codeword that began up to 600 bits
after the release to fail. It now requires those that begin 8 bits or more after it to pass, as the
interface's lane release bound allows, and with mutant 11 it fails with::

    ERROR 226970.4 ns: lane 0 slot 7: rewrite of set 768 row 46 whose last copy (lane 14 slot 2) must pass

The bench's figures at 0eeb641 are those of the freeze: bench_write_set_cycles 8,320,
bench_verify_latency_cycles 35, bench_c2_set_cycles 3,209 with bench_c2_columns 2.

The survivors at 0eeb641 are those of the freeze: 7, 17, 21 and 29 of the first draw and 90, 103 and
104 of the control draw, with the same expressions.

The unit benches gained cases: host-if for a mode end two words before the end of a set, a host reset
in the last parity rows and a mode end in mid-set; set-ctrl for a stopped fill whose words were all
taken; deskew for a deferred codeword that comes back only after a buffer is freed and never ahead of a
waiting fresh one.

What stays open
---------------

- A host reset that falls between about 1.8 and 2.8 host_clk cycles after a set's last word (at 50 MHz)
  may either keep or restart the set; the interface states the window. No register tells the host which
  happened until the set is released or sent again.
- The read guarantee at exactly eleven codewords of the next set ahead of a late row is not proved: when
  a read buffer frees inside the older set's deadline, one deferred codeword can be offered ahead of the
  late row and cost one decode. The plan's count also leaves out idle time between the next set's
  codewords. The bench's case has at most eight ahead.
- With host_clk stopped after the mode-0 write while a set is filling, the fill buffer stays busy until
  host_clk runs again or host_rst_n is pulsed. The bench never stops host_clk.
- The new deskew queue and the fill's stop logic were timed only by the layout run that follows (flow-42).

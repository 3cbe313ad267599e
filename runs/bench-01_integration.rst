First top-level bench on the integrated RTL
===========================================

The eleven runs of the top-level bench ran under
``signoff run signoff/aalborg_fmt.toml --only lock,design,bench`` on the
first complete RTL (commit 19fd570 with set control from its first unit
bench). Eight of the eleven runs failed::

    FAIL  bench        8 of 16 items passed, 60 s
    fail run/test=mbist: ... rl_clk running: MBIST failed
    fail run/test=read: ... idle after write: register 0x02 stays 0x00020058
    fail run/test=rww_faults: ... FAIL_LOG 0x00000000, expected set 0x0601 row 37
    fail run/test=lane_reset: ... rewrite of set 768 row 49 whose last copy must pass

Each failure was traced to its cause and fixed in the design, except the
turnaround check, which followed an earlier wording of the interface note.

===============  ==========================================  ==============================
run              cause                                       fix
===============  ==========================================  ==============================
mbist            March element 4 (down) started at address    fmt_mbist, commit b453db1
                 0, so element 5 read ones on every port
spi_regs and     chip drivers released at the 4th or 5th      interface note: new direction
turnaround runs  host edge, the note said the 3rd             from the 7th edge; bench
read, rww        write mode never idle after mode 0: the      fmt_set_ctrl discards the
                 filling buffer was never freed               filling set
rww_faults       FAIL_LOG popped a cycle before the SPI       fmt_regs pops one cycle later
                 slave captured the word
lane_reset       C1 waited for word 31 of a codeword that     fmt_c1_dec gives up after 15
                 the lane reset removed                       cycles without a word
===============  ==========================================  ==============================

Planted faults in copies of the RTL were caught by the bench: a free-running
wl_qclk divider (wl_phase: data changed 13.0 ns after wl_clk, expected 4.35),
a header bit and a data error with valid C1 parity (workload), and a short
READ_DEADLINE (read_stream).

After the fixes, on commit efe906f::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    FAIL  bench        15 of 16 items passed, 70 s
            fail run/test=read: BENCH FAIL, after: ERROR 736133.1 ns: read set 834: 11 erasures, bad 1
    figures: bench_write_set_cycles=8320 bench_verify_latency_cycles=35

The remaining failure is recorded in bench-03_read_budget.rst.

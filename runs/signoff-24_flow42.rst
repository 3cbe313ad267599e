Full sign-off of the first GDS of the pin repairs' RTL
======================================================

``signoff run signoff/aalborg_fmt.toml --out build/signoff/full24 -j 7`` with signoff 1.6d on the flow-42
GDS (chain of commit 077aebd), after ``make pinout vectors-rebuilt``, beside the own checks, in 76
minutes::

    SIGNOFF FAIL aalborg_fmt (not signed off): 28 passed; failed: crossings, slack, electrical, record; open: routing; not applicable: levels

The routing check's top-layer row stays open as the known tool row. The record check compares the
figures with runs/signoff.csv, which holds those of the frozen RTL's flow-40 GDS, and four moved beyond
its 2%: synth_cells 150,880 (147,890), power_mw 181.71 (177.99), excepted_endpoints 2,124 (2,214) and
setup_slack_ns -0.49063 (+0.17946). The next full run writes the new figures with ``--record``. The
other three failing checks::

    FAIL  electrical   33 of 37 items passed
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_rbank.sram[2].u_sram.u_macro/A_BIST_DIN[55] 0.6001 ns (at most 0.5952)
    FAIL  slack        66 of 72 items passed
            fail hold/func/fast_1p32V_m40C: -2.2e-05 ns, u_core.u_rbank.sram[1].dout_q[35] to u_core.u_host_if.u_read_fifo.memory[230]
            fail output_setup/shift/slow_1p08V_125C: -0.49049 ns, u_core.u_host_if.u_port.chip_drives to host_data[15]; 5 of 36 endpoints miss
            fail hold/shift/fast_1p32V_m40C: -0.04314 ns, u_core.u_deskew.overrun_toggle_q[3] to u_core.u_deskew.u_overrun_sync.stage1[3]
    FAIL  crossings    16 of 18 items passed
            fail unlisted/func: 22 crossings with no [[crossing]] entry: u_core.u_rbank.bist_addr_q[8] (core_clk) to u_core.u_deskew.g_sram[1].u_sram.u_macro.A_BIST_ADDR[8] (rl_clk), ...
            fail static/u_core.u_deskew.mb_en_q: u_core.u_deskew.mb_wen_q, u_core.u_deskew.mb_ren_q, u_core.u_deskew.mb_addr_q: matches no crossing
    OPEN  routing      5 of 6 items passed (top_layer, the tool row)

The electrical and slack items repeat in mbist, and in capture for the shift ones.

Causes
------

- Output setup in shift and capture: chip_drives reaches the host pads' output enables through two
  buf_2 in series (place32869, place32868), each with about 0.7 ns of output slew and 0.87 ns of delay.
  On the frozen RTL the same outputs met by +0.179 ns.
- Hold: four D pins within 0.001 ns of their limit or below it at the fast corner, two of them
  synchroniser first stages whose launch and capture clocks differ only in shift.
- Slew: A_BIST_DIN[55] of read-bank SRAM 2 by 0.005 ns, the branch of the BIST data register that the
  margin stage works on.
- Crossings: the deskew's BIST write enable, read enable and address registers now share the read
  bank's reset, so synthesis merged them with the read bank's equal registers, and the static entry for
  the deskew's BIST pins named registers that no longer exist.

Mends, not yet signed off
-------------------------

- flow/eco_close.tcl, a stage ``close`` after ``antmargin``: the two buffers take buf_8, the SRAM pin's
  driver buf_16, and each of the four D pins a dlygate4sd1_1, by name from this run's reports. Its
  routes left the fill synchroniser's net over the antenna ratio, so the antenna round runs once more
  (``antclose``, four diodes, 0 nets after).
- The static crossing entry names the read bank's bist_wen_q, bist_ren_q and bist_addr_q, with the
  reason extended by the merge.

Passing checks on this GDS
--------------------------

lock, rebuilt (9 of 9), design, size, structure, frozen (4 of 4), equiv (6 of 6), placement, bench
(17 of 17), antenna, grid (11 of 11), parasitics, corners (18 of 18), coverage, power, exceptions,
clocks (32 of 32), sdc (40 of 40), constrained (33 of 33), macros (11 of 11), ir, gatesim (24 of 24),
mutants, lvs (26 of 26), rtl, drc, goals, faults; levels not applicable.

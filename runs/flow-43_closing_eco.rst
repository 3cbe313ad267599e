Layout of the pin repairs with the closing ECO
=============================================

The whole chain ran again with ``make THREADS=8 gds`` from an empty build folder at commit a7a7997, on
a new machine, from 09:45 to 13:30 (3 hours 45 minutes, no restart). It is flow-42's chain with the two
stages that mend signoff-24's misses, ``close`` and ``antclose``, between ``antmargin`` and ``final``.

Every result up to the margin stage is the same file as in flow-42, so the closing stage met the
databases that its names were taken from::

    synth.v 5537a6cc6c9d   route.odb 8e28355fcf24   margin.odb 4dc4cd617055   (flow-42: the same)

Closing stage
-------------

flow/eco_close.tcl found every instance it names, each of the master that signoff-24's reports showed,
and changed seven cells on 13 nets::

    CLOSE SIZED place32869 sg13g2_buf_2 to sg13g2_buf_8
    CLOSE SIZED place32868 sg13g2_buf_2 to sg13g2_buf_8
    CLOSE SIZED place35574 sg13g2_buf_8 to sg13g2_buf_16, driving A_BIST_DIN[55] of read-bank SRAM 2
    CLOSE HOLD DELAY hold_close_0 at u_core.u_deskew.u_overrun_sync.stage1\[3\]$_DFF_PN0_/D
    CLOSE HOLD DELAY hold_close_1 at u_core.u_host_if.u_read_fifo.memory\[230\]$_DFFE_PN0P_/D
    CLOSE HOLD DELAY hold_close_2 at u_core.u_host_if.u_read_fifo.memory\[100\]$_DFFE_PN0P_/D
    CLOSE HOLD DELAY hold_close_3 at u_core.u_deskew.u_fill_sync.stage1\[4\]$_DFF_PN0_/D
    CLOSE CELLS 7 NETS 13
    CLOSE ANTENNA 1 nets over the ratio

The detailed router ended with 0 violations (7 after its first iteration). The net over the antenna
ratio is the fill synchroniser's fill_q[4], which now runs to the new delay cell, and the ``antclose``
round put four diodes on it::

    ANTCLOSE DIODES 4 on 1 nets
    ANTCLOSE AFTER 0 nets over the ratio

The stage has no timing report of its own. Its effect is judged by sign-off (signoff-25).

Results
-------

The sha256 of the results begin: antmargin.odb d3de81c8ef2f, close.odb 767a5b44f5ae, antclose.odb
528eacb4f6c8, final.odb f76789faa8f9, final.v 9b1621e218aa and final.gds 3db01ab9fe37. An earlier build
of the same stages from flow-42's databases gave the same final.odb and final.v. Its GDS began b26e056f86d7.
KLayout writes the time into a GDS's headers, and the two GDS files were not compared further. ``make pinout vectors-rebuilt`` passed, doc/pinout.csv is unchanged, and the layout
picture (doc/layout.png) is redrawn from this final database.

Hand-off views and SRAM clock lead
----------------------------------

``make THREADS=8 views views-fault sram-lead`` on the final database, one OpenSTA session a corner::

    VIEWS CHECK PASS: 16 views
    VIEW BOARD CHECK PASS: aalborg_fmt_slow.lib: 50 pins     (worst out max +2.993 ns at wl_data[12])
    VIEW BOARD CHECK PASS: aalborg_fmt_typ.lib: 50 pins
    VIEW BOARD CHECK PASS: aalborg_fmt_fast.lib: 50 pins     (worst in min +1.936 ns at rl_data[8])
    SRAM LEAD slow input registers: 12 core_clk ports, least lead 0.980 ns, 0 under 0.9 ns
    SRAM LEAD slow output registers: 12 core_clk ports, least lead 0.949 ns, 0 under 0.9 ns

The planted-fault run of the views check failed as it must. The board-level figures (doc/views.rst)
are estimates on the models. At the fast corner the SRAM clocks lead their pin registers by 0.264 ns
at least; the plan's 0.9 ns is a slow-corner figure, and fast-corner hold is judged by sign-off's slack
check, which passed (signoff-25).

Own IR-drop check, not finished
-------------------------------

``make THREADS=8 ir-drop`` started at 14:44 beside sign-off, the views and a CI run. Its gate-level
workload run on the final netlist had written no activity when it was stopped at 17:06, after 2 hours 4
minutes (5,427 s on flow-41, on a quieter machine). The check has no result on flow-43, and its figures
in the README stay those of flow-41 (own-09). Sign-off's own ir check passed on this GDS (signoff-25).

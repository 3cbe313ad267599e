Routing check again on the flow-41 GDS (signoff 1.6d)
=====================================================

``signoff run signoff/aalborg_fmt.toml --only routing --out build/signoff/routing22 -j 4`` ran at commit
21ef2f1 on the final database and GDS of flow-41 (final.odb sha256 d0f73e89f25f), to try the top-layer
tool row again. signoff is still version 1.6d; its installation was laid down with the machine at the
start of the session. It took 254 seconds::

    OPEN  routing      5 of 6 items passed, 254 s
            fail top_layer: 64 nets above Metal5: core_clk on TopMetal2 at 3189.500 1929.000 um,
            core_rst_n on TopMetal2 at 3189.500 1370.000 um, host_clk on TopMetal2 at 3189.500
            1789.000 um, host_data[0] on TopMetal2 at 106.500 386.000 um, host_data[10] on TopMetal2
            at 106.500 2246.000 um and 59 more
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
    figures: wire_length_um=7.5133e+06
    SIGNOFF PARTIAL aalborg_fmt (not signed off): 0 passed; open: routing

Nothing changed since signoff-20. The 64 places are the signal ports' pins on their TopMetal2 bond pads,
and the check's help says that ports count for the top layer. The row stays open as a tool row, and
``make signal-layers`` stands in (it passed on flow-41 in signoff-21 and was not run again here, since
the database is unchanged).

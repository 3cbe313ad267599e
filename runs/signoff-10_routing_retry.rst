Routing check again on the flow-37 GDS (signoff 1.6d)
====================================================

``signoff run signoff/aalborg_fmt.toml --only routing --out build/signoff/routing10 -j 4`` ran at commit
08443f0 (with the own IR-drop script changes of own-03 uncommitted in the working tree; the routing check
reads none of them) on the final database and GDS of flow-37 (commit fc9be53), to try the top-layer tool
row again. signoff is still version 1.6d, and nothing under its installation changed after signoff-09.
It took 5 minutes 37 seconds::

    OPEN  routing      5 of 6 items passed, 336 s
            fail top_layer: 64 nets above Metal5: core_clk on TopMetal2 at 3189.500 1929.000 um,
            core_rst_n on TopMetal2 at 3189.500 1370.000 um, host_clk on TopMetal2 at 3189.500
            1789.000 um, host_data[0] on TopMetal2 at 106.500 386.000 um, host_data[10] on TopMetal2
            at 106.500 2246.000 um and 59 more
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
    figures: wire_length_um=7.5123e+06

The result is that of signoff-03 to signoff-09: each place is the centre of a signal port's pin on its
70 um TopMetal2 bond pad. The other five items pass. The row stays open as a tool row, and
``make signal-layers`` stands in (not run again; the database is unchanged since flow-37).

Routing check again on the flow-37 GDS
======================================

``signoff run signoff/aalborg_fmt.toml --only routing --out build/signoff/routing -j 4`` ran at commit
b76b973 on the final database and GDS of flow-37 (commit fc9be53), the same input as signoff-07, to try
the top-layer tool row again with signoff 1.6d. It took 4 minutes 52 seconds.

::

    OPEN  routing      5 of 6 items passed, 291 s
            fail top_layer: 64 nets above Metal5: core_clk on TopMetal2 at 3189.500 1929.000 um,
            core_rst_n on TopMetal2 at 3189.500 1370.000 um, host_clk on TopMetal2 at 3189.500
            1789.000 um, host_data[0] on TopMetal2 at 106.500 386.000 um, ... and 59 more
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
    figures: wire_length_um=7.5123e+06

The result is the one of signoff-03 to signoff-07. Every one of the 64 places is the centre of a signal
port's pin, which stands on its 70 um bond pad (TopMetal2, the pad cell IO_BOND_*). The check's help says
that ports count for the top layer, which fits a block whose pins sit on its own routing layers. On a
padded chip each signal port is a bond pad, so no padded chip can meet a top layer below TopMetal2. The
pad cells' own pin also has shapes on Metal2 to Metal5 at their outer edge, so the port could be drawn
there, but the bonding point and the abstract's pin would then no longer be the bond pad. We left the
ports where they are and the row open.

The other five items of the check (shorts, opens, the router's rule check, supply layer and wire length)
pass. ``make signal-layers`` stands in as before and was not run again here, since the database is
unchanged since flow-37.

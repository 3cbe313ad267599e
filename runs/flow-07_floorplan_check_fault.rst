Floorplan check on a planted fault
==================================

The floorplan check was run on a copy of the placed database in which
``tests/cases/floorplan/macro_in_keepout.tcl`` had moved the first deskew SRAM
into the south-east keep-out. ``make check-floorplan-fault`` repeats this in
CI and passes only if the check fails there on the keep-out.

::

    FAIL keepout_empty                1 objects in 2139.5 393.1 2721.6 975.2
         {u_core.u_deskew.g_sram\[0\].u_sram.u_macro}
    FAIL metal5_over_macros_only      18 Metal5 straps outside the SRAMs
    FLOORPLAN CHECK FAIL

The second failure is expected too: the moved macro left its Metal5 straps
behind in the deskew band. On the unchanged database every item passed.

======================  ======================  ==================
                        placed database         planted fault
======================  ======================  ==================
keepout_empty           PASS (0 objects)        FAIL (1 macro)
metal5_over_macros_only PASS (0 straps)         FAIL (18 straps)
verdict, exit code      PASS, 0                 FAIL, 1
======================  ======================  ==================

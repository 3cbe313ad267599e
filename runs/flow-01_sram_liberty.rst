SRAM output capacitance limit stops repair_design
==================================================

The first run of the flow through placement stopped in the electrical repair
after global placement. The netlist was an early synthesis of the core, taken
before its RTL was complete.

::

    [ERROR RSZ-0169] Max cap for driver u_core.g_wbank\[5\].u_site.u_sram/A_DOUT[9]
    of type RM_IHPSG13_1P_512x64_c2_bm_bist is unreasonably small 0.000pF.
    Min buffer or inverter input cap is 0.001pF

Diagnosis
---------

The flow platform's Liberty for the 1P 512x64 SRAM gives the DOUT limit as
``max_capacitance : "6.4e-14"`` in a library whose unit is the picofarad. The
kit's own SRAM library folder has the same view with ``0.064``, and the two
files differ only in that line. The 2P 512x32 views give 0.064 in both places.

Fix
---

The flow reads both SRAMs' Liberty from the kit's SRAM folder. The sign-off
configuration names the same files for the 1P macro, because sign-off would
otherwise take the flow platform's copy first.

=========================  =====================  ==================
                           before                 after
=========================  =====================  ==================
repair_design              stops at RSZ-0169      Inserted 1029 buffers
stage reached              global placement       detailed placement
=========================  =====================  ==================

Pin channel 0.3 um short after snapping
=======================================

The floorplan check failed on the first write-bank and read-bank pairs.

::

    FAIL portrait_pairs  u_core.g_rbank\[0\].u_site.u_sram (pins east) faces no
    partner across a 120 um channel; ...

Diagnosis
---------

Each macro's position was rounded to the nearest site (0.48 um) on its own.
The west macro of the first pair rounded up from 150.00 to 150.24 um and its
partner rounded down, so the channel was 119.70 um against the 120 um minimum.
The other pairs happened to round the other way.

Fix
---

Positions now snap up, and each pair's east macro is placed from the snapped
position of its west partner, so every channel is at least 120 um
(120.18 um in practice).

======================  ==============  ==============
                        before          after
======================  ==============  ==============
narrowest channel       119.70 um       120.18 um
check_floorplan         FAIL            PASS
======================  ==============  ==============

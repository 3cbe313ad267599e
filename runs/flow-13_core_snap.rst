Core snapped to sites alone is not square
=========================================

To bring the floorplan utilisation closer to 54 %, the core side was snapped
up to a whole number of sites (0.48 um) instead of 30.24 um. The floorplan
check then failed.

::

    FAIL square_die              die 3258.72 x 3258.72 um, core 2472.48 x 2472.12 um
    PASS floorplan_utilisation   54.0% (53.5 to 54.5)
    FAIL keepout_obstructed      missing on: Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1

Diagnosis
---------

initialize_floorplan trims the core height to whole rows (3.78 um), so the
core lost 0.36 um of height and was no longer square. The keep-out, a square
of a quarter of the core's width, was then drawn from the width by the
floorplan and from the height by the check, and the two disagreed.

Fix
---

The core side snaps up to 30.24 um again, a whole number of both sites and
rows. Utilisation at the floorplan then lies between 52.7 and 54 %, and the
check's band is 52.5 to 54.5 %.

=======================  ====================  ====================
                         sites only (0.48 um)  sites and rows (30.24 um)
=======================  ====================  ====================
core                     2472.48 x 2472.12 um  square
floorplan utilisation    54.0 %                53.6 % expected
floorplan check          FAIL                  see the next run
=======================  ====================  ====================

The same run gave -1.145 ns of setup slack (TNS -25.7 ns) after fmt_set_ctrl
had been revised, the early sign-off run passed in all four modes, and
``make ci`` without its bench part took 22 minutes on an otherwise idle
machine.

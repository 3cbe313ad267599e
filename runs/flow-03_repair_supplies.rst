Repair buffers without supply connections
=========================================

With the rail mended, the report stage still failed, now on its own supply
scan.

::

    FAIL supply pin place18887/VDD is not connected
    unconnected_supplies     16040

Diagnosis
---------

repair_design inserted about 8,000 buffers after the power grid had been
built and global_connect had run, so their VDD and VSS pins were on no net.
check_power_grid does not see this, since it traces shapes, which is why the
report also walks every instance's supply pins.

Fix
---

The placement stage runs global_connect between the repair and detailed
placement. The rules were stored with the grid, so no new rule is needed.

==========================  ===========  ======
                            before       after
==========================  ===========  ======
unconnected_supplies        16040        0
report stage                fails        passes
==========================  ===========  ======

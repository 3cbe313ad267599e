Supply rail lost at the keep-out edge
=====================================

The report stage on the same early netlist failed its supply check.

::

    [WARNING PSM-0038] Unconnected shape on net VSS at (2078.690um, 944.780um) -
    (2078.950um, 945.810um), layer: Metal1.
    [WARNING PSM-0039] Unconnected instance _100466_/VSS at location (2120.490um, 945.271um).
    [ERROR PSM-0069] Check connectivity failed on VSS.

Diagnosis
---------

Every cell on the row whose lower edge lies on the keep-out's north edge had
its VSS open. A row's rails are 0.44 um wide and centred on its edges, so the
rail of that row reached 0.22 um into the keep-out, where the Metal1
obstruction made pdngen drop the whole followpin segment.

Fix
---

The floorplan cuts every row that starts less than 1 um above the keep-out,
so the first remaining rail lies wholly outside it. The keep-out itself is
unchanged.

==========================  ===================  ===================
                            before               after
==========================  ===================  ===================
check_power_grid VSS        PSM-0069             all shapes connected
cells with an open VSS      one row              none
==========================  ===================  ===================

Hold buffer area and static IR drop checks
==========================================

Two of the targets are not measured by the sign-off command: hold buffers
under 8% of the cell area, and static IR drop within 2% per rail at 1.25 times
the power of the write and shift workloads. We wrote a check for each and ran
them on the placed and clock-tree databases of the current flow run, since
no routed database existed yet.

Hold buffer area
----------------

``scripts/hold_area.tcl`` reads a database (``HOLD_ODB``, by default
``build/flow/final.odb``) and adds up the area of the instances that
``repair_timing -hold`` inserted. The repair names them ``hold<N>``: on the
clock-tree database the check finds 2,003 of them, the count that the stage's
log gives (``RSZ-0032 Inserted 2003 hold buffers``). The cell area leaves out
fill, decap, pads and macros, as the flow's report does. A database without
clock tree buffers (``clkbuf_*``) fails, because its hold figure of zero says
nothing.

::

    database                 build/flow/cts.odb
    cell_area_um2            1858076
    clock_tree_buffers       3523
    hold_buffers             2003
    hold_buffer_area_um2     32734
      sg13g2_dlygate4sd3_1   2000
      sg13g2_buf_4           2
      sg13g2_buf_16          1
    hold_area_pct            1.76 (limit 8.0)
    HOLD AREA PASS

``tests/cases/hold/large_hold_set.tcl`` plants delay cells named as the repair
names them, an eighth of the cell area, in a copy of the database.

=====================  ==============  ============  =====================
database               hold buffers    hold area     verdict
=====================  ==============  ============  =====================
cts.odb                2,003           1.76%         PASS
cts.odb, planted set   16,227          12.68%        FAIL (hold buffers)
place.odb              0               0.00%         FAIL (no clock tree)
=====================  ==============  ============  =====================

The clock-tree stage repairs hold with the functional constraints only, so
the figure holds no buffers for hold in shift or capture yet.

Static IR drop
--------------

``scripts/ir_drop`` simulates both workloads on the netlist and runs
``scripts/ir_drop.tcl`` once for each. The Tcl script reads the activity,
reports power at the slow corner (1.08 V, 125 C) and runs
``analyze_power_grid`` on VDD and on VSS. Each rail is fed at its five core
supply pads (``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``), on the pad pin's
shapes on TopMetal2. Fewer than 95% of the pins annotated by the simulation,
a missing file or a grid that cannot be solved fails the check.

- Write: the testbench's ``+test=workload`` run on the netlist, with SAIF of
  the whole run as the sign-off power check takes it
  (``scripts/workload_dump.sv`` wraps the testbench and starts the dump).
- Shift: ``scripts/scan_shift_sim --dump-windows 100`` dumps 100 shift windows
  (400 test clock cycles) once every chain holds random fill and ends the
  run there. The VCD's times are moved to start at zero, because OpenSTA
  divides toggle counts by the time from zero.

The drop is solved at the workload's power and multiplied by 1.25. This is
exact: the grid is a linear network of resistors with ideal sources, and
PSM turns each cell's power into a current at the fixed supply voltage, so
every node's drop scales with the power. The pads' power is listed apart.
Their current enters at the pad ring beside the feed points, and the worst
node lies near the core's centre.

Shift on the placed database (``build/flow/place.odb`` with ``place.v``,
``constraints/shift.sdc``):

::

    annotated_pins           298535 of 298437 (100.0%)
    power_mw                 41.795
    pad_power_mw             22.854
    VDD  12.500 1.1574 1.4468 PASS
    VSS  11.700 1.0833 1.3542 PASS

``tests/cases/ir/narrow_straps.tcl`` narrows the 117 VDD straps on
TopMetal1 and TopMetal2 inside the core ring to a tenth of their width. The
vias stay, so the grid stays connected and only its resistance rises.

=================  ===========  =============  ===============  =========
database           rail         drop at P      at 1.25 P        verdict
=================  ===========  =============  ===============  =========
place.odb          VDD          12.5 mV        1.45%            PASS
place.odb          VSS          11.7 mV        1.35%            PASS
narrowed straps    VDD          21.0 mV        2.43%            FAIL
narrowed straps    VSS          11.7 mV        1.35%            PASS
=================  ===========  =============  ===============  =========

A wrong scope (no pin annotated) and a missing activity file were both seen
to fail.

What was not run
----------------

- The write workload. Its gate-level build with SAIF tracing reached 133 of
  481 objects in about 45 minutes on two threads and was stopped. The shift
  simulation on the same netlist, built at ``-O0``, took about 11 minutes for
  4,188 test clock cycles, so the workload's roughly 100,000 core cycles may
  take hours. There is no write figure yet.
- ``make ir-drop``, ``ir-drop-fault``, ``hold-area`` and ``hold-area-fault``
  as make targets, since no ``final.odb`` existed. Their steps were run by
  hand, with the case scripts pointed at ``cts.odb`` and ``place.odb``.
- The placed database has no clock tree, so the shift figure puts each
  group's clock load on its clock gate, which is where the worst node lies.
  Parasitics are estimated from placement, not extracted.

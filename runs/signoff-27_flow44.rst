Full sign-off on the flow-44 GDS
================================

``signoff run signoff/aalborg_fmt.toml --out build/signoff/full27 -j 8 --record`` ran at commit
178f761 on the flow-44 GDS (final.gds sha256 2f97ec37f9ce) after ``make THREADS=8 gds pinout
vectors-rebuilt``, from 00:25 to 01:51 (5,217 s of the tool's clock, the machine shared with the own
checks). It ends::

    SIGNOFF FAIL aalborg_fmt (not signed off): 29 passed; failed: slack, clocks; open: routing; not applicable: levels, record

=============  ==============================================================================
result         checks
=============  ==============================================================================
fail           slack (70 of 72), clocks (26 of 32)
open, tool     routing top layer (5 of 6), as in every run since signoff-03
pass (29)      lock, rebuilt, design, size, structure, frozen, equiv, placement, antenna, bench
               (17 of 17), grid, parasitics, electrical (37 of 37), corners, crossings (18 of 18),
               coverage, macros, exceptions, sdc, constrained, power, lvs (26 of 26), drc, gatesim
               (24 of 24), ir, mutants, rtl, goals, faults
=============  ==============================================================================

Misses
------

::

    fail output_setup/shift/slow_1p08V_125C: -0.70374 ns (at least 0), u_core.u_host_if.u_port.chip_drives$_DFFE_PN0P_/Q to host_data[15]; 5 of 36 endpoints miss
    fail output_setup/capture/slow_1p08V_125C: -0.70386 ns (at least 0), ... to host_data[15]; 5 of 36 endpoints miss
    fail slew/func/typ_1p20V_25C: 613.55 ps (at most 150), u_core.u_deskew.u_overrun_sync.stage1[12]$_DFF_PN0_/CLK; 10 of 15614 pins over
    fail port_skew/shift/slow_1p08V_125C/test_clk: 0.6236 ns (at most 0.5), u_core.u_deskew.g_lane[8].u_rlane.crc_q[5]$_DFFE_PN1P_/CLK at 3.145, mean 3.769; 16 of 91 port registers over

The clock slew miss is the same in mbist, shift and capture, and the port skew miss in capture.

- The output setup miss is signoff-24's (-0.490 ns on flow-42), which flow-43's named closing stage
  mended by sizing the two buf_2 between chip_drives and the host output enables. That stage names the
  flow-43 netlist and is not in the flow-44 chain.
- The overrun synchroniser's register takes its clock from clock_pin_local_3 (buf_4), which stands at
  (1297.4, 1107.5) um, about 680 um from the register at (1709.8, 842.9) um (the flow's database read
  with OpenROAD).
- The scan-in registers of read lane 8 get test_clk 0.62 ns ahead of the mean of the 91 port
  registers, behind two buf_16 of the lane group's tree.

The four misses are listed in signoff/pending with their figures. No repair was tried in this session.

Figures
-------

Written to runs/signoff.csv by ``--record``. Worst slack over the corners (ns):

=========  ==========  =========
mode       setup       hold
=========  ==========  =========
func       +0.0216     +0.0290
mbist      +0.0216     +0.0290
shift      -0.7037     +0.0203
capture    -0.7039     +0.0203
=========  ==========  =========

Power 182.14 mW at the typical corner with the pads (write workload); sign-off's static IR drop
1.000% (12.0 mV) on VDD, passing; 152,221 cells after synthesis, cell area 1.936e6 um2, 157,817 timed
and 2,152 excepted endpoints; router violations 0; bench figures as before (write 8,320 cycles a set,
verify latency 35, C2 3,209 x 2).

Not run here: the own IR-drop check, whose gate-level workload run had not ended when this was
written.

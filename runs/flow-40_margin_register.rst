Margin stage, second version: both branches of the BIST data register
=====================================================================

signoff-12 read +0.097 ns on the flow-39 GDS at read-bank SRAM 2's A_BIST_DIN[63]: the other branch of the
register whose SRAM 3 branch the first version of the margin stage had sized (runs/flow-39_margin_stage.rst).
The register u_core.u_rbank.bist_din_q[0] is an sdfrbpq_1 with 1.06 ns of output slew that drives the heads
of both buffer chains; the first version gave one chain's head a buf_8 input and rerouted its net, and the
register's delay rose by 0.05 ns.

Trial
-----

A scratch copy of the stage (not committed) on the SRAM clock branch stage's database, at 8 threads, with
the slack bound at 0.25 ns and the register rule below, routed to 0 violations and no antenna net. Its
database, extracted with flow/extract_signoff.tcl and read at the slow corner with x1.12 (one corner,
constraints/func.sdc and mbist.sdc), gave a worst setup slack of +0.304 ns in both modes, at write-bank
SRAM 1's A_BIST_DIN[0..7] and their neighbours (+0.348 ns); the read bank's chains were no longer among the
worst.

Stage
-----

flow/eco_margin.tcl now takes every path under 0.25 ns of setup slack at the slow corner with sign-off's
x1.12 extraction (21 endpoints: both branches of the register), sizes their buf_1, buf_2 and buf_4 with over
0.3 ns of output slew to buf_8 as before, and a register on them that is an sdfrbpq_1 with over 0.6 ns of
output slew to sdfrbpq_2, as the load repair after the antenna round did for one register. In the chain
(``make THREADS=8 gds``, commit 9b29cb8)::

    MARGIN BEFORE, this extraction: worst setup slack 0.003 ns (wl_data aside), 21 endpoints under 0.25 ns
    MARGIN ENDPOINTS 21
    MARGIN REGISTER u_core.u_rbank.bist_din_q\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2, slew 1.060 ns
    MARGIN SIZED 18
    MARGIN SIZED, wires of the extraction: worst setup slack 0.229 ns (wl_data aside), 5 endpoints under 0.25 ns
    MARGIN MOVED 7 of 18
    MARGIN NETS 23
    [INFO DRT-0199]   Number of violations = 712.  26.  12.  3.  3.  1.  1.  0.
    [INFO ANT-0002] Found 0 net violations.

The figures equal the trial's. The stage with its extraction took 12 minutes, final and the GDS 2 more.

Results on the flow-40 final database
-------------------------------------

Sign-off on its GDS (signoff-13, ``signoff run signoff/aalborg_fmt.toml --record --out build/signoff/full14
-j 7`` at commit 9b29cb8, 59 minutes beside the own checks) ends SIGNOFF OPEN, as signoff-12 did: 28
checks pass and only the routing check's top-layer tool row fails. Least slack per mode, read from the
run's timing/MODE/CORNER/sta.tsv:

==============================  ========================  ========================
check                           signoff-12 (flow-39)      signoff-13 (flow-40)
==============================  ========================  ========================
setup, func and mbist, slow     +0.097 ns (rbank SRAM 2   +0.304 ns (deskew SRAM 1
                                A_BIST_DIN[63])           B_BIST_BM[31])
setup, shift and capture, slow  +0.181 ns (host_data[15]  +0.179 ns (host_data[15]
                                output)                   output)
hold, slow                      +0.145 ns                 +0.142 ns
hold, fast                      +0.020 ns                 +0.020 ns
power (typical)                 177.98 mW                 177.99 mW
ir (sign-off's)                 1.04%, 12.49 mV           1.04%, 12.49 mV
cell area                       1,896,875 um2             1,896,972 um2
bench run time                  13.2 s                    15.6 s
==============================  ========================  ========================

The worst setup slack of the chip is now the shift and capture host_data[15] output, +0.179 ns, as on the
flow-37 GDS (signoff-09). runs/signoff.csv holds setup_slack_ns 0.179464 and hold_slack_ns 0.020112.

Own checks (``make THREADS=8 -k views hold-area signal-layers signal-layers-fault hold-area-fault
scan-sim-final scan-sim-fault reset-sim-final check-floorplan-final sram-lead views-fault``): views (15),
hold-buffer area 0.98%, signal layers (1,679,315 segments on Metal1 to Metal5), scan shift with random fill
(15,457 output bits, no error), four-state reset and floorplan and scan pass; every planted fault fails as
it must. SRAM clock lead at the slow corner: input registers at least 1.023 ns, output registers 0.952 ns
(fast 0.350 and 0.330 ns).

IR drop (own-05)
----------------

The activity was simulated once with ``scripts/ir_drop ... --activity-only``. Its write workload ran on the
flow-39 netlist (7,162 s of Verilator, five known 0.1 ns wl_data phase errors and nothing else,
write_set_cycles 8,320, verify latency 35); flow-40's netlist differs from it only in the masters of 18
buffers and one register, and the simulation has no cell delays, so the toggles are the same. The shift
window ran on the flow-40 netlist. ``make THREADS=8 ir-drop`` on the flow-40 database and views' slow SPEF::

    write          117.3  VDD      11.60    1.074        1.343  PASS
    write          117.3  VSS       9.64    0.893        1.116  PASS
    shift           59.6  VDD       5.97    0.553        0.691  PASS
    shift           59.6  VSS       4.64    0.430        0.537  PASS
    IR DROP PASS

``make THREADS=8 ir-drop-fault`` then failed on all three planted faults, the third for the first time::

    narrowed straps:            write VDD 2.488% FAIL
    no set_layer_rc:            solved Metal5 at 0.1368102 ohm, not the kit's 0.103
    report_power raised by 5%:  analyze_power_grid -net VDD drew 0.143 W, not the 0.1501 W of report_power

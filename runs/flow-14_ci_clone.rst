Clean-clone CI runs with scan chains stitched
=============================================

``make -j3 -k ci THREADS=8`` ran in a fresh clone (commit efe906f), the
first run with flow/scan_stitch.tcl sourced in the placement stage::

    SCAN flops 15147, chain length 946 to 947, lockups 8, excluded 141, gates created 6
    FAIL scan_flops    15147 scan flops, 141 plain {u_core.g_wlane\[0\].u_wlane.wl_data$_DFF_PN0_} ...
    FAIL scan_chains   126 chains, lengths 10 23 47 86 262 127 ...
    setup_wns_ns             -3.873
    setup_tns_ns             -56.638

Two faults of the floorplan and scan check, and one of the constraints:

- The check wanted every flop to be a scan flop, while the scan stage
  deliberately returns 141 flops to plain flops (synchroniser first stages,
  the wl_qclk output registers, the sequencer, dividers and reset
  synchronisers on ungated clocks). The check now allows a plain flop only
  off the group clocks or on a synchroniser's first stage.
- It traced chains from each SCD pin to the driving flop, and repair_design
  had put buffers on the scan nets, so it found 126 fragments. It now traces
  through buffers and lockup latches: 16 chains of 946 to 947 flops. On the
  unstitched database it fails with "chains are not stitched".
- The worst setup path ran from rl_data[3] (scan-in of chain 3) into the SCD
  pin of a core flop under the 8 ns bound of the rl_clk to core_clk
  crossing. With scan_en held at 0 no SCD pin is captured, so the modes that
  hold it (func, mbist, capture) now cut the SCD pins, with the reason in the
  SDC; shift mode still times them.

The report stage on the same placed database with the new constraints::

    unmatched_constraints    0
    setup_wns_ns             -0.924
    setup_tns_ns             -19.147

==============================  ==========  ==========
constraints                     WNS (ns)    TNS (ns)
==============================  ==========  ==========
SCD pins timed in func          -3.873      -56.638
SCD pins cut in func            -0.924      -19.147
==============================  ==========  ==========

The worst path is now the recovery of the write bank's DOUT registers from
the core reset synchroniser, through a fan-out-of-8 buffer tree to 15,000
flops that no timing repair has seen yet (-0.924 ns). The worst data path is
in C1, syndrome to key-equation register, at -0.440 ns.

Cut undone
----------

A second clean-clone CI run (commit 78e45ad) placed with the SCD pins cut
and gave the same -0.924 ns, but the early sign-off run then failed::

    FAIL  constrained  31 of 33 items passed, 174 s
        fail crossings/func: host_clk to core_clk: no bound on the paths to u_core.u_c1_dec.row_buffer[580]$_DFFE_PN0P_/SCD, ...
        note: bound a crossing with set_max_delay -ignore_clock_latency; false paths and clock groups without -allow_paths override it

The false path removed the crossing bound from every chain that changes
domain, so the cut is undone. The scan-in paths stay timed under the 8 ns
crossing bound, where the four chains that start on a core-domain flop
cannot meet it (rl_data arrives 8.3 ns after rl_clk). The fix belongs in the
scan stage: start every chain on a lane-domain flop, so that its scan-in is
an rl_clk path.

A third clean-clone run of ``.ci/run`` on commit 015e27d passed (exit 0):
bench PARTIAL with the read run open, placement and report, the early run
PARTIAL with lock, sdc, constrained and exceptions passing, and the
floorplan and scan check passing, with its planted-fault run failing as it
should. Placed setup WNS -3.873 ns.

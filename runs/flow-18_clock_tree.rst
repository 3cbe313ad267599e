First clock trees
=================

The placement stage now stitches every chain from a lane flop (flow-18), and
the new tree stage (flow/cts.tcl) takes the placed database through setup
repair with ideal clocks, clock tree synthesis and post-tree repair. Runs
flow-18 to flow-20 used the RTL of commit efe906f; flow-21 used the C1
overlap RTL of commit d1c7d2d (unchanged up to 6b1bdfb). All at THREADS=8.

Chain heads
-----------

Four chains used to start on a core flop, so their scan-in from rl_data met
an SCD pin under the 8 ns rl_clk to core_clk bound. Each domain's flops in a
group are now cut into four runs, and every chain takes one run of each
domain in the order lane, host, core::

    SCAN flops 15147, chain length 946 to 947, lockups 32, excluded 141, gates created 6
    PASS scan_heads                   0 chain heads off the lane clock
    setup_wns_ns             -0.927

The floorplan check's new scan_heads item fails on a database whose chain 0
head is moved to a core clock (``make check-floorplan-fault``).

Trees
-----

The first tree (flow-19) put a buffer every 100 um and took fifteen levels
below each group clock gate. Core flops arrived between 1.55 and 7.9 ns, and
the setup skew report read::

    Clock core_clk
      1.922 source latency u_core.u_clock_reset.u_xd_core_rst_sync.stage2$_DFF_PN0_/CLK ^
     -5.255 target latency u_core.u_deskew.u_overrun_sync.stage1[0]$_DFF_PN0_/CLK ^

Hold repair then put six delay cells on the trunk of the core reset to meet
removal at the late flops, which broke recovery at the wl_data registers
(half a cycle later on wl_qclk). A data net into an SRAM clock gate was left
with an 84 ns slew by the tree's legalisation, and scan_en, held constant by
case analysis, was never buffered (a 15,163-pin net at global route).

Fixes in flow-20:

- the flow's repair steps read constraints/flow.sdc, which leaves scan_en
  free, so repair buffers it and the shift paths take part in hold repair;
- repair_design runs again after the tree;
- buffers every 250 um, which keeps a group's tree to about eight levels;
- clock gates and clock multiplexers are dont_touch during the ideal-clock
  repair (the clone move had split gates; the remaining clones come from the
  timing-driven placement and stay until the next placement).

=====  ==========  ======================  ========  =========  =========  ============
run    RTL         tree                    WNS (ns)  TNS (ns)   hold (ns)  hold buffers
=====  ==========  ======================  ========  =========  =========  ============
19     efe906f     100 um, scan_en const   -5.431    -533.7     -0.041     2,003
20     efe906f     250 um, scan_en free    -0.895    -53.0      +0.062     2,043
21     C1 overlap  250 um, scan_en free    -1.378    -187.7     +0.026     2,010
=====  ==========  ======================  ========  =========  =========  ============

Latency under each group gate in flow-21 (core_clk, slow corner, placement
parasitics)::

    g_group[0].u_core_gate  n=3282  lat 2.889 .. 4.368
    g_group[1].u_core_gate  n=3288  lat 2.993 .. 3.599
    g_group[2].u_core_gate  n=3276  lat 2.955 .. 3.228
    g_group[3].u_core_gate  n=3330  lat 3.754 .. 5.191
    u_pad_core_clk (root)   n=19    lat 1.409 .. 7.482 (the 7.5 ns one is the negative-edge wl_qclk source)

What remains
------------

- Recovery on the core reset: -1.22 ns into u_enc_even and -1.06 ns at the
  wl_data registers, which are captured half a cycle later on wl_qclk.
- SRAM clocks are not ahead of their pin registers: the write-bank gates
  are clocked at 3.4 ns and the read-bank gates at 4.2 ns, against flops at
  2.9 to 5.2 ns. The plan wants 0.9 ns ahead (R7). Hold repair covers the
  inputs for now; BIST_DIN setup misses by 0.27 ns and a deskew read by
  0.23 ns.
- The scan links from lane to host flops read -1.38 ns in func mode against
  an expanded common period of rl_clk and host_clk. They are bounded like
  the other crossings from commit 30db841 on, after this run.
- The tree builder does not balance across gate levels: the root flops
  (reset synchronisers, dividers, sequencer) arrive at 1.4 to 2.2 ns.

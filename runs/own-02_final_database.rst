Own checks on the final database: IR drop of both workloads and SRAM clock lead
===============================================================================

The own IR-drop check had only been run on an earlier placed database (own-01), with placement parasitics
and no write figure, because the gate-level workload run had not finished. We ran it on the final
database of flow-37 (GDS of commit fc9be53), and added a report of the SRAM clock lead that the plan sets
against SRAM input hold (design review R7), which had been measured only at the clock tree.

IR drop
-------

``scripts/ir_drop`` now reads an extracted SPEF when one is given, and ``make ir-drop`` gives it the slow
SPEF of the hand-off views (the final database, the kit's rules, capacitance x1.12), in place of placement
estimates. The drop is solved at the slow corner (1.08 V, 125 C) at the workload's power and scaled by
1.25, and each rail is fed at its five core supply pads, as in own-01.

The write workload is the bench's ``+test=workload`` run on the final netlist with SAIF over the whole run.
It simulates 873 us in about two hours on one thread (7,233 s with the bench of commit b76b973 and 7,481 s
with the bench of commit dfe456c, after a Verilator build of 8 minutes on 8 threads). The first run ended BENCH FAIL with five errors, all of
this kind::

    ERROR 80308.3 ns: wl_data changed 4.448 ns after wl_clk rose, expected 4.348

The cell models give flops and latches 0.1 ns from clock to Q, so that a flop cannot take its neighbour's
new value. wl_data passes two such flops after the core clock (the wl_qclk divider and the lane output
register) and wl_clk one, so the bench's phase check, which allows 0.01 ns, sees wl_data exactly 0.1 ns
late. Every figure of the run matched the RTL (write_set_cycles 8,320, verify latency 35). The check now
accepts a workload log whose only errors are such phase errors of 0.1 ns, and ``make ir-log-fault`` shows
it failing on a data error, on a phase error of 0.3 ns and on a log without a verdict. The check's limit
for the run went from two to four hours. Make had deleted the first run's SAIF with its failed recipe, so
the workload was simulated again with the current bench (bench-10, which changed checks and not the
stimulus). It ended with the same five phase errors and the same figures.

The SAIF that Verilator writes could not be read at first (STA-0169). It holds a top-level INSTANCE for the
bench's package beside the wrapper's, and an empty INSTANCE for each of four unnamed UDPs. The check now
keeps only the wrapper's block without the empty instances (``keep_instance``), which changes no count.
``make ir-log-fault`` also shows the filter dropping both kinds and failing on a SAIF without the wrapper.

``make ir-drop`` with the scripts of commit 092dda6, on the final database::

    workload    power mW  rail   drop mV   % at P  % at 1.25 P
    write          117.3  VDD      24.20    2.241        2.801  FAIL
    write          117.3  VSS      10.40    0.963        1.204  PASS
    shift           59.6  VDD       8.43    0.781        0.976  PASS
    shift           59.6  VSS       5.41    0.501        0.626  PASS
    limit 2.00% of the supply at 1.25 times each workload's power
    IR DROP FAIL

Annotation was 329,723 pins for the write run and 328,623 for shift, against 328,543 pins of the design.
The pads drew 25.6 mW and 21.5 mW more, which enter at the pad ring and are left out of the figures.

=====================  ===========  ==============  ================  =========
database, workload     rail         drop at P       at 1.25 P         verdict
=====================  ===========  ==============  ================  =========
place.odb, shift       VDD          12.5 mV         1.45%             PASS
place.odb, shift       VSS          11.7 mV         1.35%             PASS
final.odb, shift       VDD          8.4 mV          0.98%             PASS
final.odb, shift       VSS          5.4 mV          0.63%             PASS
final.odb, write       VDD          24.2 mV         2.80%             FAIL
final.odb, write       VSS          10.4 mV         1.20%             PASS
=====================  ===========  ==============  ================  =========

The write workload's VDD drop fails the 2% limit. The worst node, 1.0558 V, lies at (1855, 2150) um in
the channel between write-bank SRAMs 4 and 5, among the buf_16 clock buffers of core group 1
(clkbuf_6_40_0 and its neighbours). It is a local spot: the next worst 100 um tile reads 16.0 mV, the
average drop is 9.1 mV, and VSS reads 7 to 8 mV at the same place. The channel's VDD TopMetal1 strap at
x = 1890 um runs inside SRAM 5's halo, where the grid has no via stack down to the rails from y = 1878 to
2748 um, so the channel's VDD rails are fed from the strap at x = 1830 only, while both VSS straps of the
channel have their stacks. Sign-off's ir check finds its worst VDD node on the same cell row (12.5 mV at
1.2 V, 1.04%, signoff-09), with about the same instance power nearby (1.38 mW in a 300 um square against
1.13 mW here). We have not found why this analysis reads twice the drop there. Until then the own figure
stands as a miss in signoff/pending.

SRAM clock lead
---------------

``make sram-lead`` (scripts/sram_lead.tcl) reports, for each core_clk SRAM port, the least clock lead of
the SRAM over the registers on its input pins and on its output pins, through buffers and delay cells. It
reads the final database and the views' extracted SPEF, one corner a session, since a two-corner session
gives forwarded and divided clocks the other corner's latency. It gives figures and no verdict.

::

    SRAM LEAD slow input registers: 12 core_clk ports, least lead 0.782 ns, 5 under 0.9 ns
    SRAM LEAD slow output registers: 12 core_clk ports, least lead 0.718 ns, 4 under 0.9 ns
    SRAM LEAD fast input registers: 12 core_clk ports, least lead 0.176 ns, 12 under 0.9 ns
    SRAM LEAD fast output registers: 12 core_clk ports, least lead 0.156 ns, 12 under 0.9 ns

==============================  =============================  ===================
port                            least input lead, slow (ns)    register
==============================  =============================  ===================
read bank SRAM 0                0.782                          din_q[58]
read bank SRAM 1                0.802                          bm_q[0]
read bank SRAMs 2 and 3         0.859                          bm_q[6], addr_q[0]
deskew SRAM 0 port B            0.815                          b_men_q[0]
write bank SRAMs 0 to 5         1.19 to 1.47
deskew SRAM 1 port B            1.721
==============================  =============================  ===================

With placement estimates in place of the SPEF the same script reads at least 1.140 ns on cts.odb,
route.odb and final.odb alike, as flow-29 did at the tree. For read-bank SRAM 1 the SRAM's clock arrives
at 2.863 ns estimated and 2.915 ns extracted, but the register bm_q[0] at 4.114 ns estimated and 3.717 ns
extracted. The register trees were balanced against estimates that overstate their wires, and the lead
shrank when they were extracted. Sign-off meets hold at these pins in every mode and corner, and hold
buffers take 0.98% of the cell area, so the plan's 0.9 ns is not held at five read-side ports while the
targets that it serves are met.

What was not run
----------------

- ``make ir-drop-fault`` was not run again on the final database. The planted fault of own-01 (straps
  narrowed to a tenth) was shown failing on the placed database.
- The cause of the difference between this analysis and sign-off's at the worst VDD node was not found.
- The SRAM lead report has no planted-fault run, since it gives no verdict.

CI
--

``.ci/run`` in a fresh clone of commit a67a2ab, which holds these scripts and the new pending row, with an
empty HOME and only PATH, FLOW_HOME and PDK_ROOT set, passed in 16 minutes 36 seconds (bench 17 of 17 in
59 s, mutants in 323 s, the flow to placement, the early checks and the floorplan and scan check with its
two planted faults).

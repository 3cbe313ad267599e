SRAM clock branch stage: every SRAM leads its pin registers by 0.9 ns again
==========================================================================

own-02 measured, on the extracted final database of flow-37, that the four read-bank SRAMs and deskew
SRAM 0's port B led their input pin registers by only 0.78 to 0.86 ns at the slow corner, under the
0.9 ns that the plan sets (design review R7). Sign-off met hold there, so the finding stood as an open
item. This run found its cause and repaired it with one scripted ECO stage on the routed database.

Cause
-----

A scratch trace of the clock paths on the flow-37 final database with the views' slow SPEF (one corner a
session) showed where the read-bank SRAM 0 clock spends its time::

    clock_sram_tap42007/X (buf_16, group 3 tap)     out 1.581
    max_length42024/X     (buf_16)                  out 1.818   drives 5 loads
    clock_sram_local42011/A                          in  2.333   slew 0.987 ns
    clock_sram_local42011/X (buf_8)                  out 2.700
    SRAM gate GCLK -> A_CLK                          in  2.924

The net of max_length42024 (net42023) carries the group 3 tap to the five SRAM clock buffers of these
ports, two at x = 1,300 um beside the driver (1,609, 1,164 um) and three 800 um and more to the west and
south. Its loads see 0.90 to 1.02 ns of slew, so 0.5 ns of wire and a 0.37 ns buf_8 stage stand between
the tap and each SRAM gate; the write-bank SRAMs' equivalent net (net42026) shows 0.20 to 0.46 ns. The
clock tree was balanced against placement estimates (flow-29: at least 1.14 ns), which did not show this.

Stage
-----

``sramclk`` (flow/eco_sram_clock.tcl) runs after ``antcap`` on its extraction with the kit's rules and
sign-off's x1.12 at the slow corner. Each net that drives an SRAM clock buffer (clock_sram_local) with more
than 0.6 ns of slew gives its loads farther than 500 um from the driver a buf_16 of their own, placed
halfway between the driver and their centre; the stage then legalises with the unchanged cells locked and
routes the changed nets again, as the pin stage does. ``final`` now reads its database. In the chain
(``make THREADS=8 sramclk``, commit e14a85e)::

    SRAMCLK SRAM CLOCK BUFFER clock_sram_local42011 input slew 0.987 ns on net42023
    (the other seven SRAM clock buffers: 0.16 to 0.46 ns)
    SRAMCLK NET net42023: clock_sram_branch_1 at (1213.5, 1080.5) um for 3 of 5 loads:
            clock_sram_local42010 clock_sram_local42011 clock_sram_local42013
    SRAMCLK NETS 2: clock_sram_branch_net_1 net42023
    [INFO DRT-0199]   Number of violations = 96.  ... = 1.  ... = 0.
    [INFO ANT-0002] Found 0 net violations.

Legalisation moved the buffer 96 um east, to (1,301, 1,089) um, next to the two near loads. The stage took
9 minutes at 8 threads. A first run of the stage had been started twice at once by two make invocations
(the IR-drop fault target's prerequisites reached the new chain while it ran); the stage was then run
again alone, and its database was byte for byte the one the double run had left (sha256 549bce85...), so
final, which had been built from it, was not built again. A make invocation for the own checks with
THREADS=4 also rewrote the placement stage's stamp and started that stage; it was stopped within seconds,
before it wrote anything, and the stamp was set back to its THREADS=8 content and an older date by hand.

Results
-------

``make sram-lead`` on the new final database and the views' SPEF (one corner a session):

==================================  ========================  ========================
port                                lead slow, flow-37 (ns)   lead slow, flow-38 (ns)
==================================  ========================  ========================
read-bank SRAM 0                    0.782                     1.009
read-bank SRAM 1                    0.802                     1.023
read-bank SRAMs 2 and 3             0.859                     1.265, 1.267
deskew SRAM 0 port B                0.815                     1.041
write-bank SRAMs 0 to 5             1.19 to 1.47              1.19 to 1.46
deskew SRAM 1 port B                1.721                     1.712
least lead, output registers        0.718                     0.939
least lead, fast corner (in, out)   0.176, 0.156              0.347, 0.323
==================================  ========================  ========================

The four read-bank SRAM clocks and deskew SRAM 0's port B clock now arrive 0.24 to 0.42 ns earlier at the
slow corner (read-bank SRAM 0 at 2.687 ns against 2.924). No port is under 0.9 ns at the slow corner, for
input or output registers. At the fast corner every lead is still under 0.9 ns (0.35 to 0.68 ns); the plan
derives its 0.9 ns from the slow corner's hold time, and hold at the fast corner is met by sign-off.

Own checks on the new final database (``make own-checks`` targets except IR drop, THREADS=8): floorplan and
scan (16 chains of 956 and 957 flops), hold-buffer area 0.98%, signal layers (1,678,730 segments on
Metal1 to Metal5), four-state reset simulation and scan shift simulation (15,457 output bits, no error)
pass, and each planted-fault run fails as it must.

IR drop on the flow-38 final database (own-04)
----------------------------------------------

The gate-level workload run on the new final netlist (bench workload, SAIF) took 9,517 s and ended with the
five known 0.1 ns wl_data phase errors only (write_set_cycles 8,320, verify latency 35); the shift window
was simulated again. ``make ir-drop`` with the scripts of commit 657f439::

    write          117.3  VDD      11.60    1.074        1.343  PASS
    write          117.3  VSS       9.64    0.893        1.116  PASS
    shift           59.6  VDD       5.97    0.553        0.691  PASS
    shift           59.6  VSS       4.64    0.430        0.537  PASS
    IR DROP PASS

The figures equal own-03's on flow-37. ``make ir-drop-fault`` was not run again on this database; its
planted faults failed on the flow-37 database with the same scripts (own-03).

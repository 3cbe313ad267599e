SRAM clock lead stage on the level-codeword layout
=================================================

The plan clocks each SRAM at least 0.9 ns ahead of its pin registers at the slow corner (design
review R7). On the flow-46 final database ``make sram-lead`` read 0.585 ns at the inputs and
-0.269 ns at the outputs, with 3 and 5 of the 12 core_clk ports under 0.9 ns (own-13). flow-47 is the
chain of commit 2a64320: flow-46's databases up to ``porthold`` (porthold.odb sha256 ce0b1798e3b0,
unchanged), then the new stage ``sramlead`` (flow/eco_sram_lead.tcl) and its antenna round
``antlead``, ``final`` and the GDS. ``make THREADS=8 gds`` ran them: sramlead 10.5 minutes with its
extraction, antlead 11.5 minutes, final and the GDS 5 minutes.

Causes
------

A trace of each missing port's clock path on the flow-46 final database, with the views' slow-corner
SPEF (scratch script), read:

- Read-bank SRAMs 0 and 1 and deskew SRAM 0's port B hang on ``clock_sram_branch_1``, which the
  sramclk stage hung below ``max_length43321``, itself below the group 3 tap ``clock_sram_tap43304``.
  Their clock buffers' inputs arrive at 2.67 to 2.68 ns; deskew SRAM 1's, fed from the tap's own net,
  at 1.83 ns. The extra stage costs 0.408 ns. Their registers hang on the group 0 register tree at
  3.7 to 3.9 ns, so these SRAMs led by 0.59 to 0.77 ns.
- Write-bank SRAM 2's ``dout_q[56]`` at (1820, 2264) um hangs on ``clock_sram_local43294``, the clock
  buffer ahead of SRAM 4's clock gate, at 2.354 ns, 0.269 ns before its SRAM. Its read path had
  +0.480 ns of setup slack at the slow corner, the least of any SRAM output.
- A few single registers hang on upper tree buffers: write-bank SRAM 0's ``dout_q[60]`` on
  ``clkbuf_3_5_0`` (lead 0.699 ns), read-bank SRAM 0's ``dout_q[48]`` and ``dout_q[39]`` on
  ``clkbuf_7_12__f`` and ``clkbuf_7_9__f`` (0.592 and 0.635 ns), and deskew's ``b_addr_q[0]`` on a
  group 1 tree buffer (0.585 ns).

Stage
-----

The stage reads porthold.odb with the kit-rule extraction scaled by 1.12 and 0.88 (flow.sdc, both
corners) and changes 18 cells:

=====================================  ==========================================================
step                                   change
=====================================  ==========================================================
branch                                 ``clock_sram_branch_1`` moves from below ``max_length43321``
                                       to the tap's net (estimated advance 0.408 ns)
setup into the advanced ports          8 paths under 0.658 ns, all read-bank SRAM 1's
                                       A_BIST_BM[56..63] from ``mb_bm_q[0]`` (+0.439 ns): 7 buffers
                                       of the chain (4 buf_2, 3 buf_4) take buf_8
register clock delays                  ``b_addr_q[0]`` 2 buf_2, read-bank SRAM 0's ``dout_q[39]``
                                       1 buf_2 and ``dout_q[48]`` 2 buf_2, write-bank SRAM 0's
                                       ``dout_q[60]`` 3 buf_2, write-bank SRAM 2's ``dout_q[56]``
                                       2 dlygate4sd3_1 and a buf_2 (1.319 ns asked)
=====================================  ==========================================================

A register is delayed only if its input hold exceeds the delay and 0.1 ns at the slow corner and half
the delay and 0.1 ns at the fast corner, and its output setup exceeds the delay and 0.25 ns. A first
run compared the fast-corner hold with the whole slow-corner delay and left ``dout_q[56]`` out
(+1.301 ns of fast hold against 1.369 ns); it was stopped during routing. The second run's route ended
with 0 violations. check_antennas found 1 net over the ratio (net40101, into read-bank SRAM 1's
A_DIN[50]); ``antlead`` put 2 diodes on it and left 0.

Results
-------

``scripts/sram_lead.tcl`` on sramlead.odb with its kit-rule extraction scaled as sign-off does (one
corner a session):

=======================  ==========================  ==========================
port group               flow-46 (slow corner)       flow-47 stage database
=======================  ==========================  ==========================
least input lead         0.585 ns (3 of 12 under)    0.965 ns (0 of 12 under)
least output lead        -0.269 ns (5 of 12 under)   0.947 ns (0 of 12 under)
=======================  ==========================  ==========================

The three moved SRAMs' clocks advanced by 0.22 ns at the slow corner (read-bank SRAM 0 from 3.137 to
2.918 ns), about half the stage delay, since the tap's net now carries their branch's wire too; deskew
SRAM 1's port B came 0.13 ns later (lead 1.559 ns). The fast-corner leads are 0.30 to 0.68 ns; the
plan states the target at the slow corner only.

SRAM pin slack, own one-corner STA (scratch script, estimates), before and after:

=====================================  =====================  =====================
pin group                              flow-46                flow-47 stage database
=====================================  =====================  =====================
read-bank SRAM 0 inputs, fast hold     +0.051 ns              +0.152 ns
read-bank SRAM 1 inputs, fast hold     +0.029 ns              +0.153 ns
read-bank SRAM 1 inputs, slow setup    +0.439 ns              +0.971 ns
read-bank SRAM 0 inputs, slow setup    +0.790 ns              +0.708 ns
deskew SRAM 0 port B inputs, mbist     +0.686 ns              +0.683 ns
write-bank SRAM 2 outputs, slow setup  +0.480 ns              +1.441 ns
=====================================  =====================  =====================

The same scratch session for each mode and corner on sramlead.odb (one corner loaded, kit-rule
extraction scaled by 1.12 and 0.88) read setup at the slow corner +0.0252 ns in func and mbist
(set control's dec_erasures[6], +0.0216 ns on flow-46) and +0.0049 ns in shift and capture, and hold
+0.0574 ns at the fast corner in every mode. On the flow-46 database the same session read +0.0216
and +0.0109 ns, as signoff-29 did. The shift and capture path is chain 3's scan-out, read-bank SRAM
2's ``dout_q[9]`` to wl_data[3]: the reroute added 2 fF to the register's output net (0.2410 to
0.2429 pF), which costs 6 ps. These figures are estimates, since the session is not part of the
repository; sign-off's figures are in signoff-30.

Trial not kept
--------------

A further stage after antlead gave the scan-out path's load on ``dout_q[9]``'s net a buf_8 beside the
register. The register's output then drove 0.116 pF instead of 0.243 pF (0.646 ns instead of
0.878 ns), but the new buffer drove the same 0.268 pF wire to ``wire40321`` and added 0.338 ns: the
same scratch session read -0.0020 ns in shift and capture. The register lies far from its pad and
both wires are long, so a buffer at either end does not pay. The stage was taken out of the chain,
and final and the GDS were made again from antlead.odb.

Hashes (sha256, first 12)
-------------------------

sramlead.odb 4a332e3b04de, antlead.odb d2bea5f93732, final.odb 8afaf0fdf9db, final.v 94837cb05334,
final.gds c5cd1646a35d (the GDS records its write time, so two writes of one database differ in
their date fields only: 2,622 bytes here). The layout picture (doc/layout.png) is redrawn from this
final database.

Chain rebuilt on a new machine; margin stage for the read bank's BIST data chain
================================================================================

The machine that held the build cache was replaced again. The whole chain was rebuilt from a clean build
folder with ``make THREADS=8 gds`` at commit c50f84b, and a new stage, ``margin``, then took back the setup
margin that the SRAM clock branch stage had spent (signoff-11: +0.003 ns).

Rebuild (flow-39a)
------------------

Each stage's figures were compared with the records that first gave them:

=====================  ===================================  =====================================
stage                  record                               rebuild
=====================  ===================================  =====================================
synthesis, floorplan   core 2,509.92 um, die 3,296.16 um    the same
global route           overflow 1,110 (Metal3 612, Metal4   the same
                       370, Metal5 124), flow-31
detailed route         49,671 violations after the first    the same
                       iteration, flow-31
first ECO              514 cells, 588 nets, flow-33         the same
second to fourth ECO   161 cells, 221 nets; 91 and 114;     the same
rounds                 67 and 72, flow-34
antfix, antcap         flow-37                              the same (antcap: r_row[2] to
                                                            sdfrbpq_2; 53, 12, 7, 0 violations)
sramclk                net42023 split; 96, 1, 0             the same; the database is byte for
                       violations; sha256 549bce85...,      byte flow-38's (sha256
                       flow-38                              549bce852c74...)
=====================  ===================================  =====================================

The chain took 3 hours 14 minutes at 8 threads on this machine (synthesis 3 minutes, placement 7, detailed
route 29, the four ECO rounds 1 hour, the antenna session to the SRAM clock branch stage 1 hour 25 minutes,
final and GDS 2). The flow prints ``fatal: not a git repository`` during the GDS stage from a tool that
the stage calls; the stage ends normally and the GDS is complete.

Cause of the least margin
-------------------------

Own STA at the slow corner on the SRAM clock branch stage's database with the extraction of
flow/extract_signoff.tcl times 1.12 (one corner, constraints/func.sdc; a scratch script, not committed)
read +0.003 ns, as signoff-11 did, at read-bank SRAM 3's A_BIST_DIN[0..7], and +0.199 ns at the next
endpoint. The path of bit 0 (arrival times in ns)::

    u_core.u_rbank.bist_din_q[0]/CLK (group 0 tree)           3.735
    u_core.u_rbank.bist_din_q[0]/Q  sdfrbpq_1, 0.168 pF, 1.06 ns slew   4.799
    place35345 .. place35337: nine placement buffers, buf_1, buf_2 and one buf_4,
      driving 0.07 to 0.26 pF, output slew 0.43 to 0.82 ns, 0.59 to 0.81 ns a stage   11.184
    wire38357  buf_4, fanout 8                                11.593
    u_core.u_rbank.sram[3].u_sram.u_macro/A_BIST_DIN[0]       11.597 (required 11.600)

Its capture clock comes from the SRAM clock branch buffer (SRAM 3's gate at 10.70 ns in the next period),
0.42 ns earlier than before that stage. The chain is the kind that the path stage had found on the
byte-mask register bist_bm_q[0] (flow-36): the placement's buffers on a long net were never sized, since
the path had margin until the clock moved.

Stage ``margin`` (flow/eco_margin.tcl)
--------------------------------------

After ``sramclk``, on its extraction with the kit's rules and sign-off's factors (x1.12 slow, x0.88 fast),
every buf_1, buf_2 or buf_4 with more than 0.3 ns of output slew at the slow corner on a path with less
than 0.1 ns of setup slack (about 1% of the period) takes buf_8, as the path stage does; legalisation with
the unchanged cells locked, and only the changed cells' nets routed again. ``final`` now reads its
database. In the chain (commit 963c440)::

    MARGIN BEFORE, this extraction: worst setup slack 0.003 ns (wl_data aside), 8 endpoints under 0.10 ns
    MARGIN ENDPOINTS 8          (SRAM 3 A_BIST_DIN[0..7], one chain)
    MARGIN SIZED 9              (place35337 to place35345 to sg13g2_buf_8)
    MARGIN SIZED, wires of the extraction: worst setup slack 0.166 ns (wl_data aside), 0 endpoints under 0.10 ns
    MARGIN MOVED 4 of 9
    MARGIN NETS 10
    [INFO DRT-0199]   Number of violations = 302.  ... = 7.  ... = 3.  ... = 0.
    [INFO ANT-0002] Found 0 net violations.

The stage's hold figure (-0.673 ns, the same before and after the sizing) is that of the write lanes'
wl_data output registers, which the two-corner session times against the mixed-corner wl_qclk (Open in the
README); sign-off times hold one corner at a time. The stage took 10 minutes with its extraction; final and
the GDS 2 more.

Results on the flow-39 final database
-------------------------------------

Sign-off on its GDS (signoff-12, runs/signoff-12_flow39_gds.rst) ends SIGNOFF OPEN, the routing check's
top-layer tool row being the only item that failed: worst setup +0.097 ns (func and mbist, slow, read-bank
SRAM 2's A_BIST_DIN[63], the other branch of the same register), +0.003 ns before the stage. The stage had
estimated +0.166 ns with the old wires; the reroute and the larger load on the register took 0.10 ns from
the SRAM 2 branch, which the stage did not look at again after its route.

Own checks on the new final database (``make THREADS=8 -k views hold-area signal-layers
signal-layers-fault hold-area-fault scan-sim-final scan-sim-fault reset-sim-final check-floorplan-final
sram-lead``): the views check passes (15 views), hold-buffer area 0.98%, signal layers 1,679,004 routed
segments on Metal1 to Metal5, scan shift simulation with random fill 15,457 output bits with no error, the
four-state reset simulation and the floorplan and scan check (16 chains of 956 and 957 flops) pass, and
the planted faults of the signal-layer, hold-area and scan-shift checks fail as they must. The SRAM clock
leads are those of flow-38 (slow: input registers at least 1.009 ns, output registers 0.939 ns; fast
0.347 and 0.323 ns), since the stage changed no clock net.

``make views-fault`` on the flow-39 views fails on its three planted faults (a missing GDS, an empty typical
SPEF, a fast Liberty model without arcs on core_clk) as it must. CI from a clean clone of commit 22b144c
with an empty HOME (``.ci/run``) passed in 13 minutes 27 seconds beside the IR-drop check's workload run.

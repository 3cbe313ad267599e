Finish stage on the level-codeword layout
=========================================

signoff-27 read three kinds of miss on the flow-44 GDS: output setup at five host outputs in shift and
capture (-0.704 ns at host_data[15]), clock slew at ten register clock pins (613.55 ps at the typical
corner, against 150) and test_clk port skew in shift and capture (0.624 ns, against 0.5). flow-43 had
mended the first by a closing stage that named its own netlist's cells, which the flow-44 netlist no
longer has. The new stage ``finish`` (flow/eco_finish.tcl) finds each kind from the design, and the
antenna round runs once more after it as ``antfinish``. Both ran on the flow-44 database at THREADS=8
(``make THREADS=8 antfinish``, 22 minutes), followed by ``final`` and the GDS (3 minutes). Every earlier
stage kept its hash.

Causes
------

- Host outputs. The host port's direction register (chip_drives) reaches the pads' output enables
  through buf_2 stages that carry 0.7 to 0.8 ns of slew each at the slow corner::

      9  200.5639  0.6476  0.8193  4.8332 ^ u_core.u_host_if.u_port.chip_drives$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
      5  218.8447  0.6961  0.8098  5.6430 ^ place33672/X (sg13g2_buf_2)
      5  244.7382  0.7769  0.9090  6.5520 ^ place33671/X (sg13g2_buf_2)

- Clock slew. A round of the third ECO pass gave registers with a slow clock pin a buf_4 at the centre
  of the registers of one net. Where those registers lay far apart, the buffer stood far from all of
  them: clock_pin_local_3 at (1297, 1108) um drives overrun synchroniser stages at (775, 1444),
  (490, 1349) and (1709, 843) um.
- Port skew. The lane registers hang on four gated clocks. Those of lanes 8 to 15 are clones beside
  the lanes with trees three levels deep, and those of lanes 0 to 7 have five, so in shift mode lanes 8
  to 15 are clocked about 0.6 ns ahead of lanes 0 to 7 and of the mean of the port registers.

Stage
-----

The stage reads the antpin database with the kit-rule extraction scaled to the slow corner, in shift
mode, and changes 23 cells:

=====================================  ==========================================================
step                                   change
=====================================  ==========================================================
host output enables                    place33670, place33671 and place33672 buf_2 to buf_8
clock pins far apart                   16 register clock pins over 0.2 ns (worst 0.900 ns) on four
                                       nets; 10 new buf_4, one for each group of loads more than
                                       100 um from its driver; the four drivers buf_4 to buf_8
early lane gates                       lane registers' median 3.850 ns; the clones of groups 2
                                       and 3 were 0.522 and 0.538 ns ahead, 3 buf_2 stages each
=====================================  ==========================================================

Only the changed cells moved in legalisation, and only their 30 nets were routed again. Detailed
routing ended with 0 violations, and check_antennas found 2 nets over the ratio (clock_pin_local_net_2
and clknet_2_1_1_core_clk_core_regs). ``antfinish`` put 4 diodes on them and left 0 nets over the
ratio. The stage log's ``after`` lines are timed on global-route estimates for every net, so they do
not compare with its ``before`` lines, which are timed on the extraction.

Own timing check
----------------

An own STA session for each mode and corner (one corner loaded, kit-rule extraction of antfinish.odb
scaled by 1.12 and 0.88, 5% OCV) read:

=======  ==================  =================  =========================
mode     setup, slow (ns)    hold, fast (ns)    worst clock slew (ps)
=======  ==================  =================  =========================
func     +0.02               +0.03              143 (typical corner)
shift    +0.01               +0.06              195 (slow corner)
capture  +0.01               +0.03              195 (slow corner)
mbist    +0.02               +0.03              195 (slow corner)
=======  ==================  =================  =========================

The session is a scratch script outside the repository, so these figures are estimates. It read hold
at the fast corner only, which missed what sign-off found next.

Sign-off on the flow-45 GDS (signoff-28)
----------------------------------------

``signoff run signoff/aalborg_fmt.toml --out build/signoff/full28 -j 8 --record`` was stopped after 61
minutes, once its slack and clocks checks had ended, so it wrote no record row. Output setup, clock
slew and test_clk port skew passed, and the check failed each of their pending rows with "nothing fails
under the pending row: remove the row". Slack failed on a new miss::

    fail hold/shift/slow_1p08V_125C: -0.25762 ns (at least 0), rl_data[10] to
         u_core.u_deskew.g_lane[10].u_rlane.bit_q$_DFF_PN0_/D; 6 of 30288 endpoints miss, by 1.112 ns in all

capture read the same. In the test modes rl_data carries scan data against test_clk with a minimum input
delay of 1.0 ns, and the three buf_2 stages clock lanes 8 to 15 about 0.39 ns later at the slow corner,
so six register pins fed from rl_data lost their hold margin. Their setup slack is 5.5 ns and more. The
checks that had ended passed: lock, rebuilt, design, size, structure, frozen, equiv, placement,
antenna, bench, grid, parasitics, electrical, corners, crossings, coverage, macros, exceptions, sdc,
constrained, power, ir, gatesim, lvs and mutants, with routing open on its top-layer tool row. DRC had
not ended.

Input hold stage (flow-46)
--------------------------

The new stage ``porthold`` (flow/eco_port_hold.tcl) runs after ``antfinish`` in shift mode. Each
register pin fed from an input port with under 0.08 ns of hold slack at either corner, and with 3 ns
of setup slack or more, gets a dlygate4sd3_1 at the pin::

    PORTHOLD ENDPOINT u_core.u_deskew.g_lane[10].u_rlane.bit_q$_DFF_PN0_/D from rl_data[10] hold -0.258 ns, setup 6.001 ns
    PORTHOLD ENDPOINT u_core.u_deskew.g_lane[13].u_rlane.wr_data[26]$_DFFE_PN0P_/SCD from rl_data[11] hold -0.247 ns, setup 5.989 ns
    PORTHOLD ENDPOINT u_core.u_deskew.g_lane[10].u_rlane.wr_data[17]$_DFFE_PN0P_/SCD from rl_data[10] hold -0.239 ns, setup 5.984 ns
    PORTHOLD ENDPOINT u_core.u_deskew.g_lane[11].u_rlane.bit_q$_DFF_PN0_/D from rl_data[11] hold -0.214 ns, setup 5.957 ns
    PORTHOLD ENDPOINT u_core.u_deskew.g_lane[13].u_rlane.shift_q[18]$_DFF_PN0_/SCD from rl_data[8] hold -0.104 ns, setup 5.897 ns
    PORTHOLD ENDPOINT u_core.u_deskew.g_lane[8].u_rlane.bit_q$_DFF_PN0_/D from rl_data[8] hold -0.052 ns, setup 5.846 ns
    PORTHOLD ENDPOINTS 9 under 0.08 ns

Three more pins (lanes 3, 9 and 10, +0.054 to +0.076 ns) took one as well. The stage's first two
attempts stopped with a segmentation fault in OpenSTA: a timing query between readings of
find_timing_paths results frees them, so the stage now reads every path before it asks for setup slack.
The stage took 10 minutes, with 14 nets routed again, 0 violations and 0 nets over the antenna ratio;
``final`` and the GDS followed. Hashes::

    porthold.odb ce0b1798e3b0   final.odb 6b7a093d63d0   final.v 281c2dfe5b72   final.gds b41f26cd3f8b

Sign-off on the flow-46 GDS is signoff-29.

Hashes (sha256, first 12 digits)::

    synth.v cadeaca3df2c   antpin.odb 137b5a625763   finish.odb 6f44a28cfb27   antfinish.odb 150ed17022c9
    final.odb c08aaff2e39f   final.v 19eea04125f5   final.gds 65d664a2e147

Not done
--------

The plan's SRAM clock lead (0.9 ns at the slow corner) is not repaired here. Write-bank SRAM 2's read
register dout_q[56] hangs on the clock buffer in front of SRAM 4's clock gate, put there by the pin
move of the third ECO pass, so it is clocked 0.27 ns ahead of its SRAM. No register-tree buffer of
its gate lies within 500 um, so a move like the others would take it to another gate, which changes
its scan clock group.

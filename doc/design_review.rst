Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan. They
worked concrete cases through it and reported the faults they could show. A second review of the plan
added cases C1 to C5. Each row gives the failing case, its severity, the fix now in the specification,
and the test or run that covers it, with its result on the trial netlist (runs/ has the records).
Rows whose covering run belongs to the first full pass (clock tree, routing, sign-off) say so.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Rewrites in an extra slot of 16 codewords: one failed row made a set take 10,240 cycles (67.9 MB/s).
     - high
     - The stream is a sequence of positions. A rewrite takes the next free position on another lane and
       costs one codeword; 502 spare cycles a set pay for 3.9 rewrites.
     - bench run workload (one forced RWW failure per set): passes, write_set_cycles 8,320 against 8,694
   * - R2
     - A slot-3 row's rewrite lands in the next set. Waiting for it on read overran the deskew buffer,
       not waiting gave 11 erasures with two lost tracks.
     - high
     - Head gap stated (1,024 cycles), both rotations derived in the plan. A later good copy replaces a
       failed one, and a read set completes at READ_DEADLINE. The guaranteed case is stated: two lost
       tracks with one rewrite a set. Rewrites spread a set over 64 + k positions, so two lost tracks can
       hold 8 + min(k, 2) of its rows, and a set beyond ten erasures is reported bad.
     - long run R2 (one slot-3 failure a set, ten sets, two dead tracks, 60 MHz): every set corrected,
       no overrun, no gap in the write stream; bench run read (two slot-3 failures a set): each set's
       erasures as its positions predict, the set beyond the guaranteed case reported bad, no overrun;
       set-buffer Murphi models pass
   * - R3
     - A dead read head or stopped rl_clk made every row of a lane fail for good; the verify set was never
       released and the host stalled with no error.
     - high
     - Rewrite limit per row (default 3), release at the limit with FAIL_LOG and row_failed, dead-lane
       count that marks a lane dead and skips it for rewrites.
     - bench run rww_faults: passes; Murphi model of the messages passes
   * - R4
     - A host reset alone left the core side of the FIFO with stale words; a lane reset made a consumed
       deskew slot look full again.
     - high
     - Every crossing is reset on both sides when either side's reset is asserted, and its ports stay not
       ready until both sides are up.
     - bench runs core_reset, host_reset, lane_reset: pass; with the host side's half of the reset
       removed (tests/cases/faults/host_reset_one_side.patch, sign-off's faults check) the bench fails
       in host_reset, spi_regs and read_resets (signoff-16)
   * - R5
     - Reset synchroniser flops on the chains load scan data and clear their domain in random-fill shift.
     - high
     - In test_mode each domain's reset comes from its pin through a mux after the synchroniser.
     - scan shift simulation with random fill (make scan-sim-final): passes on the final netlist of
       flow-37, 16 chains, 15,457 output bits, no domain reset during shift; also on flow-34, flow-33
       and flow-28
   * - R6
     - wl_data launched on the falling edge of wl_clk left 0.25 to 0.6 ns for pad, clock-to-output and
       tree.
     - high
     - The lane output registers clock on wl_qclk, half a core period after wl_clk: 6.0 ns setup and
       3.35 ns hold margin.
     - func and mbist STA after the clock tree, slow and fast corners, 5 pF: in the sign-off run on
       the flow-34 GDS (signoff-03) wl_data reads +3.00 ns setup and +4.58 ns hold at the slow corner
       and +4.20 ns setup at the fast corner, in both modes (as in signoff-02); on the pin stage's GDS
       (signoff-05) slack passes all 72 items; on the flow-37 GDS (signoff-07) the wl_data paths in
       its reports read +2.99 ns setup and +4.59 ns hold at the slow corner and +4.20 ns setup and
       +4.01 ns hold at the fast corner, in both modes
   * - R7
     - SRAM input hold of about 1.05 ns at the slow corner would cost 6.7 to 14% of cell area in delay
       cells.
     - high
     - Each SRAM is clocked at least 0.9 ns ahead of its pin registers; BIST inputs come from shared
       registers per bank.
     - post-tree hold at slow and fast in func and mbist; hold-buffer area script (8%): the tree stage
       moves each SRAM clock gate to its macro and balances the group gates, so every SRAM leads its
       pin registers by 1.14 to 1.80 ns at the slow corner and 0.23 to 0.70 ns at the fast corner
       (flow-29). On the routed database after four ECO rounds (signoff-03) hold is met in every mode
       and corner, with hold buffers at 0.97% of cell area (scripts/hold_area.tcl, flow-34); on the pin
       stage's GDS (flow-36, signoff-05) and on the flow-37 GDS (signoff-07) sign-off's slack check
       passes all 72 items, setup and hold in every mode and corner, with hold buffers at 0.98%
       (flow-37). On the final database with its extracted parasitics, one corner a session
       (``make sram-lead``, own-02), the lead over the input pin registers is 0.78 to 1.72 ns slow and
       0.18 to 0.68 ns fast, so five read-side ports (the four read-bank SRAMs and deskew SRAM 0 port B,
       0.78 to 0.86 ns) were under the 0.9 ns of the fix. All five hang on one net of the group 3 tap
       whose far loads saw 0.9 to 1.0 ns of slew, which the placement estimates of the tree stage did
       not show. The SRAM clock branch stage (flow/eco_sram_clock.tcl, flow-38) gives those loads a
       buffer of their own, and on the new final database every SRAM leads its input registers by 1.01
       to 1.71 ns and its output registers by at least 0.94 ns at the slow corner (0.35 to 0.68 ns
       fast); sign-off meets hold in every mode and corner on its GDS (signoff-11), with hold buffers
       at 0.98%. The margin stage (flow-39, flow-40) changes no clock net; on flow-40 the leads are at least
       1.02 ns (input registers) and 0.95 ns (output registers) slow, and sign-off meets setup
       (+0.179 ns) and hold (+0.020 ns) on its GDS (signoff-13). The layouts of the repaired RTL lost
       the lead again (flow-44 and flow-46: 0.585 ns at the inputs, -0.269 ns at the outputs): read-bank
       SRAMs 0 and 1 and deskew SRAM 0 port B sat one buffer stage too deep below the group 3 tap, and
       a few registers hung on early tree buffers, one on the clock buffer of another SRAM's gate. The
       SRAM lead stage (flow/eco_sram_lead.tcl, flow-47) moves that branch up a stage, sizes the
       BIST mask chain into read-bank SRAM 1, and gives five registers a clock delay of their own; on
       the final database every SRAM leads its input registers by at least 0.965 ns and its output
       registers by at least 0.947 ns at the slow corner (``make sram-lead``, own-14), an own one-corner
       STA (an estimate) reads the fast-corner input hold at read-bank SRAMs 0 and 1 up from +0.03 to
       +0.15 ns, and sign-off's slack check
       passes all 72 items on its GDS (signoff-30)
   * - R8
     - The SRAM's BIST_EN switch could make a runt clock; MBIST reads of deskew port A were timed only as an
       rl_clk crossing; BIST_EN toggled in shift.
     - medium
     - CLK and BIST_CLK from one gated clock; deskew port A clock muxed ahead of its gate and switched only
       while closed; BIST_EN forced low in test_mode.
     - bench run mbist with rl_clk running and stopped: passes, also on the final netlist (gatesim);
       mbist STA in the sign-off runs (signoff-01 to signoff-07): no unconstrained endpoint
       (constrained 33 of 33), slack as in func; on the flow-37 GDS setup and hold are met in
       mbist at every corner (signoff-07)
   * - R9
     - The banks did not fit as drawn, and two rows of the write bank faced no channel.
     - medium
     - Portrait face-to-face pairs for both banks, deskew along the south edge, coordinates in the plan.
     - floorplan check script in CI: passes (and fails on a macro planted in the keep-out); global
       route: 3,568 overflow over the SRAMs with Metal5 straps across the portrait banks (flow-23), 1,556
       with TopMetal1 edge straps and a spread placement (flow-27), the rest on the via-stack columns and
       pin edges of the read bank's second pair; the frozen RTL routes to two shorts in twenty
       detailed-route iterations (flow-31), and the floorplan check passes on the final database
       (flow-33)
   * - R10
     - "C2_COLUMNS nearest 31,000" could pick N = 1, too slow for the tape.
     - high
     - C2_COLUMNS chosen only among values that keep up with back-to-back sets at 60 MHz lanes.
     - long run R10 (20 back-to-back sets at 60 MHz, scripts/long_runs.sh): passes, c2_set_cycles
       3,209 x 2 = 6,418 against 8,400
   * - R11
     - Chains crossing trees make shift hold depend on skew between trees; a falling-edge output register
       after a rising-edge flop loses a bit.
     - medium
     - Chains ordered by domain with a lockup latch at each change of tree; in test_mode both wl dividers
       pass test_clk.
     - shift-mode hold on extracted parasitics: met at every corner in signoff-03, signoff-05 and signoff-07 (signoff-02 missed
       by 0.62 ns at the slow corner at the scan and host inputs, before the lane and host clock
       multiplexers got their drivers); shift simulation of all 16 chains on the final netlist: passes
   * - C1
     - An old recording under a dead write head returns valid codewords and passes verification.
     - high
     - Header byte H5 carries the write-pass number from register PASS; verify and read ignore codewords
       with another number.
     - bench run rww_faults (dead write head over an old recording): passes
   * - C2
     - A set was released and refilled while a timed-out row's rewrite was still queued, so the rewrite
       fetched another set's data.
     - high
     - A set is released only when no rewrite of it is queued or on the lanes; a queued rewrite is
       cancelled when its row passes; the limit counts at the last rewrite's verdict.
     - set-control unit bench (late original): passes; Murphi model of the pipeline passes
   * - C3
     - Rows miscorrected by C1 reach the host as good data because C2 never checks its spare syndromes.
     - high
     - C2 checks the 10 - e remaining syndrome conditions in every column, also with no erasures, and marks
       the set bad.
     - C2 unit bench (wrong byte in a non-erased row, with 0, 5 and 9 erasures): passes
   * - C4
     - Two free-running dividers can start in opposite phase, so wl_qclk leads wl_clk; STA cannot see it.
     - high
     - wl_qclk samples the wl_clk divider state on the falling core edge.
     - bench run wl_phase: passes, and fails on a planted second divider
   * - C5
     - After a core reset the host port kept accepting words for two or three host cycles, and a 5 ns
       reset could be missed by the host side.
     - high
     - Both sides of a crossing are reset asynchronously from either pin; only the release is
       synchronised.
     - bench run core_reset and host interface unit bench (5 ns pulses): pass

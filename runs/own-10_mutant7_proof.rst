Mutant 7 proved equivalent
==========================

Mutant 7 of the mutants check's first draw holds C2's ``busy`` flag at 0 wherever it is read
(rtl/fmt_c2_dec.sv:862, ``u_core.u_c2_dec.busy`` stuck at 0). bench-07 gave the reason it survives by
reading the RTL. We have now proved it with SymbiYosys on the frozen RTL. No design file changed.

``busy`` has two kinds of reader. fmt_c2_dec tests ``(sc_c2_start && !busy)`` at every start, and
fmt_set_ctrl reads it as ``c2_busy`` in ``c2_start_ok = !dec_on && !c2_busy && |rcand``. The mutant
therefore behaves as the design in every reachable state of the design where two properties hold:

- ``start_needs_idle`` says that ``sc_c2_start`` implies ``!busy``, so each start test reads
  ``sc_c2_start``.
- ``busy_needs_dec_on`` says that ``busy`` implies ``dec_on``, so ``c2_start_ok`` does not change.

From the common reset state both designs then take the same next state in every register but ``busy``
and drive the same outputs, for any input sequence.

scripts/prove_mutant7 (``make prove-m7``, now in ``make ci``) proves this in two parts:

- The readers part checks the RTL text. ``busy`` in fmt_c2_dec may be read only in
  ``(sc_c2_start && !busy)`` and in ``assign c2_busy = busy``, and ``c2_busy`` must run through fmt_core
  to ``c2_start_ok`` alone.
- The prove part binds the two properties into fmt_set_ctrl as immediate assertions on fmt_core and
  proves them twice. abc pdr proves them alone. smtbmc with yices proves them by 2-induction together
  with 19 strengthening invariants, which tie the drain sequencer and its read return pipeline to C2's
  pair count.
  A cover run at depth 40 shows that the reduced model still starts C2, reads behind it and lets it
  finish inside a set.

The model is fmt_core read with read_slang and flattened. Every register outside 22 named ones and
every macro output is cut to a free input with ``cutpoint``. The kept registers are set control's
``dec_on``, ``sc_c2_start`` and ``sc_drain_go``, C2's ``busy``, ``pairs_done`` and ``pass_columns``, the
sequencer and read port registers of fmt_host_drain, the read bank's ``dr_read_q`` and the checker's
first-cycle flag. Free inputs only add behaviour, so a safety property that holds on the model holds on
fmt_core. After the cone of influence, 20 flip-flops and 48 free inputs remain. ``host_up``, ``port_up``,
the read FIFO level, the grants of the other bank masters and C2's pass state are all free.

Results
-------

We ran ``scripts/prove_mutant7 build/prove/m7`` and ``make prove-m7-fault`` on the commit that adds
them (RTL of 07f169f)::

    PASS readers  busy is read only as '(sc_c2_start && !busy)' and as c2_busy in c2_start_ok
    PASS design prove  DONE (PASS, rc=0) in 124 s
    PASS design induction  DONE (PASS, rc=0) in 1 s
    PASS design cover  DONE (PASS, rc=0) in 1 s
    PROOF PASS: mutant 7 is equivalent to the design

The tool's own lines::

    engine_0: Proved output 1 in frame 2.
    engine_0: Proved output 0 in frame 518.
    engine_0.induction: ##   0:00:00  Temporal induction successful.
    engine_0: ##   0:00:00  Reached cover statement in step 4 at fmt_core: u_set_ctrl.u_prove_mutant7.c2_finished_in_set
    engine_0: ##   0:00:00  Reached cover statement in step 6 at fmt_core: u_prove_mutant7_cover.drain_behind_c2

pdr needed 515 to 543 frames for ``busy_needs_dec_on`` and took between 51 s and 127 s in five runs,
while another sign-off run loaded the machine. The whole script took 55 s to 131 s. Both engines run
with a 600 s limit, and a time-out, an unknown result or a tool error is reported as FAIL.

With ``fault``, each part gets a bad input and must fail:

=================================================  ==========================================
Planted fault                                      Result
=================================================  ==========================================
fmt_c2_dec: ``c2_done <= set_finish && busy``      readers FAIL at fmt_c2_dec.sv:871
fmt_set_ctrl: ``c2_start_ok`` without ``!dec_on``  pdr FAIL, ``start_needs_idle`` at step 3
fmt_host_drain: done on ``outstanding_short``      pdr FAIL, ``busy_needs_dec_on`` at step 76
=================================================  ==========================================

In the drain fault's trace, C2 starts at step 2 and reports one pair done at step 4. The drain reads the
14 words of pair 0, raises ``hif_drain_done`` at step 75, and set control clears ``dec_on`` at step 76
while ``busy`` is still set. The 2-induction also fails in both cases, on an invariant. The fault run takes
about 11 s.

What the proof assumes
----------------------

- The four core group clocks run together, as they do in functional, capture and MBIST modes. The
  clock gates are replaced by wires, and every flip-flop is clocked in every proof step. Scan shift, which clocks
  the groups in turn, is not covered. The bench shifts for 64 cycles only and resets every domain
  after it.
- The core reset is asserted in the first cycle and free after it. Through Yosys's async2sync model it
  may assert in any later cycle. Host-side resets reach the drain only through ``host_up`` and
  ``port_up``, which are free.
- The proof is two-valued from reset. It says nothing about X values before the first reset.

Not done
--------

- The readers part is a text check on the RTL lines, not a structural one. It fails on any new line that
  names ``busy`` or ``c2_busy``, so it errs on the safe side.
- The mutants check's own figures do not change, because it counts only its own proofs.

Mutant 103 proved equivalent in functional clocking
===================================================

Mutant 103 of the mutants check's control draw holds ``~start`` at 1 in the advance term of write lane 13
(rtl/fmt_wlane.sv:111, ``u_core.g_wlane[13].u_wlane.advance``), so the lane also advances in the cycle
in which a codeword starts while it is still running. bench-09 gave the reason it survives by reading
the RTL. We have now proved it with SymbiYosys on the frozen RTL, for all 16 lanes, with every core
group clock running. No design file changed.

``advance`` has three readers. The counter block tests it in ``else if (advance)`` after ``if (start)``,
and ``load`` and ``crc_shift`` are built from it. The mutant differs from the design only where
``start`` is 1, and there the counter block takes its start branch. The mutant therefore behaves as the
design in every reachable state of the design where ``load`` and ``crc_shift`` keep their values when
``advance`` is replaced by ``running_q & st_bit_en``. ``load`` feeds the serialiser, the C1 parity
register and the prefetch pop, and ``crc_shift`` enables the header CRC, so these keep their values
too. We prove three properties in each lane:

- ``start_at_last_bit`` says that a start meets a running lane only at bit 1,023. This is the reason
  from bench-09.
- ``load_same`` and ``crc_shift_same`` compare the RTL's ``load`` and ``crc_shift`` nets with the
  checker's copy of their expressions, with the mutant's advance put in. At bit 1,023 ``last_bit`` is
  set and ``bit_count_q[9:6]`` is 15, so both copies are 0.

scripts/prove_mutant103 (``make prove-m103``, now in ``make ci``) proves this in three parts:

- The readers part checks the RTL text. ``advance`` in fmt_wlane may appear only in its declaration, its
  assignment, the ``load`` and ``crc_shift`` lines and the counter's ``else if`` directly after the
  start branch, and no file may name it hierarchically.
- The prove part binds a checker into fmt_core and proves the 48 properties by 2-induction (smtbmc with
  yices), together with 72 strengthening invariants that are proved in the same run. The checker adds
  one counter of its own, ``since_slot``, the number of cycles since the last ``st_slot_start``. The
  invariants say that slot starts fall on a bit enable at slot cycle 0 and at least 2,048 cycles apart,
  that a lane is armed exactly one and two cycles after a slot start, and that a running lane's bit count
  is (``since_slot`` - 3) / 2 up to cycle 2,050, or 1,023 in the two cycles after the next slot start.
- Two reach runs show that the cut model is not vacuous. abc bmc3 must find lane 13 starting while it
  is running, and lane 13 running at slot cycle 1 after the timer has stopped and restarted, each as the
  failure of a negated target. They fix the timer's inputs (``wr_need``, ``nxt_any``, no reset after the
  first cycle) to keep the 4,101 steps fast. These assumptions are removed from the induction, and the
  script checks that its model holds 120 assertions and ``reset_first`` as the only assumption.

The model is fmt_core read with read_slang and flattened. Every register outside 55 named ones and every
macro output is cut to a free input with ``cutpoint``. The kept registers are ``wl_phase`` of the clock
and reset unit, the slot timer's ``wr_run`` and ``slot_cycle``, set control's ``st_bit_en`` and
``st_slot_start``, ``armed_q``, ``running_q`` and ``bit_count_q`` of the 16 lanes, and the checker's
first-cycle flag and ``since_slot``. Free inputs only add behaviour, so a safety property that holds on
the model holds on fmt_core. After the cut, 55 flip-flops and 30 free inputs remain.
``wr_need``, ``nxt_any`` and the core reset are all free.

Results
-------

We ran ``scripts/prove_mutant103 build/prove/m103`` and the fault mode on the RTL of d7b3709 (frozen at
07f169f), and then ``make -j2 prove-m103 prove-m103-fault``, which passed in 4 min 24 s::

    PASS readers  advance is read only by load, crc_shift and the counter's branch after start
    PASS design induction  DONE (PASS, rc=0) in 3 s
    PASS design induction model  120 assertions, assumption u_prove_mutant103.reset_first
    PASS design reach_restart  reach_restart_while_running reached in step 2054 in 79 s
    PASS design reach_start  reach_start_meets_running reached in step 4101 in 169 s
    PROOF PASS: mutant 103 is equivalent to the design

The tool's own lines::

    engine_0.induction: ##   0:00:02  Temporal induction successful.
    engine_0: ##   0:00:02  Assert failed in fmt_core: u_prove_mutant103.reach_start_meets_running

The whole script took 4 min 14 s, nearly all of it in the two reach runs, while another proof ran on the
machine. Each run has a 600 s limit, and a time-out, an unknown result or a tool error is reported as
FAIL.

abc pdr did not decide the 48 properties within 600 s on the full model, nor the three of lane 13 alone,
where it was still timing out on single outputs in frame 253. It has to find the relation between the
bit count and the slot timer by itself. The proof therefore rests on the 2-induction, which proves its
own invariants. smtbmc's cover mode reached only step 218 in 90 s, which is why the reach runs use bmc3.

With ``fault``, each part gets a bad input and must fail. The bounded check (abc bmc3, depth 2,100, with
the reach runs' input choices) looks at lane 13 alone:

========================================================  ==========================================
Planted fault                                             Result
========================================================  ==========================================
fmt_wlane: ``lane_busy`` also reads ``advance``           readers FAIL at fmt_wlane.sv:141
fmt_set_ctrl: ``slot_last`` on ``slot_cycle[2:0] == 7``   bmc FAIL, ``start_at_last_bit`` at step 21
fmt_wlane: ``load`` on bit 6 of each byte                 bmc FAIL, ``load_same`` at step 2067
fmt_wlane: ``crc_shift`` on ``bit_count_q[5] & [4]``      bmc FAIL, ``crc_shift_same`` at step 2087
========================================================  ==========================================

With the eight-cycle slot, the second slot start comes while lane 13 is early in its first codeword. The
2-induction also fails in all three cases, on an invariant or on the property. The fault run takes about
4 min 30 s.

What the proof assumes
----------------------

- The four core group clocks run together, as they do in functional, capture and MBIST modes. The
  clock gates are replaced by wires, and every flip-flop is clocked in every proof step. Scan shift, which
  clocks set control (group 1) and the lanes (group 0) on different cycles, is not covered. This is the
  exception that bench-09 names.
- The core reset is asserted in the first cycle and free after it. Through Yosys's async2sync model it
  may assert in any later cycle, and it clears ``wl_phase``, the timer and the lanes together because they
  share ``core_rst_n_s``.
- The proof is two-valued from reset. It says nothing about X values before the first reset.

Not done
--------

- abc pdr gave no result, so unlike mutant 7 there is one engine's proof, not two.
- The readers part is a text check on the RTL lines, not a structural one. It fails on any new line that
  names ``advance``, so it errs on the safe side.
- The mutants check's own figures do not change, because it counts only its own proofs.

Mutant 29 proved equivalent
===========================

Mutant 29 of the mutants check's first draw ties ``mb_en`` to 1 in the deskew's BIST enable register
(rtl/fmt_deskew.sv:482, ``mb_en_q <= mb_en && mbist_active && mbist_delay_q[3]``). bench-07 gave the
reason it survives, that ``mbist_active`` is ``mb_en`` in fmt_core, by reading the RTL; the mutants
check's own proof had timed out on the full design. No design file changed.

scripts/prove_mutant29 (``make prove-m29``, now in ``make ci``) proves it in two parts with Yosys:

- tie: on the flattened fmt_core, ``sat -prove u_deskew.mb_en u_deskew.mbist_active`` with every
  register and SRAM output free, so the two inputs are equal in every state, reachable or not;
- unit: fmt_deskew against a copy with the mutant, ``mbist_active`` driven from ``mb_en`` in both,
  after ``proc; flatten; memory; async2sync``: ``equiv_make`` matches the registers by name,
  ``equiv_struct`` and ``equiv_simple`` prove every matched signal, and ``equiv_status -assert`` fails on
  any left unproven.

Together they give the mutated core the same next-state and output functions as the design in every
state. The proof takes the SRAM macros as black boxes and async2sync's model of the asynchronous
resets, identical in both designs; it says nothing of timing, which the mutant does not touch.

``make prove-m29 prove-m29-fault`` at commit 896ae8f plus the script, on the ``chip`` machine::

    PASS tie   u_deskew.mb_en = u_deskew.mbist_active in fmt_core
    PASS unit  fmt_deskew against the mutant:  Of those cells 3209 are proven and 0 are unproven.
    PROOF PASS: mutant 29 is equivalent to the design

and with the planted faults (a mutant that ties both enables to 1, so that BIST_EN stays set three
cycles after MBIST ends; and fmt_mbist driving ``mbist_active`` high in the core's copy)::

    FAIL tie  see build/prove/m29_fault/tie.log:
    SAT proof finished - model found: FAIL!
    FAIL unit  see build/prove/m29_fault/unit.log:
      Unproven $equiv ...: \mb_en_q_gold \mb_en_q_gate
    PROOF FAIL: mutant 29 not proved equivalent

Each part takes about 15 s.

Not done
--------

- A first attempt compared the whole fmt_core with the mutated one. ``equiv_simple`` proved 20,846
  of 20,858 matched signals and left 12 unproven, the stage-1 row fields ``t_count``, ``t_lane`` and
  ``t_tag`` of set control, which read row arrays whose mapped registers have generated names that
  ``equiv_make`` does not match; with ``-inames`` the problem grew to 206,646 signals and was stopped
  after 45 minutes. ``equiv_induct`` cannot model the SRAM black boxes. The two-part proof above
  replaces it.
- Mutant 7 (C2's busy flag stuck at 0) rests on a sequential property (C2 is never started while
  busy) and is not proved; its reason stays that of bench-07. Mutants 17, 21, 90, 103 and 104 are as
  bench-07, bench-09 and bench-10 describe.
- The mutants check's own figures do not change: it counts its own proofs, not this one.

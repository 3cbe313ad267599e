Mutant 104 proved equivalent
============================

Mutant 104 of the control draw inverts the condition of ``if (c1_vd_valid) begin`` at
rtl/fmt_set_ctrl.sv:171 for ``vd_track`` alone. The mutant's ``vd_track`` is loaded from ``c1_vd_track`` in
every cycle without a verdict and holds in the cycle with one. We have proved it equivalent with
SymbiYosys on the frozen RTL, in the way of the mutant 7 and mutant 103 proofs. No design file changed.

What has to be shown
--------------------

``vd_track`` has one reader, ``s0_lane = vd_track`` in stage 0, which is selected only inside
``if (vd_valid && !read_mode)``. A checker bound into fmt_set_ctrl keeps a shadow register with the
mutant's update, ``if (!c1_vd_valid) shadow <= c1_vd_track``. The shadow has no reset, like ``vd_track``.
The property is:

- ``track_same_when_used`` says that ``vd_valid && !read_mode`` implies ``shadow == vd_track``.

If it holds, ``s0_lane`` has the same value in the design and the mutant in every cycle, so both take the
same next state in every register but ``vd_track`` and drive the same outputs from the common reset
state.

``vd_valid`` is cleared by ``vd_take || r_answer``, and one of the two is set whenever ``vd_valid`` is, so
``vd_valid`` is high for exactly the cycle after ``c1_vd_valid``. The property therefore needs only that
``c1_vd_track`` does not change in the cycle of ``decide`` (step 34), which means that no codeword's last
word reaches C1 at step 34. Read mode needs no separate argument.

How the proof runs
------------------

scripts/prove_mutant104 (``make prove-m104``, in ``make ci``) has the same parts as scripts/prove_mutant7:

- The readers part checks the RTL text. ``vd_track`` may appear in rtl/ only in its declaration, in
  ``vd_track <= c1_vd_track`` and in ``s0_lane = vd_track``, and that line must lie inside the
  ``if (vd_valid && !read_mode)`` block.
- The prove part runs smtbmc with yices in prove mode at depth 4. It proves the property together with
  26 strengthening invariants, which are asserted and proved in the same run.
- A cover run at depth 80 shows that the model reaches a verdict used outside read mode and a codeword
  loading behind a running decode.

The model is fmt_core read with read_slang and flattened. Every register outside 32 named ones (33
flip-flops, because ``owner_pass2`` is two) and every macro output is cut to a free input with
``cutpoint``. Free inputs only add behaviour, so what holds on the model holds in fmt_core. The kept
registers are:

- in set control, ``vd_valid`` and ``vd_track``,
- in C1, ``step``, ``decide``, ``c1_vd_valid``, ``c1_vd_track``, ``load_busy``, the input register
  (``word_valid``, ``word_pass2``, ``word_index``), the owner queue (``owner_count``, ``owner_pass2``),
  ``stream_idle``, ``port_wait``, the take and reread pulses and ``pass2_state``,
- in the deskew, the port B registers ``b_men_q`` and ``b_addr_q`` and the three stages of the read
  pipeline up to ``dsk_word_valid`` and ``dsk_word_index``,
- the two stages of the core and of the deskew's crossing reset synchronizer, the shadow, the
  checker's first-cycle flag and the monitor ``load_age``.

The first attempt also kept C1's decode state, its release and defer pulses, and the deskew's
``held_q`` and ``queue_count_q``. They are cut now. C1 may then take a codeword during any decode, and
the deskew may ignore any take or reread, as after a lane reset. The proof does not need them.

Strengthening invariants
------------------------

``load_age`` counts the cycles since C1 last decided to take a codeword (``take_now``) and saturates at
63. A stream started by a take presents its word 31 to C1's input register exactly 37 cycles after
``take_now``, and ``step`` counts up by one a cycle from any value but 0 until it wraps at 46. A last word
at least 37 cycles after its take therefore meets ``step`` at 0 or at 38 or more. The invariants are:

- The deskew's crossing reset stages are set only where the core's are, so a C1 reset also clears the
  deskew.
- ``step`` is at most 46 and never 1, ``decide`` is set exactly at step 34, ``c1_vd_valid`` implies
  step 35 and ``shadow == c1_vd_track``, and ``vd_valid`` implies ``shadow == vd_track``.
- A last word comes at step 0 or at step 38 or later. While ``load_busy`` is set, ``load_age`` is not 0
  and ``step`` is 0 or above ``load_age``. The take pulse comes with ``load_age`` at 1. A load word in
  C1's input register has ``load_age`` at least its index plus 6.
- ``port_wait`` is 31 exactly in the cycle of a take or reread pulse, and the two pulses never come
  together. While port B reads, its index and ``port_wait`` add up to 30, or the index is 31 and
  ``port_wait`` is 0 or 31.
- ``stream_idle`` is at most 8 with a pulse and at most 12 while any pipeline stage holds a word, so the
  watchdog never clears the owner queue while a stream is in flight.
- The owner queue holds at most two entries, and at least as many as there are streams in flight. It
  holds one reread entry exactly while ``pass2_state`` is ``PASS2_STREAM`` after its pulse, and one take
  entry exactly while ``load_busy`` is set after the take pulse and before the last word.
- While a codeword loads, a stream started before its take (an old stream) is still in flight only if
  the queue holds a reread entry ahead of the take entry. An old stream's words are therefore never
  taken as load words.

The relations between neighbouring stages of the read pipeline are not stated. The four steps that the
induction unrolls give them, and at depths 2 and 3 the induction fails on ``word_idle`` and
``owners_cover_streams``.

Entries of the owner queue may lose their stream, for example when a lane reset clears the deskew, and
a later stream is then taken as the earlier entry's. The invariants allow this, because such a stream
was always started after the entry was pushed, so its words come later than the entry's own would have.

Results
-------

We ran ``scripts/prove_mutant104 build/prove/m104`` and the fault run below on the frozen RTL (RTL of
07f169f, at commit 0cf5301), and then ``make -j2 prove-m104 prove-m104-fault`` (17 s)::

    PASS readers  vd_track is read only as s0_lane inside 'if (vd_valid && !read_mode)'
    PASS design induction  DONE (PASS, rc=0) in 1 s
    PASS design cover  DONE (PASS, rc=0) in 8 s
    PROOF PASS: mutant 104 is equivalent to the design

The tool's own lines::

    engine_0.induction: ##   0:00:00  Temporal induction successful.
    engine_0: ##   0:00:01  Reached cover statement in step 40 at fmt_core: u_prove_mutant104_reset.load_behind_decode
    engine_0: ##   0:00:04  Reached cover statement in step 73 at fmt_core: u_set_ctrl.u_prove_mutant104.verdict_used

We also ran abc pdr by hand on the same model with the invariants removed. It proved the property alone
in 395 s (``Property proved.  Time =   394.52 sec``). This is a second proof, which does not rest on
the invariants. On the first attempt's larger model, pdr gave no result in 48 minutes.

The whole script takes 13 s, and the fault run 16 s. Every engine runs with a 600 s limit, and a
time-out, an unknown result or a tool error is reported as FAIL.

With ``fault``, each part gets a bad input and must fail. The bounded check (abc bmc3 to depth 130)
keeps the property alone and must fail on it, and the induction must fail as well:

=================================================  ==========================================
Planted fault                                      Result
=================================================  ==========================================
fmt_set_ctrl: ``s0_lane = vd_track`` as default    readers FAIL at fmt_set_ctrl.sv:523
fmt_c1_dec: ``take_now`` without ``!load_busy``    bmc FAIL, ``track_same_when_used`` at step 73,
                                                   induction FAIL on ``take_owner``
fmt_set_ctrl: ``vd_valid`` cleared by reads alone  bmc FAIL, ``track_same_when_used`` at step 78,
                                                   induction FAIL on ``captured_shadow``
=================================================  ==========================================

In the take fault's trace, C1 takes the next codeword in cycle 34, four cycles before the last word of
the one loading. That stream follows the first without a gap, and its last word reaches C1 in cycle 71,
at step 34 of the first codeword's decode. The hold fault keeps a write-mode verdict in ``vd_valid``, and the
next codeword's last word changes ``c1_vd_track`` four cycles after the verdict. The model can take
that codeword during the decode because C1's decode state is cut.

``make prove-m104`` and ``make prove-m104-fault`` run the two, and both are in ``make ci``.

What the proof assumes
----------------------

- The four core group clocks run together. The clock gates are replaced by wires, and scan shift is not
  covered.
- The core reset pin is asserted in the first cycle and free after it. Both its synchronizers stay in the
  model, and the read-lane reset pin and ``test_mode`` are free, so the deskew may be reset alone at any
  time.
- The lane side of the deskew is cut, so codewords may be offered in any cycle, also right after a
  deskew reset. The real lanes need a whole codeword first. This only adds behaviour.
- The proof is two-valued from reset.

Not done
--------

- The script does not run pdr, which would take it past five minutes. The pdr proof above was run once
  by hand, outside the script.
- The readers part is a text check on the RTL lines, not a structural one.
- The mutants check's own figures do not change, because it counts only its own proofs. The control
  survivors record still gives the reason of mutant 104 from reading and probes.

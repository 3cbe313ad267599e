Control-draw survivors: rewrite placement after a timeout
=========================================================

Set control chooses the rewrite for each position of a slot's assignment in the two cycles before stage 0
issues it. A queued row is a candidate when its lane rule allows the position's lane. The rule is taken
from lane_issue when the position before issues in the same cycle, and from lane_hold when the position
is held, as the first position of every build is. Rows that stage 0 and the stages behind it are placing
are left out. Stage 1 checks the row again and drops the operation if the row is no longer queued, and
the position is then issued again. On the lanes, every codeword starts at a slot start and takes 1,024
bit enables, which is exactly one slot.

The mutants check passed at 26 of 30 and 16 of 20, and the control draw had four survivors that no
record had analysed (90, 103, 104, 109). The RTL and the draw did not change. The netlist that the check
builds names the row of two of them: 90 is row 63 of write buffer 0 and 109 is row 57 of write buffer 1.
One of the four (109) changes what the interface note fixes on wl_data, and a run now fails on it. The
other three change nothing at the pins.

``signoff run signoff/aalborg_fmt.toml --only lock,design,bench,mutants -j 3 --out build/signoff/base``
on commit dfe8cec::

    PASS  bench        17 of 17 items passed, 150 s
    PASS  mutants      2 of 2 items passed, 1059 s
            all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
            control: 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)
            note: survivor 109 (control): rtl/fmt_set_ctrl.sv:398: '(row_lane[b][r] == rule_hold[3:0]) == rule_hold[4]' stuck at 0 ...

Mutant 109: a held position refuses one row
-------------------------------------------

With the mutant, row 57 of buffer 1 is never a candidate for a held position. bench-06 took this to
matter only when a slot's assignment is held, but the first position of every build is chosen as a held
position, before the build starts. When the row is the only rewrite queued at a build, lane 0 gets an
original row, or nothing once the stream has ended, and the rewrite goes to lane 1. The interface note
(Write mode, Verification and rewrites) puts a failed row in the first position after its verdict whose
lane is neither the lane that failed it nor a dead lane, so the change is on wl_data.

The bench already failed a rewrite placed behind a position that could take it, but only when the
verdict was surely known at the slot's load. For a C1 verdict it allows two slots of decodes, so a
rewrite in the second slot after its copy, where most rewrites go, was never judged. It also found the
slot's time by counting slots from the failed copy, and that count stops while the grid is lost in blank
tape. A timeout has an exact time, VERIFY_TIMEOUT cycles after the end of the copy's slot, and we built
the new check on it:

- core_reset: after the core reset the run writes sets 0x0100 and 0x0101. The first copy of row 57 of
  0x0101 (lane 10) is replaced on tape by a codeword of the session before the reset (pass 0x44, valid
  CRC and parity), which C1 ignores. The row fails by timeout at the start of the fourth slot after its
  copy, with nothing else queued, so its rewrite must take lane 0 of the fifth slot. The run checks lane
  and slot after both sets are released in mode 0.
- A rewrite is judged by the start of its own slot on tape, not by the slot count.
- The row of an old recording counts as failed at its timeout, not at the C1 bound, and a rewrite loaded
  before that timeout is an error.

Set 0x0101 is the second set after a reset, so it fills buffer 1 (free buffers are taken lowest first).
The interface note does not name buffers, and the check holds for any row. From the core_reset log::

    set 257 row 57: old copy on lane 10, rewrite on lane 0 5 slots later
    BENCH PASS

With the mutant applied by hand in a scratch copy of the RTL::

    ERROR 419856.4 ns: lane 1 slot 9: rewrite of set 257 row 57 (failed on lane 10 in slot 7) placed behind 1 positions that could take it
    set 257 row 57: old copy on lane 10, rewrite on lane 1 5 slots later
    ERROR 435752.7 ns: set 257 row 57 timed out: rewrite on lane 1 5120 bits after the old copy, expected lane 0 five slots later
    BENCH FAIL

Slot 9 is the bench's count, which stood still over the four blank slots. The first error comes from
the general check, which judged this slot only after the change.

Mutant 90: a row chosen twice
-----------------------------

Row 63 of buffer 0 stays a candidate while stage 0 issues it as a rewrite. If it also suits the next
position's lane it is chosen again, stage 1 finds it already placed and drops it, and that position is
issued again about five cycles later. The stage-1 check is there for rows that pass between choice and
placement, so no row is placed twice. What changes is the time at which the rest of the build is
decided. In every run the build ends at slot cycle 1,889, and at 1,894 with the repeated choice, against
the load at 1,920. The row can cause one such retry per build.

A verdict that arrives in those few cycles can change which row takes the next position. The interface
note places a rewrite by its verdict but does not fix the cycle at which a slot's assignment is decided
(the plan says at the load, 128 cycles before the slot starts, and the build runs from 192 cycles before
it), so that case is left open, and the bench judges placement only when the verdict is known well
before the load. We wrote no check for this mutant.

In a scratch copy with the mutant, the read run (row 63 of set 0x0343 fails on write) and host_reset with
row 63 of every set failing each show one retry. A checksum of wl_data over every wl_clk edge is the
same with and without the mutant::

    read        e3e5082a9a53964a over 42483 edges, retries 0 without and 1 with the mutant
    host_reset  5dd3ddc5538fd33a over 20790 edges, retries 0 without and 1 with the mutant

Mutant 103: lane 13 advances in the cycle of a start
----------------------------------------------------

With ``~start`` stuck at 1, lane 13 also advances in the cycle in which a codeword starts, if it is still
running then. Start takes precedence over advance for the bit counter, the running flag and the
serialiser, so only the byte load, the CRC shift and the C1 parity register could see it, and none of
them acts at bit 1,023. A codeword starts on the bit enable two cycles after st_slot_start and takes
1,024 bit enables, so its last bit retires on the enable that starts the next codeword. The slot timer
starts only in a cycle with wl_phase high, its first slot start after a restart comes a whole slot
later, and wl_phase, set control and the lanes share the core reset. A start therefore meets a running lane only at
bit 1,023, where the mutant changes nothing.

The one case we found is a scan shift without a core reset after it, in which the group clocks move set
control and the lanes on different cycles. The interface note says nothing about function after a scan
sequence without a reset, because the chains then hold the tester's data.

A probe in a scratch copy, with the bench before this change, counted 114 starts of lane 13 while it was
running in the twelve runs, all at bit 1,023. With the mutant, the wl_data checksums of workload,
rww_faults and lane_reset equal those without it.

Mutant 104: the verdict's track taken a cycle early
---------------------------------------------------

With the condition inverted, vd_track is loaded in every cycle without c1_vd_valid and holds in the cycle
with it, so it keeps c1_vd_track of the cycle before the verdict. C1 changes c1_vd_track only with a
codeword's last word, which it takes only while its decode is idle, and the verdict follows 35 cycles
after the last word while the decode still runs. Verdicts are never in consecutive cycles. vd_track is
used only outside read mode, and a verdict left over from read mode waits for its answer in a state in
which C1 takes no last word. The value used is therefore always the same. The proof gave no verdict
within its time limit on the full design.

A probe compared the mutated vd_track with the original at each of its 1,642 uses in the twelve runs
(bench before this change) and found no difference. The wl_data checksums of workload and rww_faults
with the mutant equal those without it.

Results
-------

``signoff run signoff/aalborg_fmt.toml --only lock,design,bench,coverage,mutants -j 3 --out
build/signoff/mut`` on commit 427ec88, which holds the bench change::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        17 of 17 items passed, 183 s
    PASS  coverage     14 of 14 items passed, 188 s
    PASS  mutants      2 of 2 items passed, 930 s
            all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
            control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

mutants.csv gives ``109,control,caught,test=core_reset``. The survivors are 7, 17, 21 and 29 of the first
draw (bench-07) and 90, 103 and 104 of the control draw.

=============================  ===========================  ===========================
figure                         before (dfe8cec)             after (427ec88)
=============================  ===========================  ===========================
mutants, first draw (bar 26)   26 of 30                     26 of 30
mutants, control (bar 14)      16 of 20                     17 of 20 (109 by core_reset)
control survivors              90, 103, 104, 109            90, 103, 104
bench runs passing             12 of 12                     12 of 12
bench, rtl_simulation_s        17.8 s                       16.9 s
coverage, lines                99.191 % (bench-08)          99.191 %
coverage, branches             98.348 % (bench-08)          98.348 %
=============================  ===========================  ===========================

The before column comes from the run on dfe8cec above, which left coverage out, so its coverage figures
are those of bench-08 on the same RTL. Both sign-off runs shared the machine with a flow job on eight
threads, and the bench time is about half the 33 s of bench-07. The core_reset run now waits five more
slots for the rewrite. Built from the worktree and run three at a time, it took 1.3 s against 1.4 s
before, within the spread of such timings.

Not run or not checked
----------------------

- The mutants 90, 103 and 104 still survive, and the control draw stays at 17 of 20 with them. The
  reasons above rest on reading the RTL and on probes in the twelve runs, not on a proof.
- The scratch copies carried each mutant behind a plusarg, with the real RTL's assertions removed as the
  mutants check removes them. The probes and checksums were printed by scratch copies of the RTL and
  bench in the build folder. None of this is committed.
- The core_reset check rests on the default VERIFY_TIMEOUT. The bench does not judge the slot of a
  rewrite after a C1 verdict in the second slot after its copy, because the interface note gives no
  bound on when a verdict arrives after a codeword is read back.
- Gate-level simulation and the long runs of scripts/long_runs.sh were not run.

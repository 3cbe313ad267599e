Set-buffer protocol
===================

fmt_set_ctrl owns the roles of the three write sets and the two read sets. On write it
keeps a verdict table for every set that is streaming or in verify, places rewrites in
the stream and releases a set to the host fill when every row is resolved. On read it
routes each C1 verdict to a read set, decides when a set is complete and hands it to C2
and the drain. The rules below were checked in two Murphi models before the RTL was
written, and every counterexample the models gave is now a rule here and a case in the
unit testbench.

Write operation
---------------

A write set moves through five roles.

.. list-table::
   :header-rows: 1

   * - role
     - entered when
     - left when
   * - free
     - reset, or the set is released
     - ``sc_fill_go`` names the buffer
   * - fill
     - ``sc_fill_go``
     - ``hif_fill_done`` or ``hif_fill_drop``
   * - full
     - ``hif_fill_done``
     - its first row is placed in the stream
   * - stream
     - first row placed
     - its 64th own row is placed
   * - verify
     - 64th own row placed
     - release

A new fill starts as soon as a buffer is free and no fill is running, so the host waits
only while all three sets are full, streaming or in verify. Set numbers start at
SET_START when write mode is entered and increase by one per fill. A mode change to idle
stops new fills, and the sets already filled are streamed and verified to the end. A fill
still running when write mode ends keeps its buffer until the host fill ends it. The fill
gives ``hif_fill_done`` when the host port took every word of the set before it closed,
and the set then streams like any other. It gives ``hif_fill_drop`` when the set can no
longer be completed, and the buffer returns to free. This holds for a partly filled set
and for a fill that has started without a word from the host. ``sc_write_idle`` rises
once the filled sets are released.

Slots are 2,048 core cycles. The scheduler builds the assignment of the next slot from
slot cycle 1,856, one position every two cycles in lane order, and ``st_load`` is
asserted at slot cycle 1,920. Each position takes, in this order of preference:

- the oldest queued rewrite that may use the lane (oldest set first, then lowest row);
- the next own row of the streaming set, in the queue order of the contract;
- the first row of the next full set, so that sets follow each other without a gap;
- nothing (the lane sends zeros).

A rewrite may not use the lane that failed it, nor a dead lane, unless every lane other
than the failed one is dead. A failure written to the table before slot cycle 1,854 has
its rewrite placed in that slot, so with the stated head gap the rewrite of a row from
slot k goes out in slot k + 2. A failure written during the build can take the positions
whose candidate is chosen from the next cycle on. The dead lanes are those marked when the
candidate is chosen, two cycles before the position is issued, so a lane marked within the
last few cycles can still take one rewrite.

Verdict table
-------------

Each of the 64 rows of a streaming or verify set has a state, the number of rewrites
placed, the lane of its latest copy and the slot tag (slot number modulo 16) of that
copy. The rewrite queue is the set of rows in state queued.

.. list-table::
   :header-rows: 1

   * - state
     - meaning
     - next states
   * - new
     - not placed yet
     - wait (placed)
   * - wait
     - latest copy placed, no decision
     - pass, queued, limit
   * - queued
     - failed, rewrite not placed yet
     - wait (rewrite placed), pass
   * - pass
     - a copy passed verify
     - none
   * - limit
     - the copy sent as the last allowed rewrite failed
     - none

We decided the following rules.

- A verdict is taken only when its header pass byte equals PASS. Any other verdict is
  answered and otherwise ignored, so an old recording under a dead write head never
  passes a row.
- A verdict passes when the codeword is correctable and corrected at most the C1
  threshold of symbols. A passing verdict from any copy moves a waiting or queued row to
  pass, which also cancels its queued rewrite. A rewrite is cancelled only until it is
  placed in an assignment (from slot cycle 1,856 of the slot before it goes out), because
  the lanes take the assignment at ``st_load``. A pass that reaches the table between the
  choice of a rewrite and its placement drops the placement in stage 1.
- A failing verdict counts only if the row is waiting, its track is the lane of the latest
  copy, its rewrite flag matches that copy, and that copy's slot has ended (its tag is
  neither the current nor the loaded slot). Other failing verdicts belong to older copies
  and are dropped.
- A row still waiting when its copy's slot has been over for VERIFY_TIMEOUT cycles fails.
  The sweep of slot tag t starts at slot cycle ``timeout[10:0]`` of slot
  t + 1 + ``timeout[15:11]`` and visits the rows of live sets, one per spare cycle.
  Values above 26,623 act as 26,623, which keeps the 4-bit tags free of aliasing.
- A failure moves the row to queued while it has had fewer rewrites than the limit, and
  to limit otherwise. The limit is therefore counted at the verdict (or time-out) of the
  last rewrite, never when a rewrite is queued. A row reaching the limit pushes (set,
  row) into the FAIL_LOG FIFO and raises row_failed, one cycle after the decision.
- Every taken verdict updates its lane's run of failed verdicts, and a time-out counts
  as a failure on the lane of the latest copy. A pass clears the run. The lane is marked
  dead, once, when the run reaches the dead-lane count. A count of 0 never marks a lane.
  Runs and marks are updated one cycle after the decision. A DEAD_LANES clear in the
  cycle a lane is marked leaves that lane marked.
- A set in verify is released when every row is in pass or limit, no lane reads the
  buffer in the slot on air or in the loaded slot, and no pipeline stage holds an
  operation on the buffer. The release sees the final rows one cycle late, which is safe
  because a row in pass or limit keeps its state until the buffer is filled again. No row
  in queued and no rewrite still on air is implied.

Read operation
--------------

Read verdicts are routed by set number.

.. list-table::
   :header-rows: 1

   * - verdict
     - answer
   * - pass byte differs from PASS
     - go = 0
   * - set is filling, row not yet good, codeword correctable
     - go = 1 to that buffer, row marked good
   * - set is filling, otherwise
     - go = 0
   * - set newer than any seen, a buffer free, read mode
     - the buffer starts filling this set, then as above
   * - set newer than any seen, no buffer free
     - defer (C1 hands the codeword back to the deskew, where it waits for a buffer)
   * - older set, or not read mode
     - go = 0

A set completes when all 64 rows are good, or READ_DEADLINE cycles after the later of
two C1 verdicts (``c1_vd_valid``): that of the first codeword of a newer set, and the
set's own latest one. It also completes when the mode leaves read. The newer set's
verdict counts whether its codeword takes a buffer or waits for one, so neither the
buffer allocation nor the deskew offer starts the deadline. Rewrites move set boundaries
into the middle of a slot, so C1 can decode the older set's last codewords up to about
15 codewords after the first of the newer set. Each of them restarts the older set's
deadline, whether it is correctable or not, while verdicts with another pass byte do
not. The completion is decided in the cycle READ_DEADLINE cycles after the one in which
``c1_vd_valid`` of the later verdict is high, or later while ``dsk_level_busy`` is high: the
deskew buffer raises it while C1 still has to take or decode a codeword that was marked full
within 32 cycles of another, because codewords that end together are queued in write-turn
order and one of them can be the set's own. Leaving read mode completes every set held
at once, since no codeword is taken after it. Rows that are not good become erasures
(bit r of ``sc_c2_erasures`` is row r). C2 takes complete sets in set order, so a
complete set waits for an older set that is still filling. C2 also waits until every
pass-2 word granted for the buffer has been written, counted as 56 words per go answer
at the decision and one per ``rb_c1_gnt`` with ``c1_wr_buf`` equal to the buffer. ``sc_drain_go`` goes out with ``sc_c2_start`` for the
same buffer, the next C2 start waits for ``hif_drain_done``, and the buffer becomes free
at ``hif_drain_done``.

C1 skips pass 2 when ``cfg_read_mode`` is low at the answer. A go answer decided in the
last cycle of read mode reaches C1 one cycle later, so set control then takes the row
back out of the good rows and removes its 56 words from the pending count. The row
becomes an erasure and C2 does not wait for words that never come.

Pipeline
--------

The write tables are read and written by one pipeline. Its stages are registered so
that no path from a register to a register crosses both a 192-row selection and the
decision that depends on it.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - candidate 1
     - for the next position to issue, the first eligible row of each group of 16 rows,
       from the table as it is at the start of the cycle
   * - candidate 2
     - the oldest set with an eligible row, its first group and the row, tagged with the
       position
   * - 0
     - one operation a cycle: a captured verdict, then a build operation, then the
       time-out sweep; the verdict's set is looked up in the role table here
   * - read
     - reads the row of the operation from the table
   * - 1
     - decides, writes the row back, places positions in the assignment
   * - 2
     - lane runs, DEAD_LANES and the FAIL_LOG push

These are the only stalls and bypasses:

- The read stage takes the entry that stage 1 writes in the same cycle when both are on
  one row, so the table behaves as if every operation read and wrote it in one cycle and
  two operations on one row never overlap.
- The candidate stages leave out the rows that stage 0, the read stage and stage 1 are
  placing, since their writes are not yet in the table. They check every row against
  both positions that can be next, and stage 0 picks one of the results in the same
  cycle.
- Stage 0 issues a build operation only when the read stage holds none, stage 1 is not
  dropping a rewrite, and the candidate is tagged with the position to issue. One
  position is therefore issued every two cycles.
- A rewrite is checked again in stage 1 and dropped if the row is no longer queued. The
  position is then issued again with a candidate chosen afresh, five cycles after the
  first issue.
- The build window is 64 cycles from slot cycle 1,856, and the positions are cleared at
  slot cycle 1,853 so that the first candidate is ready. It needs 32 cycles for
  16 positions plus at most 6 cycles for each passing verdict that meets a candidate.
  C1 (32 cycles a codeword) delivers at most three verdicts that can do so, one of them
  just before the window, so 50 cycles are needed. An assertion checks that the build is
  complete at ``st_load``.

A verdict's set number is compared with the set numbers of all write and read buffers
when the verdict is captured, and the roles are checked when it is used. This is safe
because a buffer's set number changes only while the buffer is free, or when the verdict
in hand allocates a read buffer.

Models
------

Both models are in ``model/murphi`` and run with ``make model`` (rumur, C compiled with
``-O2 -mcx16``, five-minute limit each, the run fails on an error, a deadlock or a
time-out). The figures below are from one run on 15 threads of a loaded machine. Fields
of idle rows, positions and messages are undefined so that equal states merge.

.. list-table::
   :header-rows: 1

   * - model
     - contents
     - size
     - result
   * - set_msgs
     - messages of host fill, stream scheduler, verify (passing and failing verdicts,
       old recordings, time-outs), read fill, C1 pass 2, C2 and drain, the end of write
       mode during a fill and the end of read mode; a message that a state does not
       expect (a failure of a copy other than the latest, a pass-2 write to a buffer that
       C2 or the drain owns) is an error
     - 3 write buffers, 2 rows a set, 2 lanes, 4 sets written, rewrite limit 1,
       2 read buffers, 3 sets read
     - 15,988,486 states in 123 s, no error
   * - set_pipe
     - the write pipeline cycle by cycle (both candidate stages, stage 0, the read stage
       and stage 1), role table, verdict table, rewrite queue, build sequence, time-out
       sweep and release
     - 3 write buffers, 1 row a set, 2 lanes, rewrite limit 2, 18-cycle slot,
       verdicts at most every 10 cycles
     - 80,848,210 states in 220 s, no error

The properties checked are: no lane reads a free buffer, and no fill
starts on a buffer a lane reads (ownership); a lane never fetches a set from a refilled
buffer, a pass-2 write never goes to a buffer owned by C2 or the drain, and the erasure
mask equals the rows written (data); own rows in queue order, sets streamed, decoded and
drained in set order, and no rewrite on the lane that failed it (order); and no reachable
state without a move in set_msgs (deadlock).

The models leave out the following.

- set_msgs uses a rewrite limit of 1, because limit 2 with 2 rows did not finish in five
  minutes. Limit 2 is covered in set_pipe with one row a set.
- Time is abstract in set_msgs. A verdict arrives within two slot ends of its copy or is
  replaced by an old recording, and the time-out fires at the next slot end, which gives
  verdicts before and after their time-out. Longer time-outs are not modelled, and a
  verdict that never comes is the same to the protocol as a late failing one.
- The host fill is one step in set_msgs, checked when it starts. The end of write mode
  is modelled only during the fill of the last set, as fill go followed by the stop in
  one step. The buffer must then return to free, and an earlier stop equals writing
  fewer sets.
- Dead lanes are fixed for a run (none, or lane 1 dead) in both models. With two lanes
  only the rule for a dead only-other lane can apply, and the skipping of one dead lane
  among several is left to the testbench.
- The read side has one outstanding pass-2 write-back and at most one rewrite of a
  row on tape, before the first codeword of the set after next. A go answer that C1
  drops after read mode has ended may happen at any time after the stop in set_msgs,
  although the RTL drops it only in the cycle after the stop.
- set_pipe does not model read verdicts or set numbers (a verdict names its buffer), and
  it checks safety only. Deadlock freedom comes from set_msgs and from the testbench. Its
  host fill is one step, so the end of write mode during a fill is only in set_msgs.
- With two lanes in set_pipe a queued row is eligible for one position only, so the
  candidate stages never meet a row that another stage is placing. Leaving those rows
  out saves a dropped placement and is not needed for safety, because stage 1 checks
  every rewrite again. Stage 2 is not in set_pipe, since its dead lanes are fixed.
- set_pipe has a verdict at most every 10 cycles against positions every 2 cycles, which
  is far denser than the RTL (32 cycles a codeword), so its slot is longer in proportion
  to the build than in the RTL.
- Starting the read deadline at a codeword that waits for a buffer, and restarting it at
  each later verdict of the set itself, are timing rules. The models have no read time,
  so a copy without them passes them.

Counterexamples and rules
-------------------------

.. list-table::
   :header-rows: 1

   * - found by
     - failing case
     - rule now
     - testbench case
   * - set_msgs
     - set 1 completed by its deadline while set 0 was still filling, and C2 decoded set 1
       first
     - C2 takes complete sets in set order
     - ``read_c2_waits``
   * - set_pipe
     - a verdict captured for a set in the cycle the set was released wrote the table of
       the free buffer
     - the verdict's set is looked up at issue, and release waits for both stages
     - ``verdict_at_release``
   * - set_pipe
     - a verdict and a retried rewrite in one build window pushed the last position past
       the load
     - build window derived from the verdict rate (64 cycles in the RTL), assertion at
       ``st_load``
     - every write case (assertion)
   * - set_pipe
     - with the candidate and read stages, passing verdicts that met candidates left a
       position unbuilt at the load: two in a 14-cycle slot, and three in an 18-cycle
       slot with a verdict every 6 cycles
     - 6 cycles for each such verdict in the build window (50 of 64 cycles in the RTL),
       positions cleared at slot cycle 1,853
     - ``pass_during_build`` and every write case (assertion)

We also planted each of the following faults in a copy of a model to see that the
property catches it.

.. list-table::
   :header-rows: 1

   * - planted fault
     - model result
     - testbench case
   * - release without waiting for lanes on the buffer
     - set released while a copy is on air
     - ``late_pass_after_rewrite``
   * - a late pass does not cancel a queued rewrite
     - rewrite placed for a row that has passed
     - ``late_pass_cancels_rewrite``
   * - verify accepts any pass byte
     - passed rows passed with the current pass byte (invariant)
     - ``old_pass_rejected``
   * - read accepts any pass byte
     - read set takes a codeword of another pass
     - ``read_rewrite_and_deadline``
   * - failing verdict taken without the lane and copy checks
     - failure attributed to a copy other than the latest
     - ``stale_fail_ignored``
   * - limit counted when the last rewrite is queued
     - set released with a row unresolved
     - ``row_reaches_limit``
   * - C2 starts with pass-2 writes pending
     - erasure mask differs from the rows written
     - ``read_c2_waits``
   * - no recheck in stage 1
     - rewrite placed for a row that has passed
     - ``pass_during_build``
   * - release ignores stage 1, or verdict looked up at capture
     - table write to a buffer that is not streaming or in verify
     - ``verdict_at_release``
   * - release ignores the read stage
     - table write to a buffer that is not streaming or in verify
     - ``verdict_at_release``
   * - rewrite never uses a dead lane
     - deadlock (a row queued with no lane it may use)
     - ``all_other_lanes_dead``
   * - leaving read mode does not complete the sets held
     - deadlock (the last set never completes)
     - ``read_deadline_from_verdict``
   * - the end of write mode leaves the partial fill in its buffer
     - deadlock (the write side never goes idle)
     - ``write_stop_partial_fill``, ``write_stop_empty_fill``
   * - a dropped go answer keeps the row good
     - erasure mask differs from the rows written
     - not in the unit testbench (needs C1's answer timing)

Testbench cases
---------------

``tb/unit/fmt_set_ctrl_tb.sv`` models the lanes, the verify path, the host fill (which
ends with ``hif_fill_drop`` when write mode ends before its last cycles), C1 pass 2, C2
and the drain, and prints ``BENCH PASS``. Every case checks the stream on each ``st_load`` (data source,
queue order, set order, rewrite lanes, dead lanes), the alignment of ``st_bit_en`` and
``st_slot_start``, and at each slot start that ``sc_rewrites`` counts the rewrites of
the slots that have ended and none of the slot starting.

.. list-table::
   :header-rows: 1

   * - case
     - what it shows
   * - ``stream_no_rewrites``
     - four sets back to back, contiguous positions, no rewrite
   * - ``rewrite_every_set``
     - one failed slot-3 row in each of ten sets: no gap, 8,307 cycles a set
   * - ``late_pass_cancels_rewrite``
     - a row timed out, its late pass cancels the queued rewrite
   * - ``late_pass_after_rewrite``
     - the late pass comes after the rewrite is placed, release waits for its slot
   * - ``stale_fail_ignored``
     - a late failing verdict of the original does not fail the rewrite
   * - ``row_reaches_limit``
     - a row that always fails is sent three times (limit 2), logged, set released
   * - ``fail_log_full``
     - 12 rows reach a limit of 0; a pop in the cycle of a push into the full log keeps
       both, and later rows are dropped
   * - ``old_pass_rejected``
     - a good codeword with another pass byte does not verify the row
   * - ``dead_lane_skipped``
     - lane 5 fails, is marked dead once and stays marked through a clear of every lane
       in the same cycle, rewrites avoid it, a later clear removes the mark
   * - ``all_other_lanes_dead``
     - lanes 1 to 15 dead, then lane 0 dead: every rewrite is still placed
   * - ``verdict_at_release``
     - a repeated verdict is in stage 1, the read stage or stage 0 (one run each) when its
       set could be released
   * - ``pass_during_build``
     - a pass arrives between the rewrite choice and its placement
   * - ``write_stop_partial_fill``
     - write mode ends 3,000 cycles into the second fill: the set is discarded and never
       streamed, the first is released, the write side goes idle and then writes again
       from SET_START
   * - ``write_stop_empty_fill``
     - write mode ends in the cycle after the third fill starts: the same with an
       empty set
   * - ``write_stop_taken_fill``
     - write mode ends 32 cycles before the second fill is done: the set is completed,
       streamed and released, and the write side goes idle
   * - ``read_in_order``
     - three read sets decoded and drained in order
   * - ``read_rewrite_and_deadline``
     - a later good copy replaces a failed one, a missing row becomes an erasure
   * - ``read_deadline_from_verdict``
     - a set completes exactly READ_DEADLINE cycles after the verdict of the next set's
       first codeword, and the next set completes in the cycle read mode ends
   * - ``read_deadline_rearmed``
     - twelve codewords of set 0, the last one uncorrectable, are decoded between codewords
       of set 1 after its first verdict, and set 0 completes exactly READ_DEADLINE cycles
       after its own last verdict with only that row erased
   * - ``read_c2_waits``
     - C2 waits for the older set and for the last pass-2 write-back
   * - ``read_third_set_waits``
     - a codeword of a third set is held until a read buffer is free, and its verdict
       starts the deadline of the set before it

Status and interface notes
--------------------------

.. list-table::
   :header-rows: 1

   * - port
     - meaning
   * - ``wl_phase``
     - wl_clk divider state (1 while wl_clk is high); ``st_bit_en`` is high in the cycles
       where it is 0, so each lane bit starts at a wl_clk rising edge
   * - ``c1_wr_req``, ``c1_wr_buf``, ``rb_c1_gnt``
     - observed to count pass-2 words still to be written per read buffer
   * - ``sc_irq_event[5:0]``
     - one-cycle events for IRQ_STATUS bits 5 to 0
   * - ``sc_dead_lanes``, ``sc_dead_lanes_clear``
     - DEAD_LANES and its write-1-to-clear bits (a clear also resets the lane's run)
   * - ``sc_rewrites``, ``sc_sets_released``
     - WRITE_STATS fields, saturating. A rewrite is counted when it has been sent, at the
       end of the slot that carries it, and a set when it is released
   * - ``sc_fail_log_valid``, ``sc_fail_log_set``, ``sc_fail_log_row``, ``sc_fail_log_pop``
     - head of the FAIL_LOG FIFO, which is in fmt_set_ctrl (8 entries, a row failing
       while it is full is not logged unless a pop in the same cycle makes room); a
       FAIL_LOG read pops it one cycle after ``reg_read``, in the cycle the SPI slave
       captures the word, so the word read is the entry popped
   * - ``sc_read_set``, ``sc_read_erasures``, ``sc_read_bad``, ``sc_read_valid``,
       ``sc_sets_corrected``
     - READ_STATUS and READ_STATS[15:0] (saturating), updated at ``c2_done``
   * - ``sc_write_idle``, ``sc_read_idle``, ``sc_write_busy``, ``sc_read_busy``
     - STATUS fields before the FIFO terms

Every verdict is answered two cycles after ``c1_vd_valid``. In read mode C1 takes the next
codeword while it waits, and relies on the answer coming within 12 cycles of the verdict.

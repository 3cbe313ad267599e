First global and detailed routes
================================

The tree database of flow-21 (C1 overlap RTL, commit d1c7d2d) went through
the new global route stage and on to detailed routing, at THREADS=8.

Global route
------------

With layer adjustments of 0.55, 0.40, 0.15 and 0.15 on Metal2 to Metal5
(flow-22) the global router was still in its extra iterations after an hour
(24 of 60), and a second run at 0.30, 0.20, 0.10 and 0.10 was at 25 of 60
after half an hour. Both were stopped. Ten iterations with congestion allowed
(flow-23) end with::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2         1112428        344193           30.94%             0 /  2 / 142
    Metal3         1552303        377429           24.31%             2 /  1 / 709
    Metal4         1443027        145923           10.11%             0 /  2 / 119
    Metal5         1809674         82241            4.54%             4 /  0 / 2598
    Total          5917432        949786           16.05%             6 /  5 / 3568

Usage is low; the overflow is local. Of the 3,568, 3,443 lie over or within
10 um of an SRAM, in gcells with no capacity. The SRAMs obstruct Metal1 to
Metal4, so a net that crosses a bank row runs on Metal5 alone, between the
macro grid's straps. The rest (125) sit in one 250 um tile between the read
bank and the deskew SRAMs.

Timing with global-route parasitics::

    worst slack max -2.739
    worst slack min -1.702
    tns max -516.654

Antenna repair at this stage found 640 violations and inserted 400 jumpers on
262 nets, then ran for over 20 minutes in its diode rounds and was stopped;
antennas move to the routed database.

Detailed route
--------------

The first detailed route (pad ports merged to one pin each, since the router
stops on two, DRT-0302) reached 13,696 violations 40% into its first
iteration and was stopped to bound the run at four iterations. The bounded
run (flow-24) ended its first iteration after 25 minutes with::

    [INFO DRT-0199]   Number of violations = 71501.
    Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
    Metal Spacing        0      0   9395      0    384      0   5514      0   5763
    Recheck            176      0  10091      0   5284      0   1559      0    940
    Short                0    173  17400    149   3617    103  10272     85    557

Most are shorts on Metal2 and Metal4, where the cells crowd: the placer
packed the logic to its target density of 0.65 east of the banks and left
the north-west of the core empty (doc/layout.png), so the local pin density
is far above the core's 59% utilisation.

Next
----

- Spread the logic: a lower placement density target, so the cells fill the
  empty north-west, judged by the global route's overflow and the first
  detailed iteration's count.
- Give horizontal nets a way across the bank rows: a channel through each
  bank, or Metal5 straps over the SRAMs at a wider pitch, judged at global
  route.
- Antenna diodes on the routed database, then one more routing round.
- The setup and hold figures above are from global-route estimates, before
  any repair at this stage.

Clean-clone check
-----------------

The CI flow targets ran in a fresh clone of commit 1b3d77d (RTL of 8db4e6f,
with the FAIL_LOG, host_ready and C1-constant fixes), at THREADS=8 (flow-25):
``make -j2 -k report ci-early check-floorplan check-floorplan-fault``. All
passed: no unmatched constraint, unconstrained endpoint or unconnected
supply; early sign-off passed sdc (40 of 40), constrained (33 of 33) and
exceptions (3 of 3); the floorplan and scan check passed with 16 chains of
956 to 957 flops and failed on both planted faults. The placed database
reads -2.357 ns on core-reset recovery before any timing repair. The bench
part of CI (lock, design, bench, coverage, mutants) ran on commit 8265983,
whose RTL and bench are the same: bench 17 of 17, coverage 14 of 14,
mutants open at 25 of 30.

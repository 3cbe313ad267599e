Frozen RTL through the detailed route
====================================

The frozen RTL (commit 07f169f) with the balanced clock trees of flow-29 went
through synthesis, floorplan, scan, grid, placement, tree and global route
at THREADS=8 (commit 88e745e), then the detailed route with the bound lifted
to twenty iterations (commit 3aa36da, ``make route``).

Tree and global route
---------------------

The tree stage's own session reports setup -2.209 ns and hold -1.450 ns, both
at wl_data. Read one corner at a time, as sign-off reads them, the same
database at placement parasitics meets func and mbist:

=========  =========  ============  ===========
mode       corner     setup (ns)    hold (ns)
=========  =========  ============  ===========
func       slow       +0.172        +0.094
func       fast       +3.328        +0.083
shift      slow       -0.949        -1.492
shift      fast       +2.814        -0.767
=========  =========  ============  ===========

So the flow session's wl_data misses are the mixed corners on the forwarded
clocks (flow-29). Capture reads as shift. In both test modes every miss is at
a port timed against test_clk: scan-out and host outputs miss setup because
the test clock reaches their registers 4.2 to 4.5 ns after the pin and the
output pad into 5 pF takes 3.75 ns; rl_data and host inputs miss hold by the
same latency. The flow repairs func only, so none of them was repaired.

At global route the overflow is 1,110 (Metal3 612, Metal4 370, Metal5 124),
against 1,556 in flow-27, in 28 minutes.

Detailed route
--------------

=========  ===========  =======================================
iteration  violations   note
=========  ===========  =======================================
0          49,671       20 minutes
1          17,330
2          15,232
3          393
4          35
5 to 19    23 down to 2 stubborn tiles
=========  ===========  =======================================

The route took 69 minutes and ended at the bound with two Metal5 shorts over
the read bank (``u_rbank.dout_word[43]`` and ``[51]`` against repair-buffer
nets). Antenna repair was skipped by the rule of the stage, with 626 nets and
710 pins over the ratio. 153,042 filler cells were placed. Wire length is
7.56 m with 741,050 vias.

Electrical and clock findings
-----------------------------

A slow-corner check of the tree database found what the first sign-off run
had listed, with the causes:

- The test_mode pad drives the 16 scan-out multiplexers, the clock
  multiplexers and the group sequencer directly, with 10 ns of slew. Case
  analysis holds test_mode at 0 in the flow constraints, and repair leaves a
  constant net alone.
- Three tree roots drive 16 branch buffers each (limit 8).
- The lockup latches hang on the far taps' nets, with 0.3 to 0.8 ns of slew
  at their clock pins.
- The test_clk port registers spread from -0.24 to +0.73 ns around their
  mean (limit 0.5 ns). The late ones sit below leaf buffers that the tree
  builder hung 0.8 to 1.2 mm from their branch buffer.

Each has its step in the ECO stage (flow/eco.tcl), which runs next on this
route.

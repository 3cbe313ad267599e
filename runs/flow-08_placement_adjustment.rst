Global-route layer adjustments kept out of placement
====================================================

The placement stage first set the global-route layer adjustments (0.65 on
Metal2, 0.5 on Metal3, 0.15 above) before routability-driven global
placement. The placer reads them for its congestion estimate, inflated cells
in several routability rounds, and the design placed worse. Without them the
same netlist (the core RTL with the fmt_set_ctrl port model) placed as below.
The adjustments belong to the global-route stage.

A third run left out routability-driven placement altogether. It was faster
but gave worse timing, so the stage keeps it.

::

    adjustments in placement:      setup_wns_ns -0.498   setup_tns_ns -8.494
    no adjustments:                setup_wns_ns -0.317   setup_tns_ns -1.261
    no routability-driven mode:    WNS -0.452            TNS -5.850

==============================  ==========  ==========  ============
placement variant               WNS (ns)    TNS (ns)    stage time
==============================  ==========  ==========  ============
adjustments, routability        -0.498      -8.494      10.0 min
no adjustments, routability     -0.317      -1.261       9.5 min
no adjustments, timing only     -0.452      -5.850       5.7 min
==============================  ==========  ==========  ============

A global route of the last two was started to compare congestion and stopped
after 16 of 30 overflow iterations: before the clock tree the clock nets have
up to 3,140 sinks each and dominate the overflow, so the comparison waits for
the tree. Times are on 8 threads with other jobs sharing the machine.

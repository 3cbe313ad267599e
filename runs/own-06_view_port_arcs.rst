Hand-off timing models: bidirectional pins, wl_clk and wl_data
==============================================================

The Liberty views of flow-37 to flow-40 had no arcs on the 18 bidirectional host pins (host_data,
host_valid, host_ready) nor on wl_data, as the README listed. Reading the slow model again showed a third
fault that the views check had let pass: both arcs of wl_clk were related to wl_clk itself (a rising-edge
arc and a falling-edge arc with cell_rise from -8.47 to -5.97 ns), because the model writer relates an
output to the clock defined on it, and wl_clk's generated clock is defined on that port.

What changed
------------

- flow/views_ports.tcl: two more sessions per corner. In the first the bidirectional pins are made inputs
  in the session's copy of the database (``setIoType``; the database is not written) and the model writer
  gives their setup and hold against host_clk; the session then times each wl_data pin from its launching
  wl_qclk edge (read from the path report and checked to lie on a falling core_clk edge) at loads of 1, 3,
  7, 9, 12 and 15 pF, and writes arcs related to core_clk's falling edge. In the second the pins are made
  outputs and wl_clk's generated clock is removed, so that the writer gives the host pins' clock-to-output
  from host_clk and wl_clk's from core_clk's rising edge.
- flow/liberty_merge.py puts those arcs into the writer's model and drops arcs related to the pin itself;
  it fails if a pin that should get arcs finds none in its source.
- flow/views_corner.tcl holds the corner libraries that flow/views.tcl read before; both scripts source it.
- scripts/check_views.py now fails on a signal pin with no arcs (other than the supplies, and test_mode
  and scan_en, which func holds by case analysis), and on an arc related to a pin that is not an input.
  ``make views-fault`` plants the writer's own slow model as the slow view, besides the three faults it
  planted before.
- doc/views.rst says what each view holds and how the wl_data arcs are meant to be used (two multicycle
  lines at the board, since a model cannot say that only every other falling core_clk edge launches).

Results
-------

``make THREADS=8 -j2 views`` on the flow-40 final database (commit 6a87502 with these changes in the
working tree), 3 minutes 14 seconds::

    merged build/views/aalborg_fmt_slow.lib: 71 arcs added on 35 pins (18 bidirectional, wl_clk, 16 wl_data),
        2 self-related arcs dropped (wl_clk related to wl_clk)
    (the same for typ and fast)
    model aalborg_fmt_slow.lib: 68 pins, 115 clock-related arcs (core_clk 25, host_clk 56, rl_clk 34)
    model aalborg_fmt_slow.lib: no arcs on IOVDD IOVSS VDD VSS scan_en test_mode
    VIEWS CHECK PASS: 15 views

``make THREADS=8 views-fault`` fails the check on the planted copy as it must, with six faults::

    FAIL aalborg_fmt.gds: missing
    FAIL aalborg_fmt_typ.spef: empty
    FAIL aalborg_fmt_fast.lib: no timing arcs for clock core_clk
    FAIL aalborg_fmt_fast.lib: no arcs on 22 pins: irq spi_cs_n spi_miso spi_mosi spi_sck wl_clk wl_data[0] ...
    FAIL aalborg_fmt_slow.lib: no arcs on 34 pins: host_data[0] ... host_ready host_valid wl_data[0] ...
    FAIL aalborg_fmt_slow.lib: arcs related to a pin that is not an input: wl_clk to wl_clk
    VIEWS CHECK FAIL: 6 faults

wl_data[0] from core_clk's falling edge, rising, 1 to 15 pF: slow 10.33 to 12.95 ns, typical 6.62 to
8.34 ns, fast 4.67 to 5.88 ns.

A board-level trial (scratch, not committed): OpenSTA read each corner's model under a wrapper netlist with
the interface note's budgets, a 5 pF load, propagated clocks, no uncertainty and the two multicycle lines
of doc/views.rst. All three models were read without a warning. wl_data[3] setup and hold slack: slow
3.46 and 5.77 ns, typical 4.13 and 4.97 ns, fast 4.54 and 4.55 ns. The flat analysis of the slow corner
(functional constraints, 0.26 ns uncertainty, early capture clock) gives 3.08 ns setup for the same pin;
the model's wl_clk arc holds the late delay only. These figures are estimates from that trial, not from sign-off.

Board-level check
-----------------

scripts/check_view_board.tcl, run by ``make views`` for each corner with OpenSTA's ``sta``, reads the model
(any warning fails), links tests/cases/views/board.v, reads tests/cases/views/board.sdc (the interface
note's pin timing, 5 pF, the two multicycle lines) and requires timed setup and hold paths with no negative
slack at every host pin in both directions, every rl_data pin in and every wl_data pin out. On the flow-40
views::

    slow  worst in max +4.468 ns at rl_data[10]    in min +2.093 ns at host_data[15]
          worst out max +3.372 ns at wl_data[7]    out min +5.772 ns at wl_data[3]
    typ   worst in max +5.727 ns at rl_data[10]    in min +1.967 ns at host_data[15]
          worst out max +4.080 ns at wl_data[7]    out min +4.270 ns at host_data[7]
    fast  worst in max +6.424 ns at rl_data[10]    in min +1.865 ns at rl_data[1]
          worst out max +4.508 ns at wl_data[0]    out min +2.832 ns at host_ready
    VIEW BOARD CHECK PASS: aalborg_fmt_slow.lib: 50 pins (and typ, fast)

On the writer's own slow model (``make views-fault``) it fails with 105 faults: OpenSTA warns on reading
it (``Warning 1212 ... timing group from output port``, wl_clk's self-related arcs), and each of the 18
host pins has no timed path in four cases and each wl_data pin in two::

    VIEW BOARD CHECK FAIL: aalborg_fmt_slow.lib: 105 faults

These figures are estimates: they rest on the models and on ideal board wiring, not on sign-off.

Not done
--------

- The models hold each corner's longest delays only (the writer keeps no shortest-path table), so hold
  at the board is judged with the fast model.
- The test modes have constraint views and no timing model.

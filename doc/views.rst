Aalborg-FMT hand-off views
==========================

``make views`` writes the hand-off set to build/views from the final database and GDS, and checks it
(scripts/check_views.py). This note says what each view holds, how it is made, and how the timing models
are meant to be used.

Files
-----

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - made by
   * - aalborg_fmt.v, aalborg_fmt_pg.v
     - netlist without and with supply connections
     - the final stage (flow/final.tcl)
   * - aalborg_fmt.def, aalborg_fmt.gds
     - placed and routed layout; GDS with fill and seal ring
     - the final and GDS stages
   * - aalborg_fmt.lef
     - abstract (pins, blockages by layer)
     - ``write_abstract_lef`` in the slow session of flow/views.tcl
   * - aalborg_fmt_MODE.sdc
     - the constraints of func, mbist, shift and capture, as read
     - ``write_sdc``, one session a mode
   * - aalborg_fmt_CORNER.spef
     - parasitics of the slow, typical and fast corner
     - the kit's extraction rules with its cut resistances; capacitance x1.12 slow, x1.0 typical, x0.88
       fast (flow/spef_scale.py)
   * - aalborg_fmt_CORNER.lib
     - timing model of the chip at that corner, functional mode
     - flow/views.tcl, flow/views_ports.tcl and flow/liberty_merge.py (below)
   * - aalborg_fmt_scan_chains.txt
     - the 16 scan chains: chain, group, order and flop of every scan cell
     - the scan stage (flow/scan_stitch.tcl); ``make scan-sim-final`` shifts random fill through the final
       netlist with this list

Timing models
-------------

Each corner's model is made in sessions of its own, since with several corners loaded the model writer
gives every model the slow clock-to-output. The sessions read the corner's Liberty files, the final
database, the functional constraints and the corner's SPEF view.

OpenSTA's ``write_timing_model`` writes the base model (views_CORNER_base.lib in the build folder). It
leaves out three things, which flow/views_ports.tcl writes and flow/liberty_merge.py puts into the view:

- The 18 bidirectional host pins (host_data, host_valid, host_ready). The writer takes only pure inputs
  and outputs. One session makes these pins inputs in its own copy of the database and takes their setup
  and hold arcs against host_clk; another makes them outputs and takes their clock-to-output arcs from
  host_clk. The database file is never written.
- wl_clk. The writer relates its arcs to wl_clk itself, since the generated clock is defined on that
  port. The output session removes that generated clock, so that the divider's path to the pad is a path
  launched by core_clk, and takes wl_clk's arcs from core_clk's rising edge. The self-related arcs are
  dropped.
- wl_data. Its registers are clocked by wl_qclk, which is made on an inner pin, so the writer gives them
  no arc. The input session times each wl_data pin from the launching wl_qclk edge at six loads (1 to
  15 pF) and writes the arcs related to core_clk's falling edge: wl_qclk rises on every other falling
  edge of core_clk.

Use of the wl_data arcs
-----------------------

A model cannot say that only every other falling edge of core_clk launches wl_data. Timed against the
forwarded wl_clk (``create_generated_clock -divide_by 2 -source core_clk`` on the board's wl_clk net), a
tool takes the falling core_clk edge just before each rising wl_clk edge as the launch, half a core
period before it, where the chip launches one and a half core periods before it. Give the board's
analysis::

    set_multicycle_path 2 -setup -start -from [get_clocks core_clk] -to [get_clocks wl_clk]
    set_multicycle_path 1 -hold -start -from [get_clocks core_clk] -to [get_clocks wl_clk]

With these two lines a board-level session of OpenSTA on the slow model, a 5 pF load and the interface
note's wl_data window (7.0 ns setup, 1.0 ns hold before and after wl_clk), propagated clocks and no
uncertainty, gave wl_data[3] a setup slack of 3.46 ns (own-06; an estimate on the model) against 3.08 ns in the flat analysis of the same
corner with 0.26 ns of uncertainty and the flat analysis's early capture clock. That board session was a
trial in a scratch folder on the flow-40 database.

``make views`` ends with the same kind of analysis as a check (scripts/check_view_board.tcl): OpenSTA reads
each corner's model, which must give no warning, links the wrapper tests/cases/views/board.v and reads
tests/cases/views/board.sdc (the interface note's pin timing, a 5 pF load, the two lines above). Every
host_data, host_valid and host_ready pin must have timed setup and hold paths in and out, every rl_data pin
in and every wl_data pin out, none with negative slack. On the flow-50 views the worst figures
were:

.. list-table::
   :header-rows: 1

   * - model
     - into the chip, setup
     - into the chip, hold
     - out of the chip, setup
     - out of the chip, hold
   * - slow
     - +6.500 ns, rl_data[3]
     - +1.338 ns, rl_data[12]
     - +3.486 ns, wl_data[15]
     - +5.490 ns, wl_data[4]
   * - typical
     - +7.041 ns, rl_data[0]
     - +1.280 ns, rl_data[7]
     - +4.162 ns, wl_data[15]
     - +4.552 ns, host_data[7]
   * - fast
     - +7.317 ns, rl_data[0]
     - +1.230 ns, rl_data[7]
     - +4.600 ns, wl_data[15]
     - +3.048 ns, host_data[7]

These are estimates: they rest on the models, which hold each corner's longest delays only, and on ideal board wiring; they
are not sign-off figures.

Limits of the models
--------------------

- Each table holds the corner's longest delay, as the writer's own output arcs do: the writer keeps no
  separate shortest-path table. Hold at the board is judged with the fast model.
- Each clock pin carries the writer's ``max_clock_tree_path`` and ``min_clock_tree_path`` arcs (the clock's
  insertion delay; host_clk rising 3.57 ns in the slow model). The output arcs count from the clock edge
  at the pin with that delay in them. With ideal clocks OpenSTA takes the clock tree path off them: in the
  trial, host_data[0]'s arc of 8.13 ns at 5.3 pF showed as 4.56 ns. Analyse with propagated clocks, as
  the check does.
- In func, test_mode and scan_en are held by case analysis and have no arcs; the supplies have none.
- The test modes have their constraints as views, and no timing model.

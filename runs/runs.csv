run,netlist,stage_reached,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,utilisation_pct,record
flow-01,interim core netlist,global placement (RSZ-0169),,,,,,,,flow-01_sram_liberty.rst
flow-02,interim core netlist,place; report stopped (PSM-0069),-1.388,,,,,,,flow-02_keepout_rail.rst
flow-03,interim core netlist,place; report failed (16040 open supply pins),,,,,,764710,56.2,flow-03_repair_supplies.rst
flow-04,interim core netlist,place; report passed; floorplan check failed (channel),-0.408,-0.849,,,,764710,56.2,flow-04_channel_snap.rst
flow-05,interim core netlist,signoff --early (constrained failed),,,,,,,,flow-05_pad_liberty.rst
flow-06,core RTL with a port model of fmt_set_ctrl,place; report passed,-0.498,-8.494,,,,1127944,57.6,flow-06_bist_fanout.rst
flow-07,core RTL with a port model of fmt_set_ctrl,floorplan check on a planted fault (failed as intended),,,,,,,,flow-07_floorplan_check_fault.rst
flow-08,core RTL with a port model of fmt_set_ctrl,place; report passed,-0.317,-1.261,,,,1127132,57.6,flow-08_placement_adjustment.rst
flow-09,core RTL with a port model of fmt_set_ctrl,report on a planted constraint fault (failed as intended),,,,,,,,flow-09_report_fault.rst
flow-10,complete core RTL,place; report passed,-2.692,-1593.433,,,,1664358,58.7,flow-10_core_rtl.rst
flow-11,complete core RTL,signoff --early on the placed database (PARTIAL: lock sdc constrained exceptions passed),,,,,,,,flow-10_core_rtl.rst
flow-12,complete core RTL,make ci: place; report passed; early PARTIAL; floorplan check passed,-3.296,-3292.138,,,,1663787,58.7,flow-12_ci.rst
flow-13,complete core RTL,place; report passed; floorplan check failed (core not square),-1.145,-25.717,,,,1604066,59.4,flow-13_core_snap.rst
flow-14,complete core RTL,place; report passed; early PARTIAL; floorplan check passed,-0.998,-24.646,,,,1630483,58.1,flow-14_core_rtl_place.rst
bench-01,complete RTL (commit 19fd570),bench: 3 of 11 runs pass,,,,,,,,bench-01_integration.rst
bench-02,complete RTL (commit efe906f),bench: 10 of 11 runs pass,,,,,,,,bench-01_integration.rst
bench-03,complete RTL (commit efe906f),bench read run: read buffer budget missed after three attempts,,,,,,,,bench-03_read_budget.rst
flow-14,complete RTL (commit efe906f) with scan stitch,place; floorplan check failed (scan checks); SCD path timed in func,-3.873,-56.638,,,,1648932,58.4,flow-14_ci_clone.rst
flow-15,complete RTL (commit 78e45ad),report on flow-14 placed database with SCD pins cut in func (later undone),-0.924,-19.147,,,,1648932,58.4,flow-14_ci_clone.rst
flow-16,complete RTL (commit 78e45ad),make ci in a clean clone: SCD cut made early sign-off fail (constrained); cut undone,-0.924,-19.147,,,,1648932,58.4,flow-14_ci_clone.rst
flow-17,complete RTL (commit 015e27d),.ci/run in a clean clone: bench PARTIAL (read open); place; report; early PARTIAL; floorplan and scan check passed; exit 0,-3.873,,,,,1648932,58.4,flow-14_ci_clone.rst
bench-04,complete RTL (commit aeb6df7),bench: 15 of 16 items pass; read: no overrun; set 834 has 11 erasures (9 on the lost tracks),,,,,,,,bench-04_c1_overlap.rst
bench-05,complete RTL (commit 6118cee),coverage and mutants refuse to judge (read run open); with read at two sets: lines 99.716 %; branches 99.055 %; mutants 24 of 30 and 17 of 20; reset X simulation: RTL not built by Icarus; synthesized netlist passes,,,,,,,,bench-05_coverage.rst
flow-18,complete RTL (commit efe906f),place; every chain starts on a lane flop; floorplan and scan check passed (run at THREADS=4 by mistake),-0.927,-16.489,,,,,58.5,flow-18_clock_tree.rst
flow-19,complete RTL (commit efe906f),cts; buffers every 100 um; scan_en unbuffered,-5.431,-533.679,-0.041,,,,,flow-18_clock_tree.rst
flow-20,complete RTL (commit efe906f),cts; buffers every 250 um; scan_en buffered,-0.895,-53.041,0.062,,,,,flow-18_clock_tree.rst
flow-21,C1 overlap RTL (commit d1c7d2d),cts; as flow-20,-1.378,-187.667,0.026,,,,,flow-18_clock_tree.rst
bench-06,complete RTL (commit 7205014),bench: 12 of 12 runs pass; read: erasures as predicted from positions (10; 10; 11) and set 834 reported bad; long runs R2 (one and two failures a set) and R10 pass; coverage lines 99.110 %; branches 98.221 %; mutants 24 of 30 and 15 of 20,,,,,,,,bench-06_read_guarantee.rst
flow-22,C1 overlap RTL (commit d1c7d2d),global route at adjustments 0.55/0.40/0.15/0.15; stopped after an hour in extra iterations,,,,,,,,flow-22_global_route.rst
flow-23,C1 overlap RTL (commit d1c7d2d),global route at 0.30/0.20/0.10/0.10; ten iterations; congestion allowed,-2.739,-516.654,-1.702,3568,,,,flow-22_global_route.rst
flow-24,C1 overlap RTL (commit d1c7d2d),detailed route bounded at four iterations; 71501 violations after the first,,,,,71501,,,flow-22_global_route.rst
flow-25,RTL of commit 8db4e6f (FAIL_LOG; host_ready; C1 constants),clean clone of 1b3d77d: make -j2 -k report ci-early check-floorplan check-floorplan-fault; all pass; placed before timing repair,-2.357,-27.570,,,,1672501,58.8,flow-22_global_route.rst
flow-26,C1 overlap RTL (commit d1c7d2d),global route on the flow-21 tree with the portrait SRAM grid on TopMetal1 (26b: three strap columns a macro); grid and global route only,,,,621,,,,flow-26_sram_grid.rst
flow-27,RTL of commit 8db4e6f,cts at density 0.56 with one tie cell a load; global route variants (27a 0.65/0.50/0.15/0.15: 5592; 27b 0.30/0.20/0.10/0.10; 27c stack vias hidden: 675),-4.059,,-1.116,1556,,1699977,59.3,flow-27_spread_placement.rst
flow-29,current RTL (placement of commit 69117b5),clock tree with repair; func with one corner loaded at placement parasitics (setup slow; hold fast); flow session -2.312 and -1.892 from mixed-corner wl_data,0.115,0.000,0.025,,,1880009,,flow-29_clock_balance.rst
bench-08,RTL with c1_wr_cut (branch cut-row),bench: 12 of 12 runs pass; read_resets: a lane reset that cuts rereads leaves set 0x0901 corrected with 5 erasures (4 and bad before the fix); coverage lines 99.191 %; branches 98.348 %; mutants 26 of 30 and 16 of 20,,,,,,,,bench-08_cut_row.rst
flow-28,RTL of commit 8db4e6f (flow of 10eaf72),detailed route bounded at five iterations; 37 shorts left (Metal5 over the read bank); antennas 593 nets; fill; final views and GDS,-4.059,-646.138,-1.116,1556,37,,,flow-28_detailed_route.rst
rtl-freeze,RTL of commit 07f169f,RTL freeze declared; bench; coverage 99.19 % and 98.35 %; mutants 26 of 30 and 16 of 20,,,,,,,,rtl-freeze.rst
flow-30,RTL of commit 8db4e6f (flow-28 routed database),sign-off crossings only: pass (17 of 17); 860 func and 724 mbist crossings listed under nine new entries; none left as a design fault,,,,,,,,flow-30_crossings.rst
signoff-01,RTL of 8db4e6f (commit 8d9e757),first complete sign-off run on the flow-28 GDS: fails antenna; crossings; electrical; slack; clocks; routing; lvs (drc last); own checks on the final netlist pass,-8.533,,-1.031,,37,,,signoff-01_first_full.rst
flow-31,RTL of commit 07f169f (frozen; flow of 3aa36da),detailed route at twenty iterations; 2 Metal5 shorts; antennas (626 nets) not repaired; fill; func met at one corner on the tree database (+0.172 ns setup slow; +0.083 ns hold fast); shift and capture miss at test_clk ports,-4.451,-531.809,-1.369,1110,2,,,flow-31_route_frozen_rtl.rst
flow-32,RTL of 8db4e6f (flow-28 GDS),GDS stage with own fill and bond-pad supply pins (window script: every density rule in range; Metal2 lowest window 26.5%),,,,,,,,flow-32_fill.rst
flow-33,RTL of commit 07f169f (flow-31 route; ECO of commit 30a44ba),ECO: shift input hold; electrical repair with test_mode free; func setup and hold; incremental route to 28 violations at the bound of eight; antennas (619 nets) reported; final views; GDS with own fill,-1.872,-29.115,-1.171,33,28,,,flow-33_eco.rst
signoff-02,RTL of 07f169f (flow-33 GDS; commit 89ad1c2),sign-off run with --record: SIGNOFF FAIL with 22 checks passed; drc passes on its figures (stale pending row); open: routing (8 shorts); antenna (619); slack; clocks; electrical; lvs (5 shorts),-5.297,,-0.621,,8,,,signoff-02_eco_gds.rst
flow-34a,RTL of commit 07f169f (flow-33 ECO; eco2 of commit 6c4798d),second ECO round on the first round's extraction: clock multiplexer drivers; port register taps; repair with detour allowance; route to 5 Metal5 shorts at the bound of twenty (own STA: func slow setup -1.355; shift slow -0.319),-1.355,-51.245,0.030,,5,,,flow-34_eco_rounds.rst
flow-34b,RTL of commit 07f169f (eco3 of commit 0f34be6),third ECO round: clock pins on long wires; 59 slow nets buffered at their drivers; shorts' nets rerouted; route to one Metal5 short; own STA meets setup and hold in every mode and corner,0.138,0.000,0.009,,1,,,flow-34_eco_rounds.rst
flow-34c,RTL of commit 07f169f (eco4 of commit 7c1672f; final and GDS of commit afd2e2f),fourth ECO round: 52 SRAM input nets buffered; late port registers on own taps; route clean (0 violations); final with fill; GDS with own fill; antenna session on trial (1;022 diodes; route stayed at 47 violations),0.138,0.000,0.011,,0,,,flow-34_eco_rounds.rst
flow-35a,RTL of commit 07f169f (flow-34 eco4; antenna session of commit 7c1672f),antenna session on trial: 593 violations; 1;022 diodes; route to one Metal5 short after 17 iterations (58 minutes); check_antennas 18 nets,,,,,1,,,flow-35_antenna_eco5.rst
flow-35b,RTL of commit 07f169f (eco5 of commit 6672fac),fifth ECO round on sign-off's parasitics (kit rules; capacitance x1.12 slow): route to 2 Metal5 shorts at the bound of twenty; partial sign-off: antenna 37 nets; func slow setup -1.053 ns; electrical worse than flow-34 (new buffers' nets long); kept on trial outside the chain,-1.053,-12.51,-0.047,,2,,,flow-35_antenna_eco5.rst
signoff-03,RTL of 07f169f (flow-34 GDS; commit afd2e2f),sign-off run with --record: SIGNOFF FAIL with 23 checks passed; drc; lvs (no short) and routing shorts and rules pass (lvs and routing fail only on stale pending rows and the top-layer tool row); open: slack (func slow setup -0.449); clocks (port skew 0.607); electrical (52 capacitance pins slow); antenna (593); own checks on the final netlist pass,-0.449,-37.15,0.029,,0,,,signoff-03_eco_rounds_gds.rst
flow-36a,RTL of commit 07f169f (eco6 of commit 2a2a178; antenna session of flow-35),sixth ECO round on sign-off's parasitics by sizing: 56 drivers sized; 34 SRAM outputs buffered at the pin; host clock delay cell; 2 port registers on later taps; route to 4 Metal5 shorts at write-bank SRAM 1; check_antennas 27 nets; own STA func slow setup -0.373 (BIST byte-mask chain),-0.373,-4.906,0.020,,4,,,flow-36_eco_sizing.rst
flow-36b,RTL of commit 07f169f (shorts of commit 9a3e284),route repair: the shorts' nets routed again (two diodes removed so the global route plans them; Metal5 thinned round each short); route clean; sign-off signoff-04,-0.373,-4.896,0.020,,0,,,flow-36_eco_sizing.rst
flow-36c,RTL of commit 07f169f (paths of commit 29b56de),path buffers: 30 buffers of the BIST byte-mask chains to buf_8; host clock delay cell to dlygate4sd3_1; 37 nets routed again; route clean; check_antennas 27 nets; own STA func slow setup +0.215 and hold +0.232,0.215,0.000,0.020,,0,,,flow-36_eco_sizing.rst
flow-36d,RTL of commit 07f169f (pins of commit 2965a89),pin stage: 5 SRAM inputs buffered at the pin (buf_8); a21o_1 to a21o_2; nor2_2 with a buf_4; 16 nets routed again; route clean; check_antennas 27 nets; own STA func +0.215 and shift +0.175 slow; hold +0.020 fast; no slew or capacitance miss; final and GDS,0.215,0.000,0.020,,0,,,flow-36_eco_sizing.rst
signoff-04,RTL of 07f169f (flow-36b GDS; commit 9a3e284),sign-off run cut off by a machine stop before lvs; drc and goals (no verdict; report lost): func and mbist slow setup -0.373; 5 SRAM address slew misses and 2 capacitance misses; antenna 27 nets; clocks met; bench; gatesim; ir and the logic checks pass,-0.373,-4.896,,,0,,,signoff-04_route_repair_gds.rst
signoff-05,RTL of 07f169f (flow-36d GDS; commit 2965a89),sign-off run with --record cut off by a machine stop before ir; gatesim; mutants; rtl; lvs; drc and goals (no verdict; report and record lost): slack 72 of 72; electrical 37 of 37; clocks 32 of 32 pass; antenna 27 nets open; routing top-layer tool row,,,,,0,,,signoff-05_pins_gds.rst
bench-09,RTL of commit dfe8cec (bench of 427ec88),bench: 12 of 12 runs pass; core_reset: a row on an old recording times out and its rewrite must take lane 0 of the first slot loaded after the timeout; mutants 26 of 30 and 17 of 20 (109 caught; survivors 90 and 103 and 104 change nothing that the interface fixes at the pins); coverage lines 99.191 %; branches 98.348 %; rtl_simulation_s 16.9,,,,,,,,bench-09_control_survivors.rst
flow-37a,RTL of commit 07f169f (chain of commit ee858ac rebuilt from a clean cache),whole chain to the pin stage rebuilt on a new machine at THREADS=8: every stage's figures as in flow-31 to flow-36 (overflow 1;110; route 49;671 violations in the first iteration; ECO cells and nets; antenna session; sixth round; shorts; paths; pins); check_antennas 27 nets,0.215,0.000,0.020,,0,,,flow-37_rebuild.rst
flow-37b,RTL of commit 07f169f (antfix of commit 1702120),antenna round: 83 diodes at the input pins of the 27 failing nets; those nets routed again (754; 49; 26; 4; 4; 0 violations); check_antennas 0 nets; own STA not read,,,,,0,,,flow-37_rebuild.rst
signoff-06,RTL of 07f169f (flow-37b GDS; commit 1702120),sign-off run stopped after its electrical check (no verdict): antenna passes (0 nets); slack 72 of 72; clocks 32 of 32; electrical one capacitance miss (r_row[2] 304.1 fF against 300 slow); routing top-layer tool row; ir; gatesim; lvs and drc not reached,,,,,0,,,signoff-06_antenna_round_gds.rst
flow-37c,RTL of commit 07f169f (antcap of commit fc9be53),pin stage's repair on the antenna round's extraction: r_row[2] sdfrbpq_1 to sdfrbpq_2; 6 nets routed again to 0 violations; check_antennas 0 nets; final and GDS,,,,,0,,,flow-37_rebuild.rst
signoff-07,RTL of 07f169f (flow-37c GDS; commit fc9be53),sign-off run with --record: SIGNOFF OPEN with 28 checks passed; only the routing top-layer tool row open; lvs; drc; antenna; electrical; slack (setup +0.179 and hold +0.020); clocks; ir (1.04% VDD) pass,0.179,0.000,0.020,,0,1896703,,signoff-07_flow37_gds.rst
signoff-08,RTL of 07f169f (flow-37c GDS; commit fc9be53),routing check alone to retry the top-layer tool row: 5 of 6 items pass; top_layer 64 signal ports on their TopMetal2 bond pads as before; wire length 7.5123e+06 um,,,,,0,,,signoff-08_routing_retry.rst
bench-11,RTL of commit 07f169f (deskew unit bench of 5374191),unit bench deskew: MBIST entered and left in mid-traffic at 60 and 57.5 MHz (72 entries each); BENCH PASS with one listed known miss: 404 and 402 codewords offered with the old word 31 of a slot whose last word the port A block kept out; exits keep every word; no codeword that arrives in MBIST is offered; three bad RTL variants in a scratch copy fail,,,,,,,,bench-11_deskew_mbist_entry.rst
bench-10,RTL of commit 07f169f (bench of 275c8a6),bench: 12 of 12 runs pass; a rewrite is judged whenever its row failed before its slot's assignment window (workload 8 of 10; read 8 of 8; host_reset 2 of 3; before 3; 0 and 0) and a rewrite a slot late is an error in every run; mutants 26 of 30 and 17 of 20 (on 89f02a1; no survivor caught); coverage lines 99.191 %; branches 98.348 %; rtl_simulation_s 11.3,,,,,,,,bench-10_rewrite_slot.rst
signoff-09,RTL of 07f169f (flow-37c GDS; commit fc9be53; bench of dfe456c),sign-off run with --record after bench-10 and bench-11: SIGNOFF OPEN with 28 checks passed; only the routing top-layer tool row open; bench 17 of 17 (rtl_simulation_s 12.3); mutants 26 of 30 and 17 of 20; figures as signoff-07,0.179,0.000,0.020,,0,1896703,,signoff-09_bench10_flow37_gds.rst
own-02,RTL of 07f169f (flow-37c final database; scripts of commit 092dda6),own checks on the final database: IR drop with the views extracted slow SPEF at 1.25 x power: write VDD 2.80% (FAIL; 24.2 mV local spot between write-bank SRAMs 4 and 5) and VSS 1.20%; shift VDD 0.98% and VSS 0.63%; workload run 7;481 s; SRAM clock lead over input registers 0.78 to 1.72 ns slow (5 ports under 0.9) and 0.18 to 0.68 ns fast,,,,,,,,own-02_final_database.rst
signoff-10,RTL of 07f169f (flow-37c GDS; commit fc9be53; run at commit 08443f0),routing check alone with signoff 1.6d: 5 of 6 items; top_layer fails on the 64 signal ports' TopMetal2 bond pads as in signoff-03 to signoff-09 (tool row),,,,,,,,signoff-10_routing_retry.rst
own-03,RTL of 07f169f (flow-37c final database; activity of own-02),own IR-drop check with the kit's sheet and cut resistances (the solver had taken the platform's signal-wire RC fit: Metal1 1.367 ohm/sq against 0.135) at 1.25 x power: write VDD 1.34% (11.6 mV) and VSS 1.12%; shift VDD 0.69% and VSS 0.54%; IR DROP PASS; narrowed straps fail (write VDD 2.50%) and a run without the corner's resistances fails on the solver's table,,,,,,,,own-03_ir_kit_resistances.rst
flow-38,RTL of 07f169f (sramclk of commit e14a85e),SRAM clock branch stage after antcap: net42023 (group 3 tap to five SRAM clock buffers; 0.90 to 1.02 ns slew) gives its three far loads a buf_16; 2 nets routed again (96; 1; 0 violations); 0 antenna nets; final; GDS; views; SRAM lead slow 1.009 ns least (input registers) and 0.939 (output); own checks pass except IR not yet run,,,,,0,,,flow-38_sram_clock_branch.rst
signoff-11,RTL of 07f169f (flow-38 GDS; commit e14a85e),full sign-off run: 28 passed; routing top-layer tool row open; record failed (setup slack 0.003 against recorded 0.179); slack 72 of 72 (setup +0.003 func and mbist slow; hold +0.020 fast); lvs; drc; ir 1.04%; power 177.98 mW,0.003,0.000,0.020,,0,1896748,,signoff-11_flow38_gds.rst
signoff-11r,RTL of 07f169f (flow-38 GDS; commit e14a85e),placement; routing and slack with --record: figures renewed in runs/signoff.csv (setup 0.002874; hold 0.020111; wire 7.51151e+06 um),0.003,0.000,0.020,,0,1896748,,signoff-11_flow38_gds.rst
own-04,RTL of 07f169f (flow-38 final database; scripts of 657f439),own IR-drop check with new workload and shift activity: write VDD 1.34% and VSS 1.12%; shift VDD 0.69% and VSS 0.54% at 1.25 x power; IR DROP PASS; fault runs not repeated,,,,,,,,flow-38_sram_clock_branch.rst
flow-39a,RTL of 07f169f (chain of commit c50f84b rebuilt from a clean cache),whole chain to the GDS rebuilt on a new machine at THREADS=8 in 3 h 14 min: every stage's figures as recorded (overflow 1;110; route 49;671 violations in the first iteration; ECO 514 cells and 588 nets); sramclk database byte for byte flow-38's (sha256 549bce852c74),,,,1110,0,,,flow-39_margin_stage.rst
flow-39,RTL of 07f169f (margin of commit 963c440),margin stage after sramclk: nine buffers of the read bank's BIST data chain to SRAM 3 (slack under 0.1 ns) to buf_8; 10 nets routed again (302; 7; 3; 0 violations); 0 antenna nets; final; GDS; views; own checks pass (IR not yet run); SRAM lead as flow-38,,,,,0,,,flow-39_margin_stage.rst
signoff-12,RTL of 07f169f (flow-39 GDS; commit 963c440),full sign-off run with --record: SIGNOFF OPEN; 28 passed; routing top-layer tool row open; slack 72 of 72 (setup +0.097 func and mbist slow; +0.181 shift and capture; hold +0.020 fast); lvs 26 of 26; drc; ir 1.04%; power 177.98 mW; figures written to runs/signoff.csv,0.097,0.000,0.020,,0,1896875,,signoff-12_flow39_gds.rst
flow-40,RTL of 07f169f (margin of commit 9b29cb8),margin stage second version: paths under 0.25 ns (21 endpoints; both branches of bist_din_q[0]); 18 buffers to buf_8 and the register to sdfrbpq_2; 23 nets routed again (712 ... 0 violations); 0 antenna nets; final; GDS; views; own checks pass; SRAM lead slow 1.023 ns least (input) and 0.952 (output),,,,,0,,,flow-40_margin_register.rst
signoff-13,RTL of 07f169f (flow-40 GDS; commit 9b29cb8),full sign-off run with --record: SIGNOFF OPEN; 28 passed; routing top-layer tool row open; slack 72 of 72 (setup +0.304 func and mbist slow; +0.179 shift and capture; hold +0.020 fast); lvs 26 of 26; drc; ir 1.04%; power 177.99 mW; figures written to runs/signoff.csv,0.179,0.000,0.020,,0,1896972,,signoff-13_flow40_gds.rst
own-05,RTL of 07f169f (flow-40 final database; write activity of the flow-39 netlist),own IR-drop check: write VDD 1.34% and VSS 1.12%; shift VDD 0.69% and VSS 0.54% at 1.25 x power; IR DROP PASS; ir-drop-fault fails on all three planted faults (straps 2.49%; solver table; power 5% off),,,,,,,,flow-40_margin_register.rst
signoff-14,RTL of 07f169f (flow-40 GDS; commit 9b29cb8),routing check alone (--only routing) to try the top-layer tool row again: 5 of 6 items; top_layer fails on the 64 signal ports' TopMetal2 bond-pad pins as before; wire length 7.5133e+06 um,,,,,,,,signoff-14_routing_retry.rst
own-06,RTL of 07f169f (flow-40 final database),hand-off views with port arcs: 71 arcs added per corner model (18 bidirectional host pins; wl_clk from core_clk; 16 wl_data); 2 self-related wl_clk arcs dropped; VIEWS CHECK PASS 15 views; board-level check of each model in OpenSTA passes (50 pins; worst slow setup +3.372 ns wl_data[7]); views-fault fails on six planted faults and the board check on the writer's own model (105 faults),,,,,,,,own-06_view_port_arcs.rst
own-07,RTL of 07f169f (flow-40 final database),integration notes; doc/pinout.csv generated from the final database (80 pad pins of 68 ports on 80 pads; die 3296.2 um); pinout-fault fails on a removed bond pad; scan chain list added to the views (16 views),,,,,,,,own-07_integration_pinout.rst
signoff-15,RTL of 07f169f (flow-40 GDS; commit 418f60b),full sign-off run without --record: SIGNOFF OPEN; 29 passed incl. record 20 of 20; routing top-layer tool row open; figures those of signoff-13 (setup +0.179; func and mbist +0.304; hold +0.020 fast; power 177.99 mW; ir 1.04%),0.179,0.000,0.020,,0,1896972,,signoff-15_flow40_compare.rst
signoff-16,RTL of 07f169f (flow-40 GDS; commit 418f60b with the entries),rebuilt and faults checks alone: rebuilt 9 of 9 (pinout and test vectors); faults 1 of 1 (host_reset_one_side fails the bench),,,,,,,,signoff-16_rebuilt_faults.rst
signoff-17,RTL of 07f169f (flow-40 GDS; commit e2a3691),full sign-off run: SIGNOFF OPEN; 31 passed incl. record 20 of 20; rebuilt 9 of 9; faults 1 of 1; routing top-layer tool row open; figures those of signoff-13,0.179,0.000,0.020,,0,1896972,,signoff-17_flow40_full.rst
signoff-18,RTL of 07f169f (flow-40 final database against its detailed route),frozen check alone with build/flow/route.odb as start: logic; ports; pins and outline kept (4 of 4),,,,,,,,signoff-18_frozen.rst
signoff-19,RTL of 07f169f (flow-40 GDS; commit 226aef9),full sign-off run: SIGNOFF OPEN; 32 passed incl. record 20 of 20; rebuilt 9 of 9; faults 1 of 1; frozen 4 of 4; routing top-layer tool row open; levels not applicable; figures those of signoff-13,0.179,0.000,0.020,,0,1896972,,signoff-19_flow40_full.rst
signoff-20,RTL of 07f169f (flow-40 GDS; commit db1f3ce),routing check alone (--only routing) to try the top-layer tool row again: 5 of 6 items; top_layer fails on the 64 signal ports' TopMetal2 bond-pad pins as before; wire length 7.5133e+06 um,,,,,,,,signoff-20_routing_retry.rst
own-08,RTL of 07f169f,equivalence proof of mutant 29 (scripts/prove_mutant29): tie of the deskew BIST enables proved by sat on fmt_core; fmt_deskew against the mutant 3209 of 3209 matched signals proven; PROOF PASS; both parts fail on planted faults; added to make ci,,,,,,,,own-08_mutant29_proof.rst
flow-41,RTL of 07f169f (chain of commit 896ae8f rebuilt from an empty build folder on a new machine),whole chain to the GDS at THREADS=8 in 3 h 20 min: every stage's figures as recorded (overflow 1;110; route 49;671 violations in the first iteration; ECO 514 cells and 588 nets); sramclk database byte for byte flow-38's (sha256 549bce852c74); final.gds sha256 ec708d0d581f,,,,1110,0,,,signoff-21_new_machine_rebuild.rst
signoff-21,RTL of 07f169f (flow-41 GDS; commit 896ae8f),full sign-off run: SIGNOFF OPEN; 32 passed incl. record 20 of 20; rebuilt 9 of 9; faults 1 of 1; frozen 4 of 4; routing top-layer tool row open again; levels not applicable; figures those of signoff-19; own checks pass but IR drop (not finished),0.179,0.000,0.020,,0,1896972,,signoff-21_new_machine_rebuild.rst
signoff-22,RTL of 07f169f (flow-41 GDS; commit 21ef2f1),routing check alone (--only routing) to try the top-layer tool row again with signoff 1.6d: 5 of 6 items; top_layer fails on the 64 signal ports' TopMetal2 bond-pad pins as before; wire length 7.5133e+06 um,,,,,,,,signoff-22_routing_retry.rst
own-09,RTL of 07f169f (flow-41 final database; activity of the flow-41 netlist),own IR-drop check: write VDD 1.34% and VSS 1.12%; shift VDD 0.69% and VSS 0.54% at 1.25 x power; IR DROP PASS; ir-drop-fault fails on all three planted faults (straps 2.49%; solver table; power 5% off),,,,,,,,own-09_ir_flow41.rst
own-10,RTL of 07f169f,equivalence proof of mutant 7 (scripts/prove_mutant7): readers of busy checked; busy -> dec_on and sc_c2_start -> !busy proved by abc pdr (518 frames; 124 to 130 s) and by 2-induction with 19 invariants; cover reached; PROOF PASS; three planted faults fail; added to make ci,,,,,,,,own-10_mutant7_proof.rst
signoff-23,RTL of 07f169f (flow-41 GDS; commit d78e057),full sign-off run: SIGNOFF OPEN; 32 passed incl. record 20 of 20; rebuilt 9 of 9; faults 1 of 1; frozen 4 of 4; routing top-layer tool row open; levels not applicable; figures those of signoff-21; bench 10.3 s,0.179,0.000,0.020,,0,1896972,,signoff-23_full_head.rst
own-11,RTL of 07f169f,"equivalence proof of mutant 103 in functional clocking, all 16 write lanes (scripts/prove_mutant103): readers of advance checked; start_at_last_bit, load_same and crc_shift_same proved by 2-induction with 72 invariants; abc pdr undecided in 600 s and left out; two bmc3 reach runs; PROOF PASS in 4 min 14 s; four planted faults fail; added to make ci",,,,,,,,own-11_mutant103_proof.rst
own-12,RTL of 07f169f,equivalence proof of mutant 104 (scripts/prove_mutant104): readers of vd_track checked; track_same_when_used proved by 4-induction with 26 invariants in 13 s; abc pdr alone by hand in 395 s; cover reached; PROOF PASS; three planted faults fail; added to make ci; an earlier model with more registers left pdr undecided,,,,,,,,own-12_mutant104_proof.rst
bench-12,"repaired RTL (merged at f3964f3, bench of 0eeb641)","bench: five faults at the pins, each check fails on the RTL of dbf7330 (13 of 17) and passes on the repaired RTL (17 of 17); lane_reset now requires codewords that begin 8 bits after the release to pass (catches mutant 11); mutants 26 of 30 and 17 of 20; coverage lines 99.208 %; branches 98.364 %; rtl_simulation_s 30.9",,,,,,,,bench-12_pin_repairs.rst
flow-42,"repaired RTL (merged at f3964f3; chain of commit 077aebd)","whole chain from an empty build folder at THREADS=8, about 3 h 50 min with one restart: ECO round 3 rereads the extraction before its shift output repair (EST-0104); new stage antmargin (1 net; 2 diodes); overflow 1;301; route 51;392 after the first iteration and 13 at the bound; own checks pass (scan shift 15;499 bits; hold area 0.93%; signal layers; pinout unchanged); final.gds sha256 24f472f57fa7",,,,1301,0,,,flow-42_pin_repairs_layout.rst
signoff-24,"repaired RTL (flow-42 GDS; chain of commit 077aebd)","full sign-off: SIGNOFF FAIL (28 passed); record (figures moved from the frozen RTL's); electrical (A_BIST_DIN[55] slew 0.6001 against 0.5952); slack (shift and capture output setup -0.490 at host_data[15]; hold -0.043 shift; -0.00002 func); crossings (merged BIST registers not named); routing top-layer tool row open; gatesim 24 of 24; lvs 26 of 26; drc pass",-0.490,,-0.043,,0,,,signoff-24_flow42.rst
flow-43,"repaired RTL (chain of commit a7a7997)","whole chain from an empty build folder at THREADS=8 in 3 h 45 min: the same files as flow-42 through the margin stage; closing stage close (2 buffers to buf_8; SRAM input driver to buf_16; 4 hold delays; 7 cells; 13 nets; 0 route violations) and antclose (4 diodes; 0 nets over the ratio); own checks pass (scan shift 15;499 bits; hold area 0.93%; signal layers; pinout unchanged; SRAM lead 0.949 ns slow); final.gds sha256 3db01ab9fe37",,,,1301,0,,,flow-43_closing_eco.rst
signoff-25,"repaired RTL (flow-43 GDS; chain of commit a7a7997)","full sign-off with --record: SIGNOFF OPEN (31 passed; routing top-layer tool row open; record written); electrical 37 of 37; slack 72 of 72; crossings 18 of 18; gatesim 24 of 24; lvs 26 of 26; drc; ir; power 181.71 mW",0.051,,0.030,,0,,,signoff-25_flow43.rst
probe-13,"repaired RTL (bench of 9cdbd4e)","probe read_behind outside CI and the sign-off run list: read with a late codeword behind 9; 10 and 11 codewords of the next set; 48 runs (seeds 1 to 8; two write configurations); no set bad and no overrun; 3 runs (seed 2; early rewrite) with one erasure more than predicted: a codeword level with two next-set codewords decoded after 12 stored codewords; 11 cycles past the deadline",,,,,,,,probe-13_read_eleven_behind.rst
bench-13,"level-codeword repair (commit 33272ee; bench cf39aac)","new bench run read_level: a set's last live row level with 3 next-set codewords and behind 10; fails on the RTL of 1266909 at leads 403 to 407 (set 2: 11 erasures and bad; set 1: one erasure more); passes at all 8 leads on the repaired RTL; twelve bench runs; R2; R10; probe-13 48 runs pass; coverage 99.22% and 98.38%; mutants 26 of 30 and 17 of 20",,,,,,,,bench-13_read_level.rst
flow-44,"level-codeword repair (chain of commit 178f761)","whole chain at THREADS=8 in 4 h 6 min on a shared machine, without the named closing stages; overflow 867; route 17;805 after the first iteration and 3 at the end; margin stage setup -0.108 to +0.021 ns; new stage antpin (1 diode on net32883; 0 nets over the ratio); final.gds sha256 2f97ec37f9ce",,,,867,0,,,flow-44_level_codewords_layout.rst
signoff-26,"level-codeword repair (flow-44 GDS before antpin; design.json of 055bec6)","full sign-off stopped after its antenna failure: design (13 bench runs; at most 12) and antenna (net32883 Metal2 ratio 823.69 against 200) failed; lock; rebuilt; size; structure; frozen; placement; equiv; crossings 18 of 18; bench 18 of 18; coverage; power passed; slack; electrical; drc; lvs; gatesim; ir not reached",,,,,,,,flow-44_level_codewords_layout.rst
signoff-27,"level-codeword repair (flow-44 GDS; chain of commit 178f761)","full sign-off with --record: SIGNOFF FAIL (29 passed); slack (output setup -0.704 ns at host_data[15] in shift and capture); clocks (slew 613.55 ps at 10 pins; test_clk port skew 0.624 ns); routing top-layer tool row open; antenna; electrical 37 of 37; crossings 18 of 18; gatesim 24 of 24; lvs 26 of 26; drc; ir 1.00% VDD; power 182.14 mW",-0.704,,0.020,,0,,,signoff-27_flow44.rst
flow-45,"level-codeword repair (chain of commit f81f88e)","new stages finish (host output enable buffers buf_2 to buf_8; 10 clock buffers for groups of far clock pins and 4 drivers to buf_8; 3 buf_2 stages after each of the two lane clock gates of lanes 8 to 15) and antfinish (4 diodes on 2 nets; 0 left); 23 cells; own one-corner STA setup +0.01 ns and fast hold +0.03 ns; final.gds sha256 65d664a2e147",,,,,0,,,flow-45_finish_stage.rst
signoff-28,"level-codeword repair (flow-45 GDS; chain of commit f81f88e)","full sign-off stopped after 61 minutes without a record: output setup, clock slew and test_clk port skew pass; slack fails on slow-corner hold in shift and capture (-0.258 ns; rl_data[10] to lane 10 bit_q; 6 endpoints); clocks fails on its three pending rows (remove the row); 25 checks that ended passed; routing top-layer tool row open; drc not ended",,,-0.258,,,,,flow-45_finish_stage.rst
flow-46,"level-codeword repair (chain of commit 1d0a410)","new stage porthold: a dlygate4sd3_1 at each of 9 register pins fed from rl_data with under 0.08 ns of shift-mode hold slack (worst -0.258 ns); 14 nets routed again; 0 violations; 0 nets over the antenna ratio; final.gds sha256 b41f26cd3f8b",,,,,0,,,flow-45_finish_stage.rst
signoff-29,"level-codeword repair (flow-46 GDS; chain of commit 1d0a410)","full sign-off with --record: SIGNOFF OPEN (31 passed); only the routing top-layer tool row open; slack 72 of 72 (setup +0.0108 ns; hold +0.0290 ns); clocks 32 of 32 (slew 143.1 ps; test_clk port skew 0.371 ns); electrical 37 of 37; crossings 18 of 18; gatesim 24 of 24; lvs 26 of 26; drc 0; ir 1.00% VDD; power 182.21 mW",0.011,,0.029,,0,1936943,59.4,signoff-29_flow46.rst
own-13,"level-codeword repair (flow-46 final database; commit 1d0a410)","own checks: scan shift (15;584 bits); reset X; floorplan; hold area 0.81%; signal layers 1;729;765 segments; pinout unchanged; vectors; views and board check pass; IR drop at 1.25 x power write VDD 1.308% VSS 1.042% shift VDD 0.734% VSS 0.591%; every planted fault fails; SRAM clock lead misses (0.585 and -0.269 ns at the slow corner)",,,,,,,,own-13_checks_flow46.rst
flow-47,"level-codeword repair (chain of commit 2a64320)","new stages sramlead (clock_sram_branch_1 moved up one stage; 7 buffers of read-bank SRAM 1's BIST mask chain to buf_8; own clock delays for 5 early pin registers; 18 cells; 26 nets routed again; 0 violations) and antlead (2 diodes on 1 net; 0 left); own make sram-lead script on the stage database 0.965 and 0.947 ns least lead at the slow corner; a trial scan-out buffer stage measured -0.0020 ns and was not kept; final.gds sha256 c5cd1646a35d",,,,,0,,,flow-47_sram_lead.rst
signoff-30,"level-codeword repair (flow-47 GDS; chain of commit 2a64320)","full sign-off with --record: SIGNOFF OPEN (31 passed); only the routing top-layer tool row open; slack 72 of 72 (setup func +0.0252 ns; shift +0.0049 ns; capture +0.0047 ns; hold +0.0574 ns); clocks 32 of 32 (slew 142.4 ps; test_clk port skew 0.372 ns); electrical 37 of 37; crossings 18 of 18; gatesim 24 of 24; lvs 26 of 26; drc 0; ir 1.00% VDD; power 182.26 mW",0.005,,0.057,,0,1937153,59.4,signoff-30_flow47.rst
own-14,"level-codeword repair (flow-47 final database; commits 2a64320 and 09f38fb)","own checks: scan shift (15;584 bits); reset X; floorplan; hold area 0.81%; signal layers 1;730;265 segments; pinout unchanged; vectors; views and board check pass; SRAM clock lead 0.965 and 0.947 ns at the slow corner (pass; fails on porthold.odb); IR drop at 1.25 x power write VDD 1.308% VSS 1.042% shift VDD 0.734% VSS 0.591%; every planted fault fails",,,,,,,,own-14_checks_flow47.rst
flow-48,"level-codeword repair (chain of commits 4b92a1a and 279e2a4)","the chain from an empty folder in a fresh clone: every database through porthold; final and final.v equal to flow-46's (4 h 47 min on a shared machine); then sramlead; antlead; final and final.v equal to flow-47's (21 min); GDS files differ only in their date fields",,,,,0,,,flow-48_clean_rebuild.rst
bench-14,"level-codeword repair (RTL of commit 33272ee)","read_level also at 30 MHz lanes (make read-level; in CI): passes at all 8 leads at 60 and 30 MHz on the committed RTL; with the level window narrowed to about 2 core cycles (since_full_q counting down in fmt_deskew) the 60 MHz run passes and the 30 MHz run fails at 6 of 8 leads (set 2: 11 erasures and bad); bench 11.8 s at 60 MHz and 19.7 s at 30 MHz; the window is bounded from below only (4 cycles or more pass)",,,,,,,,bench-14_level_window_30mhz.rst
flow-49,"level-codeword repair (chain of commit 347a1d7)","core ring TopMetal2 lines 5 um apart (TopMetal1 4 um): placed database equal to flow-48 in instances and nets; chain figures equal to flow-44 through antfix (3 route violations; 27 antenna nets; ECO6 226 cells; antfix 80 diodes on 31 nets); new stage antsram tried on eco4 (4,115 diodes on 2,013 nets; 0 route violations); a first attempt with 5 um on both ring layers rerouted the pad connections and stopped at the shorts stage; the chain had not reached antsram and the GDS at this record",,,,,,,,flow-49_ring_and_sram_diodes.rst
signoff-31,"level-codeword repair (flow-49 GDS; chain of commit 7a6b713)","signoff run --only parasitics,slack: SIGNOFF FAIL; parasitics 3 of 3; slack 68 of 72: setup func and mbist -0.740 ns (mb_din_q[0] to read-bank SRAM 3 A_BIST_DIN[50]; 7 and 11 endpoints); shift and capture -0.087 ns (dout_q[9] to wl_data[3]); hold +0.040 ns; other checks not run",-0.740,,0.040,,,,,flow-49_ring_and_sram_diodes.rst
flow-50,level-codeword repair (chain of commit e46a275),antsram routes the diode nets by its own global route over the routed design (4;115 diodes on 2;012 nets; 0 route violations; 14 nets over the ratio; their 2;016 nets 594 mm of wire against 736 mm on flow-49 and 515 mm before the diodes); antsrampin 31 diodes on 14 nets; new stage sramtime (22 buffers sized on 16 paths; 13 slew drivers sized; 22 SRAM input buffers; 8 SRAM output buffers; 106 nets routed again; 0 violations) with antsramtime (14 diodes on 4 nets) and antsramtime2; sramtime2 (1 buffer sized; 2 SRAM output buffers); own one-corner STA on sramtime setup +0.1375 (func) and +0.1206 ns (capture),,,,,0,,,flow-50_sram_diode_timing.rst
signoff-32,level-codeword repair (flow-50 GDS; chain of commit e46a275),full sign-off with --record: SIGNOFF OPEN (31 passed); only the routing top-layer tool row open; slack 72 of 72 (setup func and mbist +0.1696 ns; shift +0.1334 ns; capture +0.1332 ns; hold +0.0197 ns); clocks 32 of 32 (slew 139.3 ps; test_clk port skew 0.378 ns); electrical; crossings 18 of 18; gatesim 24 of 24; lvs 26 of 26; drc 0; ir 1.00%,0.133,,0.020,,0,1961248,60.1,signoff-32_flow50.rst
own-15,level-codeword repair (flow-50 final database; commit e46a275),own checks: scan shift (15;584 bits); reset X; floorplan; hold area 0.80%; signal layers 1;758;252 segments; pinout unchanged; vectors; views and board check pass; SRAM clock lead 0.969 and 0.949 ns at the slow corner; antenna-strict 15 gates marked and 0 over 1.1 x the limit (highest 202.4); wide-space 0 TM2.bR faults; IR drop at 1.25 x power write VDD 1.308% VSS 1.050% shift VDD 0.736% VSS 0.598%; every planted fault fails,,,,,,,,own-15_checks_flow50.rst

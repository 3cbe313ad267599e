# HOLD BUFFER AREA
hold-area: $(FLOW)/final.odb
	$(OPENROAD) scripts/hold_area.tcl

# The check must fail on the routed design with a planted set of hold buffers
# an eighth of its cell area, and on the placed design, which has no clock tree.
hold-area-fault: $(FLOW)/final.odb $(FLOW)/place.odb
	$(OPENROAD) tests/cases/hold/large_hold_set.tcl > $(FLOW)/large_hold_set.log 2>&1
	! HOLD_ODB=$(FLOW)/large_hold_set.odb $(OPENROAD) scripts/hold_area.tcl > $(FLOW)/hold_fault.log 2>&1
	grep "^HOLD AREA FAIL: hold buffers" $(FLOW)/hold_fault.log
	! HOLD_ODB=$(FLOW)/place.odb $(OPENROAD) scripts/hold_area.tcl > $(FLOW)/hold_place.log 2>&1
	grep "^HOLD AREA FAIL: no clock tree" $(FLOW)/hold_place.log

# STATIC IR DROP
# The workload run and the shift window are simulated on the final netlist
# once, and both analyses read their activity.
IR_WORK := build/ir_drop
IR_ACTIVITY := $(IR_WORK)/write/workload.saif $(IR_WORK)/shift/shift.vcd
IR_INPUTS := $(FLOW)/final.odb $(FLOW)/final.v $(FLOW)/scan_chains.txt

# final.odb's stage also writes final.v, and the placement wrote the chains.
$(IR_ACTIVITY) &: $(FLOW)/final.odb tb/aalborg_fmt_tb.sv scripts/workload_dump.sv scripts/scan_shift_sim_tb.sv
	scripts/ir_drop $(IR_INPUTS) --work $(IR_WORK) --jobs $(THREADS) --activity-only

# Both analyses read the final database's slow-corner SPEF from the views.
IR_SPEF := build/views/aalborg_fmt_slow.spef

ir-drop: $(IR_ACTIVITY) $(IR_SPEF)
	scripts/ir_drop $(IR_INPUTS) --work $(IR_WORK) --jobs $(THREADS) --spef $(IR_SPEF) \
	  --write-activity $(IR_WORK)/write/workload.saif --shift-activity $(IR_WORK)/shift/shift.vcd

# The check must fail on the routed design with its VDD straps on the top
# metals narrowed to a tenth of their width, and, run without setting the
# kit's resistances for the corner, on the solver's table, which then holds
# the platform's signal-wire fit, and with report_power's total raised by 5%,
# on the comparison of the solver's power with it.
ir-drop-fault: $(IR_ACTIVITY) $(IR_SPEF)
	$(OPENROAD) tests/cases/ir/narrow_straps.tcl > $(FLOW)/narrow_straps.log 2>&1
	! scripts/ir_drop $(FLOW)/narrow_straps.odb $(FLOW)/final.v $(FLOW)/scan_chains.txt --work $(IR_WORK)_fault --spef $(IR_SPEF) \
	  --jobs $(THREADS) --write-activity $(IR_WORK)/write/workload.saif --shift-activity $(IR_WORK)/shift/shift.vcd \
	  > $(FLOW)/ir_fault.log 2>&1
	grep "^IR DROP FAIL" $(FLOW)/ir_fault.log
	grep -E "^(write|shift) .* VDD .* FAIL$$" $(FLOW)/ir_fault.log
	sed '/^    set_layer_rc -corner/d' scripts/ir_drop.tcl > $(FLOW)/ir_drop_no_override.tcl
	! scripts/ir_drop $(IR_INPUTS) --work $(IR_WORK)_fault_rc --spef $(IR_SPEF) --tcl $(FLOW)/ir_drop_no_override.tcl \
	  --jobs $(THREADS) --write-activity $(IR_WORK)/write/workload.saif --shift-activity $(IR_WORK)/shift/shift.vcd \
	  > $(FLOW)/ir_fault_rc.log 2>&1
	grep "solved .* ohm, not the kit's" $(IR_WORK)_fault_rc/write.log
	sed 's/^# RAILS$$/set power(Total) [expr {1.05 * $$power(Total)}]/' scripts/ir_drop.tcl > $(FLOW)/ir_drop_power_off.tcl
	! scripts/ir_drop $(IR_INPUTS) --work $(IR_WORK)_fault_power --spef $(IR_SPEF) --tcl $(FLOW)/ir_drop_power_off.tcl \
	  --jobs $(THREADS) --write-activity $(IR_WORK)/write/workload.saif --shift-activity $(IR_WORK)/shift/shift.vcd \
	  > $(FLOW)/ir_fault_power.log 2>&1
	grep "not the .* W of report_power" $(IR_WORK)_fault_power/write.log

# The workload log's judgement must pass the gate-level log whose only errors
# are the models' 0.1 ns on wl_data, and fail on a data error, on a phase
# error of another size and on a log without a verdict. The SAIF filter must
# drop a package and an empty UDP instance, and fail without the wrapper. The
# resistance reader must read the kit's technology LEF and a complete LEF, and
# fail on a LEF that leaves out a via layer's resistance.
IR_LOGS := tests/cases/ir
ir-log-fault:
	mkdir -p $(FLOW)
	scripts/ir_drop - - - --check-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef
	scripts/ir_drop - - - --check-lef $(IR_LOGS)/tech_complete.lef
	! scripts/ir_drop - - - --check-lef $(IR_LOGS)/tech_missing_via.lef
	scripts/ir_drop - - - --check-log $(IR_LOGS)/workload_model_delay.log
	! scripts/ir_drop - - - --check-log $(IR_LOGS)/workload_data_error.log
	! scripts/ir_drop - - - --check-log $(IR_LOGS)/workload_phase_late.log
	! scripts/ir_drop - - - --check-log $(IR_LOGS)/workload_cut_off.log
	scripts/ir_drop - - - --keep-instance $(IR_LOGS)/saif_package_udp.saif $(FLOW)/saif_kept.saif workload_dump
	cmp $(FLOW)/saif_kept.saif $(IR_LOGS)/saif_package_udp.expected
	! scripts/ir_drop - - - --keep-instance $(IR_LOGS)/saif_no_wrapper.saif $(FLOW)/saif_kept.saif workload_dump

.PHONY: hold-area hold-area-fault ir-drop ir-drop-fault ir-log-fault

# SIGNAL LAYERS
# Signal and clock wires stay on Metal1 to Metal5. The check must fail on a
# small DEF with one net raised to TopMetal1.
signal-layers: $(FLOW)/final.odb
	scripts/check_signal_layers.py $(FLOW)/final.def

signal-layers-fault:
	! scripts/check_signal_layers.py tests/cases/layers/top_metal.def > $(FLOW)/signal_layers_fault.log
	grep "^SIGNAL LAYERS FAIL: 1 nets above Metal5" $(FLOW)/signal_layers_fault.log

.PHONY: signal-layers signal-layers-fault

# SRAM CLOCK LEAD
# Each core_clk SRAM port's clock lead over its input and output pin
# registers on the final database, one corner a session. The check fails when
# a port leads by less than the plan's 0.9 ns at the slow corner; the fast
# corner is reported.
sram-lead: $(FLOW)/final.odb build/views/aalborg_fmt_slow.spef build/views/aalborg_fmt_fast.spef
	for corner in slow fast; do \
	  SRAM_LEAD_CORNER=$$corner $(OPENROAD) scripts/sram_lead.tcl > $(FLOW)/sram_lead_$$corner.log 2>&1 \
	    || { grep "^SRAM LEAD FAIL" $(FLOW)/sram_lead_$$corner.log; exit 1; }; \
	  grep "^SRAM LEAD $$corner \(input\|output\) registers:" $(FLOW)/sram_lead_$$corner.log || exit 1; \
	done
	grep "^SRAM LEAD PASS" $(FLOW)/sram_lead_slow.log

# The check must fail on porthold.odb, the database before the SRAM lead
# stage (0.585 ns at the slow corner on flow-46), read with the sramlead
# stage's slow-corner copy of its extraction.
sram-lead-fault: $(FLOW)/sramlead.odb
	! SRAM_LEAD_CORNER=slow SRAM_LEAD_ODB=$(FLOW)/porthold.odb SRAM_LEAD_SPEF=$(FLOW)/porthold.spef.slow \
	  $(OPENROAD) scripts/sram_lead.tcl > $(FLOW)/sram_lead_fault.log 2>&1
	grep "^SRAM LEAD FAIL: .* under 0.9 ns at the slow corner" $(FLOW)/sram_lead_fault.log

.PHONY: sram-lead sram-lead-fault

# PINOUT
.PHONY: pinout pinout-fault vectors-rebuilt vectors-rebuilt-fault
# doc/pinout.csv is generated from the final database and committed. The
# target writes it again to the build folder and fails if the committed copy
# differs (sign-off's rebuilt check compares them too); after a change of the
# pads, copy the new file over the committed one. The generator must fail on
# the final database with the bond pad of irq removed.
pinout: $(FLOW)/final.odb
	PINOUT_ODB=$(FLOW)/final.odb PINOUT_CSV=$(FLOW)/pinout.csv $(OPENROAD) scripts/pinout.tcl > $(FLOW)/pinout.log 2>&1 || (tail -20 $(FLOW)/pinout.log; exit 1)
	grep "^PINOUT" $(FLOW)/pinout.log
	cmp $(FLOW)/pinout.csv doc/pinout.csv

pinout-fault: $(FLOW)/final.odb
	rm -f $(FLOW)/pinout_fault.csv
	! PINOUT_ODB=$(FLOW)/final.odb PINOUT_CSV=$(FLOW)/pinout_fault.csv PINOUT_DROP_BOND=IO_BOND_u_pad_irq \
	  $(OPENROAD) scripts/pinout.tcl > $(FLOW)/pinout_fault.log 2>&1
	grep "^PINOUT ERROR: irq at 3189.5 2068.0: 0 bond pads hold the pin" $(FLOW)/pinout_fault.log
	grep "^PINOUT ERROR: pad u_pad_irq (sg13g2_IOPadOut16mA) holds no port pin" $(FLOW)/pinout_fault.log
	test ! -e $(FLOW)/pinout_fault.csv

# GENERATED TEST INPUTS
# The committed vectors of tests/cases, written again by their generators to
# build/rebuilt, for sign-off's rebuilt check (signoff/aalborg_fmt.toml).
REBUILT := build/rebuilt
vectors-rebuilt:
	rm -rf $(REBUILT)
	mkdir -p $(REBUILT)/c1 $(REBUILT)/top $(REBUILT)/read $(REBUILT)/wlane
	python3 tests/cases/c1/gen_c1_vectors.py --out $(REBUILT)/c1
	VECTOR_OUT=$(REBUILT)/top python3 tests/cases/top/gen_reference.py
	VECTOR_OUT=$(REBUILT)/read python3 tests/cases/read/gen_read_erasures.py
	VECTOR_OUT=$(REBUILT)/wlane python3 tests/cases/wlane/gen_wlane_vectors.py
	for name in c1/c1_words.hex c1/c1_verdicts.hex c1/c1_rows.hex top/reference.hex read/read_erasures.txt \
	  wlane/wlane_set_data.hex wlane/wlane_assign.hex wlane/wlane_expected.hex; do \
	  cmp $(REBUILT)/$$name tests/cases/$$name || exit 1; done
	@echo "VECTORS REBUILT: 8 committed files equal their generators' output"

# The comparison must fail on a rebuilt file whose first vector line differs.
vectors-rebuilt-fault:
	rm -rf $(REBUILT)_fault
	mkdir -p $(REBUILT)_fault
	python3 tests/cases/c1/gen_c1_vectors.py --out $(REBUILT)_fault
	cmp $(REBUILT)_fault/c1_words.hex tests/cases/c1/c1_words.hex
	sed -i '2y/0123456789abcdef/123456789abcdef0/' $(REBUILT)_fault/c1_words.hex
	! cmp $(REBUILT)_fault/c1_words.hex tests/cases/c1/c1_words.hex

# ANTENNAS WITH THE MACROS' WIRING
# A copy of the kit's antenna deck that counts a diode or driver only from the
# layer that joins it reads the GDS, the SRAMs' and pads' own wiring included.
# The kit's deck counts a diode joined only over a higher metal as protection,
# and check_antennas reads only the macros' abstracts.
KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
KIT_DRC_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json
ANTENNA_CASES := $(FLOW)/antenna_cases

$(FLOW)/antenna_strict.drc: $(KIT_DRC)/antenna.drc
	mkdir -p $(FLOW)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_DRC)'|" $< > $@.new
	grep -q "put('has_diode', 0)" $@.new
	grep -q '{ "d" => diode, var => eval' $@.new
	grep -q "area(d) > 0.16 ? 0 : area(#{var}) / area" $@.new
	grep -q "^script_dir = '$(KIT_DRC)'" $@.new
	mv $@.new $@

# The deck finds a relative report path from the GDS's folder, and klayout
# ends with status 0 when it cannot write the report, so each report is
# removed first and named in full.
antenna-strict: $(FLOW)/final.gds $(FLOW)/antenna_strict.drc
	rm -f $(FLOW)/antenna_strict.lyrdb
	klayout -b -r $(FLOW)/antenna_strict.drc -rd input=$(FLOW)/final.gds -rd topcell=aalborg_fmt \
	  -rd report=$(abspath $(FLOW))/antenna_strict.lyrdb -rd threads=$(THREADS) > $(FLOW)/antenna_strict.log 2>&1
	grep -q "Executing rule Ant.i" $(FLOW)/antenna_strict.log
	python3 scripts/antenna_strict.py $(FLOW)/antenna_strict.lyrdb $(KIT_DRC_RULES)

# The check must fail on a gate under a Metal2 plate at a ratio of 400 without
# a diode, and with a diode joined only over Metal3, which the kit's deck
# passes; it must pass with the diode joined on Metal1.
antenna-strict-fault: $(FLOW)/antenna_strict.drc
	rm -rf $(ANTENNA_CASES)
	mkdir -p $(ANTENNA_CASES)
	for diode in none high low; do \
	  klayout -b -r tests/cases/antenna/gate_wire.py -rd path=$(ANTENNA_CASES)/$$diode.gds -rd diode=$$diode || exit 1; \
	  klayout -b -r $(FLOW)/antenna_strict.drc -rd input=$(ANTENNA_CASES)/$$diode.gds -rd topcell=gate_wire \
	    -rd report=$(abspath $(ANTENNA_CASES))/$$diode.lyrdb -rd threads=1 > $(ANTENNA_CASES)/$$diode.log 2>&1 || exit 1; \
	  grep -q "Executing rule Ant.i" $(ANTENNA_CASES)/$$diode.log || exit 1; done
	! python3 scripts/antenna_strict.py $(ANTENNA_CASES)/none.lyrdb $(KIT_DRC_RULES) > $(ANTENNA_CASES)/none.txt
	grep "^ANTENNA STRICT FAIL: 1 gates marked, 1 over" $(ANTENNA_CASES)/none.txt
	! python3 scripts/antenna_strict.py $(ANTENNA_CASES)/high.lyrdb $(KIT_DRC_RULES) > $(ANTENNA_CASES)/high.txt
	grep "^ANTENNA STRICT OVER gate at (0.50, 1.00): Ant.b_Metal2 ratio 401.1 against 200" $(ANTENNA_CASES)/high.txt
	python3 scripts/antenna_strict.py $(ANTENNA_CASES)/low.lyrdb $(KIT_DRC_RULES)
	klayout -b -r $(KIT_DRC)/antenna.drc -rd input=$(ANTENNA_CASES)/high.gds -rd topcell=gate_wire \
	  -rd report=$(abspath $(ANTENNA_CASES))/high_kit.lyrdb -rd threads=1 > $(ANTENNA_CASES)/high_kit.log 2>&1
	python3 scripts/antenna_strict.py $(ANTENNA_CASES)/high_kit.lyrdb $(KIT_DRC_RULES)

.PHONY: antenna-strict antenna-strict-fault

# TOPMETAL2 BESIDE WIDE LINES
# The kit's recommended rule TM2.bR, measured by scripts/topmetal2_wide_space.drc.
wide-space: $(FLOW)/final.gds
	rm -f $(FLOW)/wide_space.lyrdb
	klayout -b -r scripts/topmetal2_wide_space.drc -rd input=$(FLOW)/final.gds -rd topcell=aalborg_fmt \
	  -rd report=$(abspath $(FLOW))/wide_space.lyrdb -rd threads=$(THREADS) > $(FLOW)/wide_space.log 2>&1
	grep "^TM2.bR lines" $(FLOW)/wide_space.log
	grep -q "^TM2.bR lines [1-9][0-9]* wide [1-9][0-9]* faults 0$$" $(FLOW)/wide_space.log

# The check must fail on two 10 um lines 4 um apart and pass at 5 um, and at
# 2.5 um between two 3 um lines.
WIDE_CASES := $(FLOW)/wide_space_cases
wide-space-fault:
	rm -rf $(WIDE_CASES)
	mkdir -p $(WIDE_CASES)
	for case in 10_4 10_5 3_2.5; do \
	  klayout -b -r tests/cases/drc/wide_lines.py -rd path=$(WIDE_CASES)/$$case.gds -rd width=$${case%_*} -rd space=$${case#*_} || exit 1; \
	  klayout -b -r scripts/topmetal2_wide_space.drc -rd input=$(WIDE_CASES)/$$case.gds -rd topcell=wide_lines \
	    -rd report=$(abspath $(WIDE_CASES))/$$case.lyrdb -rd threads=1 > $(WIDE_CASES)/$$case.log 2>&1 || exit 1; done
	grep "^TM2.bR lines 2 wide 2 faults 1$$" $(WIDE_CASES)/10_4.log
	grep "^TM2.bR lines 2 wide 2 faults 0$$" $(WIDE_CASES)/10_5.log
	grep "^TM2.bR lines 2 wide 0 faults 0$$" $(WIDE_CASES)/3_2.5.log

.PHONY: wide-space wide-space-fault

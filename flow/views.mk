# HAND-OFF VIEWS
# Every corner and every test mode is a session of its own, since one OpenSTA
# session holds one set of clocks and one corner's libraries for the model.
VIEWS := build/views
VIEW_CORNERS := slow typ fast
VIEW_MODES := func mbist shift capture
VIEW_INPUTS := $(FLOW)/final.odb flow/views.tcl flow/views_corner.tcl flow/views_ports.tcl flow/spef_scale.py $(SDC)
VIEW_COPIES := $(VIEWS)/aalborg_fmt.v $(VIEWS)/aalborg_fmt_pg.v $(VIEWS)/aalborg_fmt.def $(VIEWS)/aalborg_fmt.gds \
  $(VIEWS)/aalborg_fmt_scan_chains.txt
VIEW_FILES := $(VIEW_COPIES) $(VIEWS)/aalborg_fmt.lef \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/aalborg_fmt_$(corner).lib $(VIEWS)/aalborg_fmt_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/aalborg_fmt_$(mode).sdc)

.PHONY: views views-fault

# The model sessions' files are kept for the fault target and for reading.
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(foreach part,base in out wl_data,$(FLOW)/views_$(corner)_$(part).lib))

VIEW_STAMPS := $(foreach name,$(VIEW_CORNERS) $(filter-out func,$(VIEW_MODES)),$(FLOW)/views_$(name).stamp)
$(VIEW_STAMPS): $(FLOW)/views_%.stamp: $(FLOW)/final.odb FORCE
	$(call stamp,$(VIEW_INPUTS))

# final.odb's stage also writes the netlists and the DEF. The scan stage's
# chain list (chain, group, order, flop) is the one that make scan-sim-final
# shifts through the final netlist.
$(FLOW)/views_copy.stamp: $(FLOW)/final.odb $(FLOW)/final.gds FORCE
	$(call stamp,$(FLOW)/final.v $(FLOW)/final_pg.v $(FLOW)/final.def $(FLOW)/final.gds $(FLOW)/scan_chains.txt)

$(VIEW_COPIES) &: $(FLOW)/views_copy.stamp
	@mkdir -p $(VIEWS)
	cp $(FLOW)/final.v $(VIEWS)/aalborg_fmt.v
	cp $(FLOW)/final_pg.v $(VIEWS)/aalborg_fmt_pg.v
	cp $(FLOW)/final.def $(VIEWS)/aalborg_fmt.def
	cp $(FLOW)/final.gds $(VIEWS)/aalborg_fmt.gds
	cp $(FLOW)/scan_chains.txt $(VIEWS)/aalborg_fmt_scan_chains.txt

# The slow session also writes the abstract and the functional constraints.
# Each corner's session writes the SPEF view and the model writer's own model
# (views_CORNER_base.lib); two more sessions of flow/views_ports.tcl write the
# arcs that the writer leaves out, and flow/liberty_merge.py makes the view.
$(FLOW)/views_slow_base.lib $(VIEWS)/aalborg_fmt_slow.spef $(VIEWS)/aalborg_fmt.lef $(VIEWS)/aalborg_fmt_func.sdc &: $(FLOW)/views_slow.stamp
	VIEW_CORNER=slow $(OPENROAD) flow/views.tcl > $(FLOW)/views_slow.log 2>&1 || (tail -20 $(FLOW)/views_slow.log; exit 1)

$(FLOW)/views_%_base.lib $(VIEWS)/aalborg_fmt_%.spef: $(FLOW)/views_%.stamp
	VIEW_CORNER=$* $(OPENROAD) flow/views.tcl > $(FLOW)/views_$*.log 2>&1 || (tail -20 $(FLOW)/views_$*.log; exit 1)

$(FLOW)/views_%_in.lib $(FLOW)/views_%_wl_data.lib: $(FLOW)/views_%.stamp $(VIEWS)/aalborg_fmt_%.spef
	VIEW_CORNER=$* VIEW_SIDE=in $(OPENROAD) flow/views_ports.tcl > $(FLOW)/views_$*_in.log 2>&1 || (tail -20 $(FLOW)/views_$*_in.log; exit 1)

$(FLOW)/views_%_out.lib: $(FLOW)/views_%.stamp $(VIEWS)/aalborg_fmt_%.spef
	VIEW_CORNER=$* VIEW_SIDE=out $(OPENROAD) flow/views_ports.tcl > $(FLOW)/views_$*_out.log 2>&1 || (tail -20 $(FLOW)/views_$*_out.log; exit 1)

$(VIEWS)/aalborg_fmt_%.lib: $(FLOW)/views_%_base.lib $(FLOW)/views_%_in.lib $(FLOW)/views_%_out.lib $(FLOW)/views_%_wl_data.lib flow/liberty_merge.py
	python3 flow/liberty_merge.py --base $(FLOW)/views_$*_base.lib --inputs $(FLOW)/views_$*_in.lib \
	  --outputs $(FLOW)/views_$*_out.lib --wl-data $(FLOW)/views_$*_wl_data.lib --out $@

$(VIEWS)/aalborg_fmt_%.sdc: $(FLOW)/views_%.stamp
	VIEW_CORNER=slow VIEW_MODE=$* $(OPENROAD) flow/views.tcl > $(FLOW)/views_$*.log 2>&1 || (tail -20 $(FLOW)/views_$*.log; exit 1)

# In func the supplies and the two test pins, held by case analysis, have no arcs.
VIEW_BARE := IOVDD IOVSS VDD VSS scan_en test_mode
# Then each corner's model is read by OpenSTA under a board wrapper with the
# interface note's pin timing (scripts/check_view_board.tcl).
STA ?= sta
views: $(VIEW_FILES)
	scripts/check_views.py --folder $(VIEWS) --clock-sdc aalborg_fmt_func.sdc --bare "$(VIEW_BARE)" $(notdir $(VIEW_FILES))
	for corner in $(VIEW_CORNERS); do \
	  VIEW_LIB=$(VIEWS)/aalborg_fmt_$$corner.lib BOARD_LOG=$(FLOW)/views_board_$$corner.read.log \
	    $(STA) -no_init -exit scripts/check_view_board.tcl > $(FLOW)/views_board_$$corner.log 2>&1 \
	    || { tail -20 $(FLOW)/views_board_$$corner.log; exit 1; }; \
	  grep "^worst\|^VIEW BOARD" $(FLOW)/views_board_$$corner.log; \
	done

# The check must fail on a copy of the views with the GDS missing, the typical
# SPEF empty, the fast model's core_clk arcs removed (which also leaves pins
# with no arcs) and the slow model replaced by the model writer's own (no arcs
# on the bidirectional pins and wl_data, wl_clk's arcs related to wl_clk). The
# copy links every other view, so each planted file is unlinked before it is
# written. The board check must fail on the writer's own slow model: OpenSTA
# warns on its wl_clk arcs, and the host pins and wl_data have no timed path.
VIEW_FAULT := build/views_fault
views-fault: views
	rm -rf $(VIEW_FAULT)
	mkdir -p $(VIEW_FAULT)
	for name in $(notdir $(VIEW_FILES)); do ln -s $(CURDIR)/$(VIEWS)/$$name $(VIEW_FAULT)/$$name; done
	rm $(VIEW_FAULT)/aalborg_fmt.gds $(VIEW_FAULT)/aalborg_fmt_typ.spef $(VIEW_FAULT)/aalborg_fmt_fast.lib $(VIEW_FAULT)/aalborg_fmt_slow.lib
	touch $(VIEW_FAULT)/aalborg_fmt_typ.spef
	grep -v 'related_pin : "core_clk"' $(VIEWS)/aalborg_fmt_fast.lib > $(VIEW_FAULT)/aalborg_fmt_fast.lib
	cp $(FLOW)/views_slow_base.lib $(VIEW_FAULT)/aalborg_fmt_slow.lib
	! scripts/check_views.py --folder $(VIEW_FAULT) --clock-sdc aalborg_fmt_func.sdc --bare "$(VIEW_BARE)" $(notdir $(VIEW_FILES)) > $(FLOW)/views_fault.log
	grep "^VIEWS CHECK FAIL: 6 faults" $(FLOW)/views_fault.log
	grep "^FAIL aalborg_fmt.gds: missing" $(FLOW)/views_fault.log
	grep "^FAIL aalborg_fmt_typ.spef: empty" $(FLOW)/views_fault.log
	grep "^FAIL aalborg_fmt_fast.lib: no timing arcs for clock core_clk" $(FLOW)/views_fault.log
	grep "^FAIL aalborg_fmt_fast.lib: no arcs on .* wl_clk " $(FLOW)/views_fault.log
	grep "^FAIL aalborg_fmt_slow.lib: no arcs on 34 pins: host_data" $(FLOW)/views_fault.log
	grep "^FAIL aalborg_fmt_slow.lib: arcs related to a pin that is not an input: wl_clk to wl_clk$$" $(FLOW)/views_fault.log
	! VIEW_LIB=$(VIEW_FAULT)/aalborg_fmt_slow.lib BOARD_LOG=$(FLOW)/views_board_fault.read.log \
	  $(STA) -no_init -exit scripts/check_view_board.tcl > $(FLOW)/views_board_fault.log 2>&1
	grep "^VIEW BOARD CHECK FAIL: aalborg_fmt_slow.lib: 105 faults" $(FLOW)/views_board_fault.log
	grep "^FAIL reading the model: Warning 1212: .* timing group from output port" $(FLOW)/views_board_fault.log
	grep "^FAIL host_data\[0\] out max: no timed path" $(FLOW)/views_board_fault.log
	grep "^FAIL wl_data\[0\] out min: no timed path" $(FLOW)/views_board_fault.log

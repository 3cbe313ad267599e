THREADS ?= 8
DESIGN_JSON ?= design.json
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW := build/flow
export THREADS DESIGN_JSON PLATFORM_DIR

YOSYS ?= yosys
OPENROAD ?= openroad -no_init -exit -threads $(THREADS)
SIGNOFF ?= signoff
CONFIG := signoff/aalborg_fmt.toml

SOURCES = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"]))' $(DESIGN_JSON))
# Mode constraints, read by every stage, and the flow's own repair
# constraints, read from the clock tree on.
SDC := $(filter-out constraints/flow.sdc,$(wildcard constraints/*.sdc))
FLOW_SDC := $(SDC) constraints/flow.sdc
OPENROAD_SETUP := flow/setup.tcl flow/design_setup.tcl

# A stage that fails leaves no output behind that could pass for a result.
.DELETE_ON_ERROR:

.PHONY: read-level prove-m29 prove-m29-fault prove-m7 prove-m7-fault prove-m103 prove-m103-fault prove-m104 prove-m104-fault all synth floorplan scan pdn place report cts grt route eco eco2 eco3 eco4 antenna eco5 eco6 shorts paths pins antfix antcap sramclk margin antmargin antpin finish antfinish porthold sramlead antlead antsram antsrampin antsrampin2 sramtime antsramtime antsramtime2 sramtime2 antsramtime3 antsramtime4 final gds signoff signoff-run own-checks scan-sim-final scan-sim-fault reset-sim-final check-floorplan-final ci ci-bench ci-early check-floorplan check-floorplan-fault clean-flow scan-sim FORCE
all: report

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes, not their dates: each
# stamp is rewritten only when the hashes of its inputs differ from the last run.
# Stages whose results follow the thread count (placement, tree, routing)
# also stamp THREADS; synthesis, floorplan, scan, grid and reports do not.
define stamp
	@mkdir -p $(FLOW)
	@sha256sum $(1) > $@.new
	@if [ -n "$(2)" ]; then echo "THREADS=$(THREADS)" >> $@.new; fi
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW)/synth.stamp: FORCE
	$(call stamp,$(DESIGN_JSON) $(SOURCES) flow/synth.tcl flow/abc.script)
$(FLOW)/floorplan.stamp: $(FLOW)/synth.v FORCE
	$(call stamp,$(FLOW)/synth.v $(OPENROAD_SETUP) $(SDC) flow/floorplan.tcl flow/pad_ring.tcl flow/macro_place.tcl)
$(FLOW)/scan.stamp: $(FLOW)/floorplan.odb FORCE
	$(call stamp,$(FLOW)/floorplan.odb $(OPENROAD_SETUP) flow/scan.tcl)
$(FLOW)/pdn.stamp: $(FLOW)/scan.odb FORCE
	$(call stamp,$(FLOW)/scan.odb $(OPENROAD_SETUP) flow/pdn.tcl)
$(FLOW)/place.stamp: $(FLOW)/pdn.odb FORCE
	$(call stamp,$(FLOW)/pdn.odb $(OPENROAD_SETUP) $(SDC) flow/place.tcl flow/scan_stitch.tcl,threads)
$(FLOW)/cts.stamp: $(FLOW)/place.odb FORCE
	$(call stamp,$(FLOW)/place.odb $(OPENROAD_SETUP) $(FLOW_SDC) flow/cts.tcl flow/clock_tree.tcl,threads)
$(FLOW)/grt.stamp: $(FLOW)/cts.odb FORCE
	$(call stamp,$(FLOW)/cts.odb $(OPENROAD_SETUP) $(FLOW_SDC) flow/grt.tcl,threads)
$(FLOW)/route.stamp: $(FLOW)/grt.odb FORCE
	$(call stamp,$(FLOW)/grt.odb $(OPENROAD_SETUP) $(FLOW_SDC) flow/route.tcl,threads)
$(FLOW)/eco.stamp: $(FLOW)/route.odb FORCE
	$(call stamp,$(FLOW)/route.odb $(OPENROAD_SETUP) $(FLOW_SDC) flow/eco_extract.tcl flow/eco.tcl flow/clock_tree.tcl,threads)
$(FLOW)/eco2.stamp: $(FLOW)/eco.odb FORCE
	$(call stamp,$(FLOW)/eco.odb $(OPENROAD_SETUP) $(FLOW_SDC) flow/extract.tcl flow/eco_round.tcl flow/spef_without.py flow/clock_tree.tcl,threads)
$(FLOW)/eco3.stamp: $(FLOW)/eco2.odb FORCE
	$(call stamp,$(FLOW)/eco2.odb $(OPENROAD_SETUP) $(FLOW_SDC) flow/extract.tcl flow/eco_round.tcl flow/eco_steps3.tcl flow/spef_without.py flow/clock_tree.tcl,threads)
$(FLOW)/eco4.stamp: $(FLOW)/eco3.odb FORCE
	$(call stamp,$(FLOW)/eco3.odb $(OPENROAD_SETUP) $(FLOW_SDC) flow/extract.tcl flow/eco_round.tcl flow/eco_steps4.tcl flow/spef_without.py flow/clock_tree.tcl,threads)
$(FLOW)/antenna.stamp: $(FLOW)/eco4.odb FORCE
	$(call stamp,$(FLOW)/eco4.odb $(OPENROAD_SETUP) flow/antenna.tcl,threads)
$(FLOW)/eco5.stamp: $(FLOW)/antenna.odb FORCE
	$(call stamp,$(FLOW)/antenna.odb $(OPENROAD_SETUP) $(FLOW_SDC) flow/extract_signoff.tcl flow/eco_round.tcl flow/eco_signoff_parasitics.tcl flow/eco_steps3.tcl flow/eco_steps4.tcl flow/spef_without.py flow/spef_scale.py flow/clock_tree.tcl,threads)
$(FLOW)/eco6.stamp: $(FLOW)/antenna.odb FORCE
	$(call stamp,$(FLOW)/antenna.odb $(OPENROAD_SETUP) $(FLOW_SDC) flow/extract_signoff.tcl flow/eco_sizing.tcl flow/spef_without.py flow/spef_scale.py flow/clock_tree.tcl,threads)
$(FLOW)/shorts.stamp: $(FLOW)/eco6.odb FORCE
	$(call stamp,$(FLOW)/eco6.odb $(OPENROAD_SETUP) flow/route_fix.tcl flow/clock_tree.tcl,threads)
$(FLOW)/paths.stamp: $(FLOW)/shorts.odb FORCE
	$(call stamp,$(FLOW)/shorts.odb $(OPENROAD_SETUP) $(FLOW_SDC) flow/extract_signoff.tcl flow/eco_paths.tcl flow/spef_scale.py flow/clock_tree.tcl,threads)
$(FLOW)/pins.stamp: $(FLOW)/paths.odb FORCE
	$(call stamp,$(FLOW)/paths.odb $(OPENROAD_SETUP) $(FLOW_SDC) flow/extract_signoff.tcl flow/eco_pins.tcl flow/spef_scale.py flow/clock_tree.tcl,threads)
$(FLOW)/antfix.stamp: $(FLOW)/pins.odb FORCE
	$(call stamp,$(FLOW)/pins.odb $(OPENROAD_SETUP) flow/antenna_fix.tcl flow/clock_tree.tcl,threads)
$(FLOW)/antcap.stamp: $(FLOW)/antfix.odb FORCE
	$(call stamp,$(FLOW)/antfix.odb $(OPENROAD_SETUP) $(FLOW_SDC) flow/extract_signoff.tcl flow/eco_pins.tcl flow/spef_scale.py flow/clock_tree.tcl,threads)
$(FLOW)/sramclk.stamp: $(FLOW)/antcap.odb FORCE
	$(call stamp,$(FLOW)/antcap.odb $(OPENROAD_SETUP) $(FLOW_SDC) flow/extract_signoff.tcl flow/eco_sram_clock.tcl flow/spef_scale.py flow/clock_tree.tcl,threads)
$(FLOW)/margin.stamp: $(FLOW)/sramclk.odb FORCE
	$(call stamp,$(FLOW)/sramclk.odb $(OPENROAD_SETUP) $(FLOW_SDC) flow/extract_signoff.tcl flow/eco_margin.tcl flow/spef_scale.py flow/clock_tree.tcl,threads)
$(FLOW)/antmargin.stamp: $(FLOW)/margin.odb FORCE
	$(call stamp,$(FLOW)/margin.odb $(OPENROAD_SETUP) flow/antenna_fix.tcl flow/clock_tree.tcl,threads)
$(FLOW)/antpin.stamp: $(FLOW)/antmargin.odb FORCE
	$(call stamp,$(FLOW)/antmargin.odb $(OPENROAD_SETUP) flow/antenna_pin.tcl flow/clock_tree.tcl,threads)
$(FLOW)/finish.stamp: $(FLOW)/antpin.odb FORCE
	$(call stamp,$(FLOW)/antpin.odb $(OPENROAD_SETUP) $(FLOW_SDC) flow/extract_signoff.tcl flow/eco_finish.tcl flow/spef_scale.py flow/clock_tree.tcl,threads)
$(FLOW)/antfinish.stamp: $(FLOW)/finish.odb FORCE
	$(call stamp,$(FLOW)/finish.odb $(OPENROAD_SETUP) flow/antenna_fix.tcl flow/clock_tree.tcl,threads)
$(FLOW)/porthold.stamp: $(FLOW)/antfinish.odb FORCE
	$(call stamp,$(FLOW)/antfinish.odb $(OPENROAD_SETUP) $(FLOW_SDC) flow/extract_signoff.tcl flow/eco_port_hold.tcl flow/spef_scale.py flow/clock_tree.tcl,threads)
$(FLOW)/sramlead.stamp: $(FLOW)/porthold.odb FORCE
	$(call stamp,$(FLOW)/porthold.odb $(OPENROAD_SETUP) $(FLOW_SDC) flow/extract_signoff.tcl flow/eco_sram_lead.tcl flow/spef_scale.py flow/clock_tree.tcl,threads)
$(FLOW)/antlead.stamp: $(FLOW)/sramlead.odb FORCE
	$(call stamp,$(FLOW)/sramlead.odb $(OPENROAD_SETUP) flow/antenna_fix.tcl flow/clock_tree.tcl,threads)
$(FLOW)/antsram.stamp: $(FLOW)/antlead.odb FORCE
	$(call stamp,$(FLOW)/antlead.odb $(OPENROAD_SETUP) flow/antenna_macro.tcl flow/clock_tree.tcl,threads)
$(FLOW)/antsrampin.stamp: $(FLOW)/antsram.odb FORCE
	$(call stamp,$(FLOW)/antsram.odb $(OPENROAD_SETUP) flow/antenna_pin.tcl flow/clock_tree.tcl,threads)
$(FLOW)/antsrampin2.stamp: $(FLOW)/antsrampin.odb FORCE
	$(call stamp,$(FLOW)/antsrampin.odb $(OPENROAD_SETUP) flow/antenna_pin.tcl flow/clock_tree.tcl,threads)
$(FLOW)/sramtime.stamp: $(FLOW)/antsrampin2.odb FORCE
	$(call stamp,$(FLOW)/antsrampin2.odb $(OPENROAD_SETUP) $(SDC) flow/extract_signoff.tcl flow/eco_sram_timing.tcl flow/spef_without.py flow/spef_scale.py flow/clock_tree.tcl,threads)
$(FLOW)/antsramtime.stamp: $(FLOW)/sramtime.odb FORCE
	$(call stamp,$(FLOW)/sramtime.odb $(OPENROAD_SETUP) flow/antenna_pin.tcl flow/clock_tree.tcl,threads)
$(FLOW)/antsramtime2.stamp: $(FLOW)/antsramtime.odb FORCE
	$(call stamp,$(FLOW)/antsramtime.odb $(OPENROAD_SETUP) flow/antenna_pin.tcl flow/clock_tree.tcl,threads)
$(FLOW)/sramtime2.stamp: $(FLOW)/antsramtime2.odb FORCE
	$(call stamp,$(FLOW)/antsramtime2.odb $(OPENROAD_SETUP) $(SDC) flow/extract_signoff.tcl flow/eco_sram_timing.tcl flow/spef_scale.py flow/clock_tree.tcl,threads)
$(FLOW)/antsramtime3.stamp: $(FLOW)/sramtime2.odb FORCE
	$(call stamp,$(FLOW)/sramtime2.odb $(OPENROAD_SETUP) flow/antenna_pin.tcl flow/clock_tree.tcl,threads)
$(FLOW)/antsramtime4.stamp: $(FLOW)/antsramtime3.odb FORCE
	$(call stamp,$(FLOW)/antsramtime3.odb $(OPENROAD_SETUP) flow/antenna_pin.tcl flow/clock_tree.tcl,threads)
$(FLOW)/final.stamp: $(FLOW)/antsramtime4.odb FORCE
	$(call stamp,$(FLOW)/antsramtime4.odb $(OPENROAD_SETUP) flow/final.tcl)
$(FLOW)/gds.stamp: $(FLOW)/final.odb FORCE
	$(call stamp,$(FLOW)/final.def flow/gds.sh flow/fill.py)
$(FLOW)/report.stamp: $(FLOW)/place.odb FORCE
	$(call stamp,$(FLOW)/place.odb $(OPENROAD_SETUP) $(SDC) flow/report.tcl)

# STAGES
$(FLOW)/synth.v: $(FLOW)/synth.stamp
	TMPDIR=/tmp $(YOSYS) -c flow/synth.tcl > $(FLOW)/synth.log 2>&1 || (tail -20 $(FLOW)/synth.log; exit 1)
	@grep -E "cells$$|Chip area" $(FLOW)/synth_stat.txt | tail -2

$(FLOW)/floorplan.odb: $(FLOW)/floorplan.stamp
	$(OPENROAD) flow/floorplan.tcl > $(FLOW)/floorplan.log 2>&1 || (tail -20 $(FLOW)/floorplan.log; exit 1)
	@grep "^FLOORPLAN" $(FLOW)/floorplan.log

$(FLOW)/scan.odb: $(FLOW)/scan.stamp
	$(OPENROAD) flow/scan.tcl > $(FLOW)/scan.log 2>&1 || (tail -20 $(FLOW)/scan.log; exit 1)

$(FLOW)/pdn.odb: $(FLOW)/pdn.stamp
	$(OPENROAD) flow/pdn.tcl > $(FLOW)/pdn.log 2>&1 || (tail -20 $(FLOW)/pdn.log; exit 1)

$(FLOW)/place.odb: $(FLOW)/place.stamp
	$(OPENROAD) flow/place.tcl > $(FLOW)/place.log 2>&1 || (tail -20 $(FLOW)/place.log; exit 1)

$(FLOW)/cts.odb: $(FLOW)/cts.stamp
	$(OPENROAD) flow/cts.tcl > $(FLOW)/cts.log 2>&1 || (tail -20 $(FLOW)/cts.log; exit 1)

$(FLOW)/grt.odb: $(FLOW)/grt.stamp
	$(OPENROAD) flow/grt.tcl > $(FLOW)/grt.log 2>&1 || (tail -20 $(FLOW)/grt.log; exit 1)

$(FLOW)/route.odb: $(FLOW)/route.stamp
	$(OPENROAD) flow/route.tcl > $(FLOW)/route.log 2>&1 || (tail -20 $(FLOW)/route.log; exit 1)

$(FLOW)/eco.odb: $(FLOW)/eco.stamp
	$(OPENROAD) flow/eco_extract.tcl > $(FLOW)/eco_extract.log 2>&1 || (tail -20 $(FLOW)/eco_extract.log; exit 1)
	$(OPENROAD) flow/eco.tcl > $(FLOW)/eco.log 2>&1 || (tail -20 $(FLOW)/eco.log; exit 1)
	@grep "^ECO\|^worst\|^tns" $(FLOW)/eco.log

$(FLOW)/eco2.odb: $(FLOW)/eco2.stamp
	EXTRACT_DB=$(FLOW)/eco.odb EXTRACT_SPEF=$(FLOW)/eco.spef $(OPENROAD) flow/extract.tcl > $(FLOW)/eco2_extract.log 2>&1 || (tail -20 $(FLOW)/eco2_extract.log; exit 1)
	ECO_IN=eco ECO_OUT=eco2 $(OPENROAD) flow/eco_round.tcl > $(FLOW)/eco2.log 2>&1 || (tail -20 $(FLOW)/eco2.log; exit 1)
	@grep "^ECO2\|^CLOCK MUX\|^worst\|^tns\|^SPEF" $(FLOW)/eco2.log

$(FLOW)/eco3.odb: $(FLOW)/eco3.stamp
	EXTRACT_DB=$(FLOW)/eco2.odb EXTRACT_SPEF=$(FLOW)/eco2.spef $(OPENROAD) flow/extract.tcl > $(FLOW)/eco3_extract.log 2>&1 || (tail -20 $(FLOW)/eco3_extract.log; exit 1)
	ECO_IN=eco2 ECO_OUT=eco3 ECO_STEPS=flow/eco_steps3.tcl $(OPENROAD) flow/eco_round.tcl > $(FLOW)/eco3.log 2>&1 || (tail -20 $(FLOW)/eco3.log; exit 1)
	@grep "^ECO3\|^CLOCK MUX\|^worst\|^tns\|^SPEF" $(FLOW)/eco3.log

$(FLOW)/eco4.odb: $(FLOW)/eco4.stamp
	EXTRACT_DB=$(FLOW)/eco3.odb EXTRACT_SPEF=$(FLOW)/eco3.spef $(OPENROAD) flow/extract.tcl > $(FLOW)/eco4_extract.log 2>&1 || (tail -20 $(FLOW)/eco4_extract.log; exit 1)
	ECO_IN=eco3 ECO_OUT=eco4 ECO_STEPS=flow/eco_steps4.tcl $(OPENROAD) flow/eco_round.tcl > $(FLOW)/eco4.log 2>&1 || (tail -20 $(FLOW)/eco4.log; exit 1)
	@grep "^ECO4\|^CLOCK MUX\|^worst\|^tns\|^SPEF" $(FLOW)/eco4.log

$(FLOW)/antenna.odb: $(FLOW)/antenna.stamp
	$(OPENROAD) flow/antenna.tcl > $(FLOW)/antenna.log 2>&1 || (tail -20 $(FLOW)/antenna.log; exit 1)
	@grep "violations\|ANTENNA" $(FLOW)/antenna.log | tail -5

$(FLOW)/eco5.odb: $(FLOW)/eco5.stamp
	EXTRACT_DB=$(FLOW)/antenna.odb EXTRACT_SPEF=$(FLOW)/antenna.spef $(OPENROAD) flow/extract_signoff.tcl > $(FLOW)/eco5_extract.log 2>&1 || (tail -20 $(FLOW)/eco5_extract.log; exit 1)
	ECO_IN=antenna ECO_OUT=eco5 ECO_STEPS="flow/eco_signoff_parasitics.tcl flow/eco_steps3.tcl flow/eco_steps4.tcl" $(OPENROAD) flow/eco_round.tcl > $(FLOW)/eco5.log 2>&1 || (tail -20 $(FLOW)/eco5.log; exit 1)
	@grep "^ECO5\|^CLOCK MUX\|^worst\|^tns\|^SPEF" $(FLOW)/eco5.log

# The sixth round sizes on sign-off's parasitics (flow/eco_sizing.tcl). It
# fails if the timer read an extracted wire onto pins that it no longer
# joins (STA-1651), as the fifth round did.
$(FLOW)/eco6.odb: $(FLOW)/eco6.stamp
	EXTRACT_DB=$(FLOW)/antenna.odb EXTRACT_SPEF=$(FLOW)/antenna.spef $(OPENROAD) flow/extract_signoff.tcl > $(FLOW)/eco6_extract.log 2>&1 || (tail -20 $(FLOW)/eco6_extract.log; exit 1)
	ECO_IN=antenna ECO_OUT=eco6 $(OPENROAD) flow/eco_sizing.tcl > $(FLOW)/eco6.log 2>&1 || (tail -20 $(FLOW)/eco6.log; exit 1)
	@grep "^ECO6\|^worst\|^tns\|^SPEF" $(FLOW)/eco6.log
	@if grep -m 5 "STA-1651" $(FLOW)/eco6.log; then echo "ECO6: stale extracted wires read (STA-1651)"; exit 1; fi

# The sixth round's route ended with shorts at one spot; their nets are
# routed again with Metal5 thinned there (flow/route_fix.tcl).
$(FLOW)/shorts.odb: $(FLOW)/shorts.stamp
	ROUTE_IN=eco6 ROUTE_OUT=shorts $(OPENROAD) flow/route_fix.tcl > $(FLOW)/shorts.log 2>&1 || (tail -20 $(FLOW)/shorts.log; exit 1)
	@grep "^SHORTS\|Number of violations\|ANT-0002" $(FLOW)/shorts.log | tail -8

# Buffers of the paths that still fail on sign-off's parasitics, and the host
# clock's delay cell, sized (flow/eco_paths.tcl).
$(FLOW)/paths.odb: $(FLOW)/paths.stamp
	EXTRACT_DB=$(FLOW)/shorts.odb EXTRACT_SPEF=$(FLOW)/shorts.spef $(OPENROAD) flow/extract_signoff.tcl > $(FLOW)/paths_extract.log 2>&1 || (tail -20 $(FLOW)/paths_extract.log; exit 1)
	ECO_IN=shorts ECO_OUT=paths $(OPENROAD) flow/eco_paths.tcl > $(FLOW)/paths.log 2>&1 || (tail -20 $(FLOW)/paths.log; exit 1)
	@grep "^PATHS\|Number of violations\|ANT-0002" $(FLOW)/paths.log | tail -12

# SRAM inputs over their slew limit and outputs over their capacitance limit
# in shift or func, from sign-off's view of the route repair's GDS
# (flow/eco_pins.tcl).
$(FLOW)/pins.odb: $(FLOW)/pins.stamp
	EXTRACT_DB=$(FLOW)/paths.odb EXTRACT_SPEF=$(FLOW)/paths.spef $(OPENROAD) flow/extract_signoff.tcl > $(FLOW)/pins_extract.log 2>&1 || (tail -20 $(FLOW)/pins_extract.log; exit 1)
	ECO_IN=paths ECO_OUT=pins $(OPENROAD) flow/eco_pins.tcl > $(FLOW)/pins.log 2>&1 || (tail -20 $(FLOW)/pins.log; exit 1)
	@grep "^PINS\|Number of violations\|ANT-0002" $(FLOW)/pins.log | tail -16

# The nets that the stages after the antenna session left over the antenna
# ratio get a diode at each input pin with none near, and are routed again
# (flow/antenna_fix.tcl).
$(FLOW)/antfix.odb: $(FLOW)/antfix.stamp
	ECO_IN=pins ECO_OUT=antfix $(OPENROAD) flow/antenna_fix.tcl > $(FLOW)/antfix.log 2>&1 || (tail -20 $(FLOW)/antfix.log; exit 1)
	@grep "^ANTFIX BEFORE\|^ANTFIX DIODES\|^ANTFIX NETS\|^ANTFIX AFTER\|Number of violations" $(FLOW)/antfix.log | tail -8

# The antenna round's diodes and routes add load (sign-off read a register's
# output at 304 fF against 300 on its GDS): the pin stage's repair runs again
# on its extraction (flow/eco_pins.tcl).
$(FLOW)/antcap.odb: $(FLOW)/antcap.stamp
	EXTRACT_DB=$(FLOW)/antfix.odb EXTRACT_SPEF=$(FLOW)/antfix.spef $(OPENROAD) flow/extract_signoff.tcl > $(FLOW)/antcap_extract.log 2>&1 || (tail -20 $(FLOW)/antcap_extract.log; exit 1)
	ECO_IN=antfix ECO_OUT=antcap $(OPENROAD) flow/eco_pins.tcl > $(FLOW)/antcap.log 2>&1 || (tail -20 $(FLOW)/antcap.log; exit 1)
	@grep "^ANTCAP\|Number of violations\|ANT-0002" $(FLOW)/antcap.log | tail -16

# The SRAM clock nets whose far loads see over 0.6 ns of slew give those loads
# a buffer of their own, so that each SRAM leads its pin registers
# (flow/eco_sram_clock.tcl).
$(FLOW)/sramclk.odb: $(FLOW)/sramclk.stamp
	EXTRACT_DB=$(FLOW)/antcap.odb EXTRACT_SPEF=$(FLOW)/antcap.spef $(OPENROAD) flow/extract_signoff.tcl > $(FLOW)/sramclk_extract.log 2>&1 || (tail -20 $(FLOW)/sramclk_extract.log; exit 1)
	ECO_IN=antcap ECO_OUT=sramclk $(OPENROAD) flow/eco_sram_clock.tcl > $(FLOW)/sramclk.log 2>&1 || (tail -20 $(FLOW)/sramclk.log; exit 1)
	@grep "^SRAMCLK\|Number of violations\|ANT-0002" $(FLOW)/sramclk.log | tail -16

# The buffers of the paths left with under 0.25 ns of setup slack, the read
# bank's BIST data chains to SRAMs 2 and 3 after the clock branch, take buf_8,
# and their slow register a stronger flop (flow/eco_margin.tcl).
$(FLOW)/margin.odb: $(FLOW)/margin.stamp
	EXTRACT_DB=$(FLOW)/sramclk.odb EXTRACT_SPEF=$(FLOW)/sramclk.spef $(OPENROAD) flow/extract_signoff.tcl > $(FLOW)/margin_extract.log 2>&1 || (tail -20 $(FLOW)/margin_extract.log; exit 1)
	ECO_IN=sramclk ECO_OUT=margin $(OPENROAD) flow/eco_margin.tcl > $(FLOW)/margin.log 2>&1 || (tail -20 $(FLOW)/margin.log; exit 1)
	@grep "^MARGIN \(BEFORE\|SIZED\|ENDPOINTS\|MOVED\|NETS\)\|Number of violations\|ANT-0002" $(FLOW)/margin.log | grep -v "^MARGIN SIZED [a-zA-Z_]" | tail -16

# The margin stage's routes left one net over the antenna ratio on the RTL
# of the pin repairs (flow-42): the antenna round runs again on its database.
$(FLOW)/antmargin.odb: $(FLOW)/antmargin.stamp
	ECO_IN=margin ECO_OUT=antmargin $(OPENROAD) flow/antenna_fix.tcl > $(FLOW)/antmargin.log 2>&1 || (tail -20 $(FLOW)/antmargin.log; exit 1)
	@grep "^ANTMARGIN BEFORE\|^ANTMARGIN DIODES\|^ANTMARGIN NETS\|^ANTMARGIN AFTER\|Number of violations" $(FLOW)/antmargin.log | tail -8

# A net that the antenna rounds leave over the ratio with a diode near its
# gate, which the route joins above the failing layer, gets a diode at each
# input pin (flow/antenna_pin.tcl).
$(FLOW)/antpin.odb: $(FLOW)/antpin.stamp
	ECO_IN=antmargin ECO_OUT=antpin $(OPENROAD) flow/antenna_pin.tcl > $(FLOW)/antpin.log 2>&1 || (tail -20 $(FLOW)/antpin.log; exit 1)
	@grep "^ANTPIN BEFORE\|^ANTPIN DIODES\|^ANTPIN NETS\|^ANTPIN AFTER\|Number of violations" $(FLOW)/antpin.log | tail -8

# Sign-off's last misses, found by query: the host output enables' buffers,
# clock pins far from their buffer, and the early lane clock gates
# (flow/eco_finish.tcl).
$(FLOW)/finish.odb: $(FLOW)/finish.stamp
	EXTRACT_DB=$(FLOW)/antpin.odb EXTRACT_SPEF=$(FLOW)/antpin.spef $(OPENROAD) flow/extract_signoff.tcl > $(FLOW)/finish_extract.log 2>&1 || (tail -20 $(FLOW)/finish_extract.log; exit 1)
	ECO_IN=antpin ECO_OUT=finish $(OPENROAD) flow/eco_finish.tcl > $(FLOW)/finish.log 2>&1 || (tail -20 $(FLOW)/finish.log; exit 1)
	@grep "^FINISH \(PORT\|CLOCK SLEW\|OUTPUT\|SIZED\|CLOCK GROUP\|LANE\|CELLS\|ANTENNA\)\|Number of violations" $(FLOW)/finish.log | tail -40

# The finish stage's new clock wires can break the antenna ratio: the antenna
# round runs again on its database.
$(FLOW)/antfinish.odb: $(FLOW)/antfinish.stamp
	ECO_IN=finish ECO_OUT=antfinish $(OPENROAD) flow/antenna_fix.tcl > $(FLOW)/antfinish.log 2>&1 || (tail -20 $(FLOW)/antfinish.log; exit 1)
	@grep "^ANTFINISH BEFORE\|^ANTFINISH DIODES\|^ANTFINISH NETS\|^ANTFINISH AFTER\|Number of violations" $(FLOW)/antfinish.log | tail -8

# Input hold in the test modes after the lane gates' delay: a register pin fed
# from an input port with little slow-corner hold slack gets a delay cell
# (flow/eco_port_hold.tcl).
$(FLOW)/porthold.odb: $(FLOW)/porthold.stamp
	EXTRACT_DB=$(FLOW)/antfinish.odb EXTRACT_SPEF=$(FLOW)/antfinish.spef $(OPENROAD) flow/extract_signoff.tcl > $(FLOW)/porthold_extract.log 2>&1 || (tail -20 $(FLOW)/porthold_extract.log; exit 1)
	ECO_IN=antfinish ECO_OUT=porthold $(OPENROAD) flow/eco_port_hold.tcl > $(FLOW)/porthold.log 2>&1 || (tail -20 $(FLOW)/porthold.log; exit 1)
	@grep "^PORTHOLD \(ENDPOINT\|DELAY\|CELLS\|ANTENNA\)\|Number of violations" $(FLOW)/porthold.log | tail -24

# The plan's SRAM clock lead: an SRAM clock branch below a port that misses it
# moves up a stage, the setup paths into the advanced ports get stronger
# buffers, and pin registers still too early get a clock delay of their own
# (flow/eco_sram_lead.tcl).
$(FLOW)/sramlead.odb: $(FLOW)/sramlead.stamp
	EXTRACT_DB=$(FLOW)/porthold.odb EXTRACT_SPEF=$(FLOW)/porthold.spef $(OPENROAD) flow/extract_signoff.tcl > $(FLOW)/sramlead_extract.log 2>&1 || (tail -20 $(FLOW)/sramlead_extract.log; exit 1)
	ECO_IN=porthold ECO_OUT=sramlead $(OPENROAD) flow/eco_sram_lead.tcl > $(FLOW)/sramlead.log 2>&1 || (tail -20 $(FLOW)/sramlead.log; exit 1)
	@grep "^SRAMLEAD \(LEAD\|BRANCH\|SETUP\|SIZED\|REGISTER\|DELAY\|CELLS\|ANTENNA\)\|Number of violations" $(FLOW)/sramlead.log | tail -60

# The SRAM lead stage's new wires can break the antenna ratio: the antenna
# round runs again on its database.
$(FLOW)/antlead.odb: $(FLOW)/antlead.stamp
	ECO_IN=sramlead ECO_OUT=antlead $(OPENROAD) flow/antenna_fix.tcl > $(FLOW)/antlead.log 2>&1 || (tail -20 $(FLOW)/antlead.log; exit 1)
	@grep "^ANTLEAD BEFORE\|^ANTLEAD DIODES\|^ANTLEAD NETS\|^ANTLEAD AFTER\|Number of violations" $(FLOW)/antlead.log | tail -8

# A diode beside every SRAM input pin and every gate that an SRAM output
# drives, against the macros' own wiring (flow/antenna_macro.tcl).
$(FLOW)/antsram.odb: $(FLOW)/antsram.stamp
	ECO_IN=antlead ECO_OUT=antsram $(OPENROAD) flow/antenna_macro.tcl > $(FLOW)/antsram.log 2>&1 || (tail -20 $(FLOW)/antsram.log; exit 1)
	@grep "^ANTSRAM \(BEFORE\|PINS\|DIODES\|DISTANCE\|NETS\|AFTER\)\|Number of violations" $(FLOW)/antsram.log | tail -8

# The SRAM nets' new routes can join an earlier round's diode above the layer
# that fails: every input pin of a net still over the ratio gets its own, in
# two rounds, since a round's own reroute can leave another net just over.
$(FLOW)/antsrampin.odb: $(FLOW)/antsrampin.stamp
	ECO_IN=antsram ECO_OUT=antsrampin $(OPENROAD) flow/antenna_pin.tcl > $(FLOW)/antsrampin.log 2>&1 || (tail -20 $(FLOW)/antsrampin.log; exit 1)
	@grep "^ANTSRAMPIN \(BEFORE\|DIODES\|NETS\|AFTER\)\|Number of violations" $(FLOW)/antsrampin.log | tail -8
$(FLOW)/antsrampin2.odb: $(FLOW)/antsrampin2.stamp
	ECO_IN=antsrampin ECO_OUT=antsrampin2 $(OPENROAD) flow/antenna_pin.tcl > $(FLOW)/antsrampin2.log 2>&1 || (tail -20 $(FLOW)/antsrampin2.log; exit 1)
	@grep "^ANTSRAMPIN2 \(BEFORE\|DIODES\|NETS\|AFTER\)\|Number of violations" $(FLOW)/antsrampin2.log | tail -8

# Setup, SRAM input slew and SRAM output capacitance after the diode stages,
# in every mode at the slow corner, on the extraction of their last database
# (flow/eco_sram_timing.tcl). The new wires can break the antenna ratio: two
# pin rounds follow.
$(FLOW)/sramtime.odb: $(FLOW)/sramtime.stamp
	EXTRACT_DB=$(FLOW)/antsrampin2.odb EXTRACT_SPEF=$(FLOW)/antsrampin2.spef $(OPENROAD) flow/extract_signoff.tcl > $(FLOW)/sramtime_extract.log 2>&1 || (tail -20 $(FLOW)/sramtime_extract.log; exit 1)
	ECO_IN=antsrampin2 ECO_OUT=sramtime $(OPENROAD) flow/eco_sram_timing.tcl > $(FLOW)/sramtime.log 2>&1 || (tail -20 $(FLOW)/sramtime.log; exit 1)
	@grep "^SRAMTIME \(mbist [ab]\|func [ab]\|shift [ab]\|capture [ab]\|SIZED\|NETS\|ANTENNA\)\|Number of violations" $(FLOW)/sramtime.log | tail -24
$(FLOW)/antsramtime.odb: $(FLOW)/antsramtime.stamp
	ECO_IN=sramtime ECO_OUT=antsramtime $(OPENROAD) flow/antenna_pin.tcl > $(FLOW)/antsramtime.log 2>&1 || (tail -20 $(FLOW)/antsramtime.log; exit 1)
	@grep "^ANTSRAMTIME \(BEFORE\|DIODES\|NETS\|AFTER\)\|Number of violations" $(FLOW)/antsramtime.log | tail -8
$(FLOW)/antsramtime2.odb: $(FLOW)/antsramtime2.stamp
	ECO_IN=antsramtime ECO_OUT=antsramtime2 $(OPENROAD) flow/antenna_pin.tcl > $(FLOW)/antsramtime2.log 2>&1 || (tail -20 $(FLOW)/antsramtime2.log; exit 1)
	@grep "^ANTSRAMTIME2 \(BEFORE\|DIODES\|NETS\|AFTER\)\|Number of violations" $(FLOW)/antsramtime2.log | tail -8

# The pin rounds' reroutes can load an SRAM net again: the same stage and two
# pin rounds once more, on the extraction of the last pin round.
$(FLOW)/sramtime2.odb: $(FLOW)/sramtime2.stamp
	EXTRACT_DB=$(FLOW)/antsramtime2.odb EXTRACT_SPEF=$(FLOW)/antsramtime2.spef $(OPENROAD) flow/extract_signoff.tcl > $(FLOW)/sramtime2_extract.log 2>&1 || (tail -20 $(FLOW)/sramtime2_extract.log; exit 1)
	ECO_IN=antsramtime2 ECO_OUT=sramtime2 $(OPENROAD) flow/eco_sram_timing.tcl > $(FLOW)/sramtime2.log 2>&1 || (tail -20 $(FLOW)/sramtime2.log; exit 1)
	@grep "^SRAMTIME2 \(mbist [ab]\|func [ab]\|shift [ab]\|capture [ab]\|SIZED\|NETS\|ANTENNA\|NOTHING\)\|Number of violations" $(FLOW)/sramtime2.log | tail -24
$(FLOW)/antsramtime3.odb: $(FLOW)/antsramtime3.stamp
	ECO_IN=sramtime2 ECO_OUT=antsramtime3 $(OPENROAD) flow/antenna_pin.tcl > $(FLOW)/antsramtime3.log 2>&1 || (tail -20 $(FLOW)/antsramtime3.log; exit 1)
	@grep "^ANTSRAMTIME3 \(BEFORE\|DIODES\|NETS\|AFTER\)\|Number of violations" $(FLOW)/antsramtime3.log | tail -8
$(FLOW)/antsramtime4.odb: $(FLOW)/antsramtime4.stamp
	ECO_IN=antsramtime3 ECO_OUT=antsramtime4 $(OPENROAD) flow/antenna_pin.tcl > $(FLOW)/antsramtime4.log 2>&1 || (tail -20 $(FLOW)/antsramtime4.log; exit 1)
	@grep "^ANTSRAMTIME4 \(BEFORE\|DIODES\|NETS\|AFTER\)\|Number of violations" $(FLOW)/antsramtime4.log | tail -8

$(FLOW)/final.odb: $(FLOW)/final.stamp
	$(OPENROAD) flow/final.tcl > $(FLOW)/final.log 2>&1 || (tail -20 $(FLOW)/final.log; exit 1)

$(FLOW)/final.gds: $(FLOW)/gds.stamp
	flow/gds.sh

$(FLOW)/report.txt: $(FLOW)/report.stamp
	$(OPENROAD) flow/report.tcl > $(FLOW)/report.log 2>&1 || (tail -40 $(FLOW)/report.log; exit 1)
	@cat $@

synth: $(FLOW)/synth.v
floorplan: $(FLOW)/floorplan.odb
scan: $(FLOW)/scan.odb
pdn: $(FLOW)/pdn.odb
place: $(FLOW)/place.odb
report: $(FLOW)/report.txt
cts: $(FLOW)/cts.odb
grt: $(FLOW)/grt.odb
route: $(FLOW)/route.odb
eco: $(FLOW)/eco.odb
eco2: $(FLOW)/eco2.odb
eco3: $(FLOW)/eco3.odb
eco4: $(FLOW)/eco4.odb
eco5: $(FLOW)/eco5.odb
eco6: $(FLOW)/eco6.odb
shorts: $(FLOW)/shorts.odb
paths: $(FLOW)/paths.odb
pins: $(FLOW)/pins.odb
antfix: $(FLOW)/antfix.odb
antcap: $(FLOW)/antcap.odb
sramclk: $(FLOW)/sramclk.odb
margin: $(FLOW)/margin.odb
antmargin: $(FLOW)/antmargin.odb
antpin: $(FLOW)/antpin.odb
finish: $(FLOW)/finish.odb
antfinish: $(FLOW)/antfinish.odb
porthold: $(FLOW)/porthold.odb
sramlead: $(FLOW)/sramlead.odb
antlead: $(FLOW)/antlead.odb
antsram: $(FLOW)/antsram.odb
antsrampin: $(FLOW)/antsrampin.odb
antsrampin2: $(FLOW)/antsrampin2.odb
sramtime: $(FLOW)/sramtime.odb
antsramtime: $(FLOW)/antsramtime.odb
antsramtime2: $(FLOW)/antsramtime2.odb
sramtime2: $(FLOW)/sramtime2.odb
antsramtime3: $(FLOW)/antsramtime3.odb
antsramtime4: $(FLOW)/antsramtime4.odb
antenna: $(FLOW)/antenna.odb
final: $(FLOW)/final.odb
gds: $(FLOW)/final.gds

# CONTINUOUS INTEGRATION
# The bench passes whole, so its coverage and mutants run with it.
# The level-codeword read runs beside the sign-off bench (scripts/read_level.sh).
read-level:
	scripts/read_level.sh

ci-bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants

ci-early: $(FLOW)/place.odb
	$(SIGNOFF) run $(CONFIG) --early $(FLOW)/place.odb --out $(FLOW)/early

check-floorplan: $(FLOW)/place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a placed design with a macro moved into the keep-out,
# and on one whose first chain starts on a core flop.
check-floorplan-fault: $(FLOW)/place.odb
	$(OPENROAD) tests/cases/floorplan/macro_in_keepout.tcl > $(FLOW)/macro_in_keepout.log 2>&1
	! CHECK_ODB=$(FLOW)/macro_in_keepout.odb $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW)/check_fault.log 2>&1
	grep -q "^FLOORPLAN CHECK FAIL" $(FLOW)/check_fault.log
	grep "^FAIL keepout_empty" $(FLOW)/check_fault.log
	$(OPENROAD) tests/cases/floorplan/chain_head_off_lane.tcl > $(FLOW)/chain_head_off_lane.log 2>&1
	! CHECK_ODB=$(FLOW)/chain_head_off_lane.odb $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW)/check_head_fault.log 2>&1
	grep -q "^FLOORPLAN CHECK FAIL" $(FLOW)/check_head_fault.log
	grep "^FAIL scan_heads" $(FLOW)/check_head_fault.log

# Mutant 29 of the sign-off mutants check is proved equivalent to the design
# (scripts/prove_mutant29); the proof must fail on a mutant that is not, and on
# a core in which the deskew's two BIST enables are no longer one signal.
prove-m29:
	scripts/prove_mutant29 build/prove/m29

prove-m29-fault:
	mkdir -p build/prove
	! scripts/prove_mutant29 build/prove/m29_fault fault > build/prove/m29_fault.log 2>&1
	grep "^FAIL tie" build/prove/m29_fault.log
	grep "^FAIL unit" build/prove/m29_fault.log

# Mutant 7 of the sign-off mutants check is proved equivalent to the design
# (scripts/prove_mutant7); the proof must fail on another reader of C2's busy
# flag, on a C2 start that does not wait for the previous drain, and on a drain
# that ends after its first column pair.
prove-m7:
	scripts/prove_mutant7 build/prove/m7

prove-m7-fault:
	mkdir -p build/prove
	! scripts/prove_mutant7 build/prove/m7_fault fault > build/prove/m7_fault.log 2>&1
	grep "^FAIL readers" build/prove/m7_fault.log
	grep -A2 "^FAIL start prove  DONE (FAIL" build/prove/m7_fault.log | grep "start_needs_idle"
	grep -A2 "^FAIL drain prove  DONE (FAIL" build/prove/m7_fault.log | grep "busy_needs_dec_on"

# Mutant 103 of the sign-off mutants check is proved equivalent to the design
# (scripts/prove_mutant103); the proof must fail on another reader of a write
# lane's advance, on a slot of eight cycles, and on a byte load or CRC shift
# that differs from the checker's copy of its expression.
prove-m103:
	scripts/prove_mutant103 build/prove/m103

prove-m103-fault:
	mkdir -p build/prove
	! scripts/prove_mutant103 build/prove/m103_fault fault > build/prove/m103_fault.log 2>&1
	grep "^FAIL readers" build/prove/m103_fault.log
	grep -A2 "^FAIL slot bmc  DONE (FAIL" build/prove/m103_fault.log | grep "g_lane\[13\].start_at_last_bit"
	grep -A2 "^FAIL load bmc  DONE (FAIL" build/prove/m103_fault.log | grep "g_lane\[13\].load_same"
	grep -A2 "^FAIL crc bmc  DONE (FAIL" build/prove/m103_fault.log | grep "g_lane\[13\].crc_shift_same"

prove-m104:
	scripts/prove_mutant104 build/prove/m104

prove-m104-fault:
	mkdir -p build/prove
	! scripts/prove_mutant104 build/prove/m104_fault fault > build/prove/m104_fault.log 2>&1
	grep "^FAIL readers" build/prove/m104_fault.log
	grep -A2 "^FAIL take bmc  DONE (FAIL" build/prove/m104_fault.log | grep "track_same_when_used"
	grep -A2 "^FAIL hold bmc  DONE (FAIL" build/prove/m104_fault.log | grep "track_same_when_used"
	grep "^FAIL take induction  DONE (UNKNOWN" build/prove/m104_fault.log
	grep "^FAIL hold induction  DONE (UNKNOWN" build/prove/m104_fault.log

ci: ci-bench read-level report ci-early check-floorplan check-floorplan-fault ir-log-fault antenna-strict-fault wide-space-fault prove-m29 prove-m29-fault prove-m7 prove-m7-fault prove-m103 prove-m103-fault prove-m104 prove-m104-fault

clean-flow:
	rm -rf $(FLOW)/*.odb $(FLOW)/*.stamp $(FLOW)/*.log $(FLOW)/synth.v

include tests/unit.mk

# OWN CHECKS
# The scan shift simulation takes about 20 minutes on the placed netlist, so
# it runs with the sign-off checks and not in CI.
scan-sim: $(FLOW)/place.odb
	scripts/scan_shift_sim $(FLOW)/place.v $(FLOW)/scan_chains.txt --work build/scan_sim

scan-sim-final: $(FLOW)/final.odb
	scripts/scan_shift_sim $(FLOW)/final.v $(FLOW)/scan_chains.txt --work build/scan_sim_final

# The simulation must fail when the chain list swaps the first two flops of
# chain 0, as a wrong stitch order would.
scan-sim-fault: $(FLOW)/final.odb
	awk '$$1 == 0 && $$3 == 0 {first = $$4} $$1 == 0 && $$3 == 1 {second = $$4} {lines[NR] = $$0} \
	  END {for (i = 1; i <= NR; i++) {split(lines[i], f, " "); \
	  if (f[1] == 0 && f[3] == 0) print "0 " f[2] " 0 " second; \
	  else if (f[1] == 0 && f[3] == 1) print "0 " f[2] " 1 " first; else print lines[i]}}' \
	  $(FLOW)/scan_chains.txt > $(FLOW)/scan_chains_swapped.txt
	! scripts/scan_shift_sim $(FLOW)/final.v $(FLOW)/scan_chains_swapped.txt --work build/scan_sim_fault > $(FLOW)/scan_sim_fault.log 2>&1
	grep "^SCAN SHIFT FAIL" $(FLOW)/scan_sim_fault.log

reset-sim-final: $(FLOW)/final.odb
	scripts/reset_x_sim --netlist $(FLOW)/final.v --work build/reset_x_sim_final

check-floorplan-final: $(FLOW)/final.odb
	CHECK_ODB=$(FLOW)/final.odb $(OPENROAD) scripts/check_floorplan.tcl

# SIGN-OFF
# The layout is rebuilt from the sources, then the sign-off command and the own
# checks run. It takes hours, so it stays out of CI, and every part runs even
# when another fails.
signoff: $(FLOW)/final.gds
	$(MAKE) -k signoff-run own-checks

# The rebuilt check compares the committed pinout and test vectors with the
# ones that pinout and vectors-rebuilt write.
signoff-run: $(FLOW)/final.gds pinout vectors-rebuilt
	$(SIGNOFF) run $(CONFIG) --out build/signoff/full

own-checks: scan-sim-final scan-sim-fault reset-sim-final check-floorplan-final hold-area hold-area-fault ir-drop ir-drop-fault ir-log-fault signal-layers signal-layers-fault views views-fault pinout pinout-fault vectors-rebuilt vectors-rebuilt-fault sram-lead sram-lead-fault antenna-strict antenna-strict-fault wide-space wide-space-fault

include scripts/own_checks.mk

include flow/views.mk

include model/murphi/model.mk

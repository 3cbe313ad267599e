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
SDC := $(wildcard constraints/*.sdc)
OPENROAD_SETUP := flow/setup.tcl flow/design_setup.tcl

# A stage that fails leaves no output behind that could pass for a result.
.DELETE_ON_ERROR:

.PHONY: all synth floorplan scan pdn place report ci ci-bench ci-early check-floorplan check-floorplan-fault clean-flow scan-sim FORCE
all: report

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes, not their dates: each
# stamp is rewritten only when the hashes of its inputs differ from the last run.
define stamp
	@mkdir -p $(FLOW)
	@sha256sum $(1) > $@.new
	@echo "THREADS=$(THREADS)" >> $@.new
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
	$(call stamp,$(FLOW)/pdn.odb $(OPENROAD_SETUP) $(SDC) flow/place.tcl flow/scan_stitch.tcl)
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

$(FLOW)/report.txt: $(FLOW)/report.stamp
	$(OPENROAD) flow/report.tcl > $(FLOW)/report.log 2>&1 || (tail -40 $(FLOW)/report.log; exit 1)
	@cat $@

synth: $(FLOW)/synth.v
floorplan: $(FLOW)/floorplan.odb
scan: $(FLOW)/scan.odb
pdn: $(FLOW)/pdn.odb
place: $(FLOW)/place.odb
report: $(FLOW)/report.txt

# CONTINUOUS INTEGRATION
ci-bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench

ci-early: $(FLOW)/place.odb
	$(SIGNOFF) run $(CONFIG) --early $(FLOW)/place.odb --out $(FLOW)/early

check-floorplan: $(FLOW)/place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a placed design with a macro moved into the keep-out.
check-floorplan-fault: $(FLOW)/place.odb
	$(OPENROAD) tests/cases/floorplan/macro_in_keepout.tcl > $(FLOW)/macro_in_keepout.log 2>&1
	! CHECK_ODB=$(FLOW)/macro_in_keepout.odb $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW)/check_fault.log 2>&1
	grep -q "^FLOORPLAN CHECK FAIL" $(FLOW)/check_fault.log
	grep "^FAIL keepout_empty" $(FLOW)/check_fault.log

ci: ci-bench report ci-early check-floorplan check-floorplan-fault

clean-flow:
	rm -rf $(FLOW)/*.odb $(FLOW)/*.stamp $(FLOW)/*.log $(FLOW)/synth.v

include tests/unit.mk

# OWN CHECKS
# The scan shift simulation takes about 20 minutes on the placed netlist, so
# it runs with the sign-off checks and not in CI.
scan-sim: $(FLOW)/place.odb
	scripts/scan_shift_sim $(FLOW)/place.v $(FLOW)/scan_chains.txt --work build/scan_sim

include model/murphi/model.mk

# UNIT BENCHES
# Each bench builds with Verilator under build/unit/NAME and must end with
# BENCH PASS; a missing line, a build error or BENCH FAIL stops make. Lines
# of listed known misses are shown on the console.
UNIT := build/unit
CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
VERILATE := verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN +define+FUNCTIONAL
KIT_CELLS := $(CELLS)/sg13g2_udp.v $(CELLS)/sg13g2_stdcell.v
SP_SRAM := $(SRAMS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
DP_SRAM := $(SRAMS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(SRAMS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
CHECK_PASS = grep -qx "BENCH PASS" $@.log && ! grep -q "BENCH FAIL" $@.log || { tail -20 $@.log; exit 1; }
SHOW_MISSES = grep "^KNOWN MISS:" $@.log || true

.PHONY: unit unit-c1 unit-c2 unit-deskew unit-host-if unit-wlane unit-set-ctrl

unit: unit-c1 unit-c2 unit-deskew unit-host-if unit-wlane unit-set-ctrl

unit-c1: $(UNIT)/c1
$(UNIT)/c1: rtl/fmt_c1_dec.sv rtl/fmt_gf_mul.sv tb/unit/fmt_c1_dec_tb.sv $(wildcard tests/cases/c1/*)
	@mkdir -p $(UNIT)
	$(VERILATE) --top-module fmt_c1_dec_tb -Mdir $@.obj $(filter %.sv,$^) > $@.build.log 2>&1 || { tail -20 $@.build.log; exit 1; }
	$@.obj/Vfmt_c1_dec_tb +cases=tests/cases/c1 > $@.log 2>&1; $(CHECK_PASS)
	@touch $@

unit-c2: $(UNIT)/c2
$(UNIT)/c2: rtl/fmt_c2_dec.sv rtl/fmt_c2_enc.sv rtl/fmt_gf_mul.sv tb/unit/fmt_c2_dec_tb.sv tb/unit/fmt_c2_enc_tb.sv tests/cases/c2/gen_c2_vectors.py
	@mkdir -p $(UNIT)
	python3 tests/cases/c2/gen_c2_vectors.py $(UNIT)/c2_vectors
	$(VERILATE) --top-module fmt_c2_dec_tb -Mdir $@.dec.obj rtl/fmt_gf_mul.sv rtl/fmt_c2_dec.sv tb/unit/fmt_c2_dec_tb.sv > $@.build.log 2>&1 || { tail -20 $@.build.log; exit 1; }
	$@.dec.obj/Vfmt_c2_dec_tb +vectors=$(UNIT)/c2_vectors > $@.log 2>&1; $(CHECK_PASS)
	$(VERILATE) --top-module fmt_c2_enc_tb -Mdir $@.enc.obj rtl/fmt_c2_enc.sv tb/unit/fmt_c2_enc_tb.sv > $@.build.log 2>&1 || { tail -20 $@.build.log; exit 1; }
	$@.enc.obj/Vfmt_c2_enc_tb +vectors=$(UNIT)/c2_vectors > $@.log 2>&1; $(CHECK_PASS)
	@touch $@

unit-deskew: $(UNIT)/deskew
$(UNIT)/deskew: rtl/fmt_sync.sv rtl/fmt_clock_gate.sv rtl/fmt_clock_mux.sv rtl/fmt_sram_dp.sv rtl/fmt_rlane.sv rtl/fmt_deskew.sv tb/unit/fmt_deskew_tb.sv
	@mkdir -p $(UNIT)
	$(VERILATE) --top-module fmt_deskew_tb -Mdir $@.obj $(KIT_CELLS) $(DP_SRAM) $^ > $@.build.log 2>&1 || { tail -20 $@.build.log; exit 1; }
	$@.obj/Vfmt_deskew_tb +verilator+seed+1 > $@.log 2>&1; $(CHECK_PASS)
	@$(SHOW_MISSES)
	@touch $@

unit-host-if: $(UNIT)/host_if
$(UNIT)/host_if: rtl/fmt_clock_gate.sv rtl/fmt_clock_mux.sv rtl/fmt_sync.sv rtl/fmt_reset_sync.sv rtl/fmt_clock_reset.sv rtl/fmt_async_fifo.sv rtl/fmt_host_port.sv rtl/fmt_host_fill.sv rtl/fmt_host_drain.sv rtl/fmt_c2_enc.sv rtl/fmt_host_if.sv tb/unit/fmt_host_if_tb.sv
	@mkdir -p $(UNIT)
	$(VERILATE) --top-module fmt_host_if_tb -Mdir $@.obj $(KIT_CELLS) $^ > $@.build.log 2>&1 || { tail -20 $@.build.log; exit 1; }
	$@.obj/Vfmt_host_if_tb > $@.log 2>&1; $(CHECK_PASS)
	@touch $@

unit-wlane: $(UNIT)/wlane
$(UNIT)/wlane: rtl/fmt_clock_gate.sv rtl/fmt_sram_sp.sv rtl/fmt_wbank.sv rtl/fmt_rbank.sv rtl/fmt_wlane.sv tb/unit/fmt_wlane_tb.sv $(wildcard tests/cases/wlane/*)
	@mkdir -p $(UNIT)
	$(VERILATE) --top-module fmt_wlane_tb -Mdir $@.obj $(KIT_CELLS) $(SP_SRAM) $(filter %.sv,$^) > $@.build.log 2>&1 || { tail -20 $@.build.log; exit 1; }
	$@.obj/Vfmt_wlane_tb > $@.log 2>&1; $(CHECK_PASS)
	@touch $@

unit-set-ctrl: $(UNIT)/set_ctrl
$(UNIT)/set_ctrl: rtl/fmt_set_ctrl.sv tb/unit/fmt_set_ctrl_tb.sv
	@mkdir -p $(UNIT)
	$(VERILATE) --top-module fmt_set_ctrl_tb -Mdir $@.obj $^ > $@.build.log 2>&1 || { tail -20 $@.build.log; exit 1; }
	$@.obj/Vfmt_set_ctrl_tb > $@.log 2>&1; $(CHECK_PASS)
	@touch $@

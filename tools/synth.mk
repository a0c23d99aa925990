# Synthesis and lint with gatesyn

FLOW_HOME ?= /opt/orfs/flow
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SIGNOFF_SDC_DIR := /opt/signoff

# Slow-corner libraries by threshold voltage
# Synthesis maps to RVT alone, and the layout's repairs take LVT cells only where a path needs them. With LVT
# offered here as well, a quarter of the cells came out LVT and leaked at every load.
SYNTH_VT := RVT
vt_libs = $(ASAP7_LIB)/asap7sc7p5t_AO_$1_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_INVBUF_$1_SS_nldm_220122.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_OA_$1_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$1_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_SEQ_$1_SS_nldm_220123.lib
SYNTH_LIBS = $(foreach vt,$(SYNTH_VT),$(call vt_libs,$(vt))) $(ASAP7_LIB)/fakeram7_64x256.lib

# Cells that synthesis must not use
# Flops without a rising-edge scan twin (DFFHQx4, the falling-edge and set-reset flops), latches, scan flops and
# clock gates are left to the scan swap and the RTL's own wrappers.
SYNTH_DONT_USE := DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF*

SYNTH_EFFORT := high
SYNTH_SDC := $(FUNC_SDC)
SYNTH_SETTINGS = $(shell gatesyn --version) $(SYNTH_LIBS) $(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(THREADS)

$(SYNTH_DIR)/inputs.sha: FORCE
	@$(call stamp,$@,$(DESIGN) $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl tools/synth.mk scripts/threshold_mix.py,$(SYNTH_SETTINGS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	test -n "$(RTL_FILES)"
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_INC="$(RTL_INC)" SYNTH_RTL="$(RTL_FILES)" \
	SYNTH_SDC=$(SYNTH_SDC) gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@# a constraint that gatesyn could not apply fails the stage
	@if grep -E '\[SDC-[0-9]+\] [^ ]+\.(sdc|tcl):' $(SYNTH_DIR)/synth.log | grep -v 'tools/synth.tcl'; then rm -f $@; exit 1; fi
	grep -h 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log | tee $(SYNTH_DIR)/summary.txt
	python3 scripts/threshold_mix.py $@ | tee -a $(SYNTH_DIR)/summary.txt

# Lint of the RTL by the rules for hand-written chip RTL; kit cells and the SRAM stand as trusted models
LINT_MODELS := sim/asap7_icg.sv sim/fakeram7_64x256.sv

lint: $(BUILD)/lint/lint.ok

$(BUILD)/lint/inputs.sha: FORCE
	@$(call stamp,$@,$(DESIGN) $(RTL_FILES) $(LINT_MODELS) tools/synth.mk,$(shell gatesyn --version))

$(BUILD)/lint/lint.ok: $(BUILD)/lint/inputs.sha
	test -n "$(RTL_FILES)"
	gatesyn lint --top $(TOP) --rules chip --portable $(foreach file,$(LINT_MODELS),--ours $(file)) \
		$(foreach folder,$(RTL_INC),-I $(folder)) $(RTL_FILES) > $(BUILD)/lint/lint.log 2>&1 || \
		{ cat $(BUILD)/lint/lint.log; exit 1; }
	touch $@

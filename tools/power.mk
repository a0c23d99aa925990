# Power breakdown of a layout by unit, clock part and macro pin, with poppy for the simulations and openroad for power
# The loads take the activity of check-power. Single sweeps and phases take windows of the same bench runs: an RTL
# run marks the sweeps, and the netlist run writes activity over the marked window only.

BREAKDOWN_DIR ?= $(BUILD)/power-breakdown
BREAKDOWN_LOADS := full:workload:864 partial:partial:1728 idle:idle:0

# Windows: bench run, start mark, end mark and the slot whose macros it uses (-1 for none)
# Codeword 4 of the workload converges in pass 2 after 51 flips in pass 1; codeword 3 of partial load converges in
# pass 1, so its pass 2 is cancelled and the drain window holds that cancel.
BREAKDOWN_WINDOWS := full_init full_pass1 full_pass2 partial_load partial_init partial_pass1 partial_drain partial_idle
WINDOW_full_init := workload init:4 pass1:4 0
WINDOW_full_pass1 := workload pass1:4 pass2:4 0
WINDOW_full_pass2 := workload pass2:4 init:5 0
WINDOW_partial_load := partial load:3 init:3 2
WINDOW_partial_init := partial init:3 pass1:3 2
WINDOW_partial_pass1 := partial pass1:3 pass2:3 2
WINDOW_partial_drain := partial pass2:3 status:3 2
WINDOW_partial_idle := partial status:3 load:4 -1

.PHONY: power-breakdown

# On a metal-only ECO's layout, whose sub-make's build folder is not the top one, each spare in use counts in the
# unit of its RTL signal.
BREAKDOWN_SPARES = $(if $(and $(if $(GRADE),,1),$(filter-out $(ECO_BUILD),$(BUILD)),$(wildcard eco/spares.txt)),--spares-in-use eco/spares.txt)

# Sweep marks on the RTL, which must meet the netlist's status beats cycle for cycle
$(BREAKDOWN_DIR)/marks/%.log: $(RTL_FILES) $(BENCH_FILES) $(SIM_MODELS) scripts/power_windows.sv scripts/sweep_marks.sv \
    $(CHECKS_DIR)/power/%.saif
	mkdir -p $(@D)
	$(POPPY) $(addprefix -I ,$(RTL_INC)) --top ldpc_decoder_tb $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) \
	  scripts/power_windows.sv scripts/sweep_marks.sv $(call bench_plusargs,$*) +period_ns=$(POWER_PERIOD_NS) \
	  > $@.new 2>&1 || { tail -n 5 $@.new; exit 1; }
	grep '^MARK status' $@.new > $@.rtl_status
	grep '^MARK status' $(CHECKS_DIR)/power/$*.log > $@.netlist_status
	cmp -s $@.rtl_status $@.netlist_status || { echo "status beats of $* differ between RTL and netlist"; exit 1; }
	mv $@.new $@

define breakdown_window
$(BREAKDOWN_DIR)/windows/$(1).saif: $(BREAKDOWN_DIR)/marks/$(word 1,$(WINDOW_$(1))).log $(CELL_MODELS) $(CHECK_NETLIST)
	mkdir -p $(BREAKDOWN_DIR)/windows
	python3 scripts/power_window.py $$< --start $(word 2,$(WINDOW_$(1))) --end $(word 3,$(WINDOW_$(1))) \
	  --period-ns $(POWER_PERIOD_NS) > $(BREAKDOWN_DIR)/windows/$(1).window
	read start end < $(BREAKDOWN_DIR)/windows/$(1).window; \
	$$(GATE_SIM) --top ldpc_decoder_tb $$(BENCH_FILES) scripts/power_windows.sv \
	  $$(call bench_plusargs,$(word 1,$(WINDOW_$(1)))) +period_ns=$(POWER_PERIOD_NS) \
	  --activity $(BREAKDOWN_DIR)/windows/$(1).nets.saif --activity-scope ldpc_decoder_tb.dut \
	  --activity-from $$$$start -timeout $$$$end > $(BREAKDOWN_DIR)/windows/$(1).log 2>&1 || true; \
	python3 scripts/saif_pins.py $(BREAKDOWN_DIR)/windows/$(1).nets.saif $(CHECK_NETLIST) --window $$$$start $$$$end \
	  --output $$@
endef
$(foreach window,$(BREAKDOWN_WINDOWS),$(eval $(call breakdown_window,$(window))))

load_field = $(word $(2),$(subst :, ,$(1)))
load_saif = $(CHECKS_DIR)/power/$(call load_field,$(1),2).saif
BREAKDOWN_LOAD_SAIFS = $(foreach load,$(BREAKDOWN_LOADS),$(call load_saif,$(load)))
BREAKDOWN_WINDOW_SAIFS = $(foreach window,$(BREAKDOWN_WINDOWS),$(BREAKDOWN_DIR)/windows/$(window).saif)

power-breakdown: $(BREAKDOWN_LOAD_SAIFS) $(BREAKDOWN_WINDOW_SAIFS) $(CHECK_DEF) scripts/power_breakdown.tcl \
    scripts/power_breakdown.py
	mkdir -p $(BREAKDOWN_DIR)
	start=$$(date +%s); \
	$(CHECK_ENV) CHECK_OUT=$(BREAKDOWN_DIR) POWER_SCOPE=ldpc_decoder_tb/dut \
	POWER_ACTIVITY="$(foreach load,$(BREAKDOWN_LOADS),$(call load_field,$(load),1) $(call load_saif,$(load))) \
	  $(foreach window,$(BREAKDOWN_WINDOWS),$(window) $(BREAKDOWN_DIR)/windows/$(window).saif)" \
	  openroad -no_init -no_splash -exit scripts/power_breakdown.tcl > $(BREAKDOWN_DIR)/breakdown.log 2>&1 \
	  || { grep -E '^(Error|breakdown)' $(BREAKDOWN_DIR)/breakdown.log; tail -n 5 $(BREAKDOWN_DIR)/breakdown.log; exit 1; }; \
	grep -E '^breakdown' $(BREAKDOWN_DIR)/breakdown.log; \
	python3 scripts/power_breakdown.py $(CHECK_NETLIST) --lef $(CHECK_LEFS) \
	  --macro-lib $(CHECK_PLATFORM)/lib/NLDM/fakeram7_64x256.lib --dir $(BREAKDOWN_DIR) \
	  $(foreach load,$(BREAKDOWN_LOADS),--load $(call load_field,$(load),1) $(call load_field,$(load),1) \
	    $(call load_saif,$(load)) $(call load_field,$(load),3)) \
	  $(foreach window,$(BREAKDOWN_WINDOWS),--window $(window) $(window) $(BREAKDOWN_DIR)/windows/$(window).saif \
	    $(word 4,$(WINDOW_$(window)))) \
	  --algebra --full full --idle idle --period-ns $(POWER_PERIOD_NS) \
	  --text $(BREAKDOWN_DIR)/breakdown.txt --rst $(BREAKDOWN_DIR)/breakdown.rst $(BREAKDOWN_SPARES); \
	echo "power breakdown of $(CHECK_DEF) took $$(( $$(date +%s) - start )) s"

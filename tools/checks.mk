# Project checks of a layout's netlist and DEF, with poppy for the simulations and openroad for timing and power

CHECKS_DIR := $(BUILD)/checks
CHECK_NETLIST ?= $(BUILD)/route/$(TOP).v
CHECK_DEF ?= $(FINAL_DEF)
CHECK_THREADS := 4
CHECK_PLATFORM = $(FLOW_HOME)/platforms/asap7
CHECK_LEFS = $(foreach vt,R L SL,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(CHECK_PLATFORM)/lef/fakeram7_64x256.lef
CHECK_ENV = CHECK_THREADS=$(CHECK_THREADS) LAYOUT_DEF=$(CHECK_DEF) LAYOUT_SDC=$(FUNC_SDC)

.PHONY: check-scan-shift check-outputs-known check-gating check-power check-clock
OWN_CHECKS += check-scan-shift check-outputs-known check-gating check-power check-clock

# Cell models
# The kit's RVT models serve every flavour, and the project's clock-gate model serves every clock gate.
KIT_MODELS = $(wildcard $(CHECK_PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v) $(CHECK_PLATFORM)/verilog/stdcell/empty.v
SIM_MODELS := sim/asap7_icg.sv sim/fakeram7_64x256.sv
CELL_MODELS := $(CHECKS_DIR)/cells.v

$(CELL_MODELS): scripts/cell_models.py $(SIM_MODELS)
	mkdir -p $(CHECKS_DIR)
	python3 scripts/cell_models.py $(KIT_MODELS) --clock-gate sim/asap7_icg.sv --output $@

POPPY = poppy sim --timescale 1ns/1ps --threads $(CHECK_THREADS) --cache $(CHECKS_DIR)/cache
GATE_SIM = $(POPPY) -nospecify $(CELL_MODELS) $(SIM_MODELS) $(CHECK_NETLIST)

# Scan shift through every chain
check-scan-shift: $(CELL_MODELS) $(CHECK_NETLIST)
	mkdir -p $(CHECKS_DIR)/scan
	status=0; \
	python3 scripts/scan_chains.py $(CHECK_NETLIST) --lef $(CHECK_LEFS) --table $(CHECKS_DIR)/scan/chains.hex \
	  > $(CHECKS_DIR)/scan/chains.log 2>&1 || status=1; \
	start=$$(date +%s); \
	$(GATE_SIM) --top scan_shift_tb scripts/scan_shift_tb.sv +chains=$(CHECKS_DIR)/scan/chains.hex \
	  > $(CHECKS_DIR)/scan/shift.log 2>&1 || status=1; \
	grep -q '^SCAN PASS' $(CHECKS_DIR)/scan/shift.log || status=1; \
	grep -h -E '^(FAIL|SCAN|scan chains)' $(CHECKS_DIR)/scan/chains.log $(CHECKS_DIR)/scan/shift.log | head -n 30 || true; \
	echo "scan shift of $(CHECK_NETLIST) took $$(( $$(date +%s) - start )) s"; \
	exit $$status

# Control outputs known after reset, on the RTL and on the netlist, at the functional clock of the power runs
KNOWN_PERIOD_PS = $(shell python3 -c 'print(round($(POWER_PERIOD_NS) * 1000))')

check-outputs-known: $(CELL_MODELS) $(CHECK_NETLIST) $(RTL_FILES)
	mkdir -p $(CHECKS_DIR)/known
	status=0; \
	$(POPPY) $(addprefix -I ,$(RTL_INC)) --top known_outputs_tb $(SIM_MODELS) $(RTL_FILES) scripts/known_outputs_tb.sv \
	  +period_ps=$(KNOWN_PERIOD_PS) > $(CHECKS_DIR)/known/rtl.log 2>&1 || status=1; \
	$(GATE_SIM) --top known_outputs_tb scripts/known_outputs_tb.sv +period_ps=$(KNOWN_PERIOD_PS) \
	  > $(CHECKS_DIR)/known/netlist.log 2>&1 || status=1; \
	for design in rtl netlist; do \
	  grep -q '^KNOWN PASS' $(CHECKS_DIR)/known/$$design.log || status=1; \
	  echo "$$design: $$(grep -E 'KNOWN (PASS|FAIL)' $(CHECKS_DIR)/known/$$design.log || tail -n 1 $(CHECKS_DIR)/known/$$design.log)"; \
	done; \
	exit $$status

# Clock gating share, chain count and longest chain
check-gating: $(CHECK_NETLIST)
	status=0; \
	python3 scripts/clock_gating.py $(CHECK_NETLIST) --lef $(CHECK_LEFS) --min-share-pct 92 || status=1; \
	python3 scripts/scan_chains.py $(CHECK_NETLIST) --lef $(CHECK_LEFS) --chains 40 --max-length 400 \
	  | grep -E '^(FAIL|scan chains)' || status=1; \
	exit $$status

# Power at full, partial and idle load
# Each bench run goes twice: once whole, which must pass and marks its traffic, then again with activity written
# over its steady-state window only, which the simulator ends by its time limit.
POWER_RUNS := workload partial idle
POWER_PERIOD_NS ?= 0.833
POWER_MACRO_MW ?= 3.0
POWER_WINDOW_workload := --start status:3 --end status:last
POWER_WINDOW_partial := --start status:2 --end status:last
POWER_WINDOW_idle := --start status:last+64 --end end
BENCH_FILES = $(filter-out $(SIM_MODELS),$(shell python3 scripts/design_field.py $(DESIGN) bench.files))
bench_plusargs = $(shell python3 -c 'import json; print(next(run for run in json.load(open("$(DESIGN)"))["bench"]["plusargs"] if run.split()[0] == "+test=$(1)"))')

define power_run
$(CHECKS_DIR)/power/$(1).saif: $(CELL_MODELS) $(CHECK_NETLIST) $(BENCH_FILES) scripts/power_windows.sv $(DESIGN)
	mkdir -p $(CHECKS_DIR)/power
	$$(GATE_SIM) --top ldpc_decoder_tb $$(BENCH_FILES) scripts/power_windows.sv $$(call bench_plusargs,$(1)) \
	  +period_ns=$(POWER_PERIOD_NS) > $(CHECKS_DIR)/power/$(1).log 2>&1 || { tail -n 5 $(CHECKS_DIR)/power/$(1).log; exit 1; }
	python3 scripts/power_window.py $(CHECKS_DIR)/power/$(1).log $(POWER_WINDOW_$(1)) --period-ns $(POWER_PERIOD_NS) \
	  > $(CHECKS_DIR)/power/$(1).window
	read start end < $(CHECKS_DIR)/power/$(1).window; \
	$$(GATE_SIM) --top ldpc_decoder_tb $$(BENCH_FILES) scripts/power_windows.sv $$(call bench_plusargs,$(1)) \
	  +period_ns=$(POWER_PERIOD_NS) --activity $(CHECKS_DIR)/power/$(1).nets.saif --activity-scope ldpc_decoder_tb.dut \
	  --activity-from $$$$start -timeout $$$$end > $(CHECKS_DIR)/power/$(1).window.log 2>&1 || true; \
	python3 scripts/saif_pins.py $(CHECKS_DIR)/power/$(1).nets.saif $(CHECK_NETLIST) --window $$$$start $$$$end --output $$@
endef
$(foreach run,$(POWER_RUNS),$(eval $(call power_run,$(run))))

# Partial load is judged on the whole block, cells and macros, and idle on the standard cells alone.
check-power: $(foreach run,$(POWER_RUNS),$(CHECKS_DIR)/power/$(run).saif) $(CHECK_DEF)
	start=$$(date +%s); \
	$(CHECK_ENV) CHECK_OUT=$(CHECKS_DIR)/power POWER_SCOPE=ldpc_decoder_tb/dut \
	POWER_ACTIVITY="$(foreach run,$(POWER_RUNS),$(run) $(CHECKS_DIR)/power/$(run).saif)" POWER_FULL=workload \
	POWER_LIMITS="partial 40 whole idle 15 cells" POWER_MACRO_MW=$(POWER_MACRO_MW) \
	  openroad -no_init -no_splash -exit scripts/power.tcl > $(CHECKS_DIR)/power/power.log 2>&1 || status=1; \
	grep -E '^(layout|power|PASS|FAIL|Error)' $(CHECKS_DIR)/power/power.log || tail -n 20 $(CHECKS_DIR)/power/power.log; \
	echo "power of $(CHECK_DEF) took $$(( $$(date +%s) - start )) s"; \
	exit $${status:-0}

# Clock insertion delay, skew and the port registers' spread
# A layout without a clock tree fails unless CLOCK_IDEAL=report, which only reports it.
CLOCK_IDEAL ?= fail

check-clock: $(CHECK_DEF)
	mkdir -p $(CHECKS_DIR)/clock
	$(CHECK_ENV) CHECK_OUT=$(CHECKS_DIR)/clock CLOCK_SPREAD_PCT=5 CLOCK_IDEAL=$(CLOCK_IDEAL) \
	  openroad -no_init -no_splash -exit scripts/clock_skew.tcl > $(CHECKS_DIR)/clock/clock.log 2>&1 || status=1; \
	grep -E '^(layout|clock|PASS|FAIL|Error)' $(CHECKS_DIR)/clock/clock.log || tail -n 20 $(CHECKS_DIR)/clock/clock.log; \
	exit $${status:-0}

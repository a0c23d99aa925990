# Build and checks of the ldpc_decoder block

TOP := ldpc_decoder
BUILD := build
THREADS := 8

# ASAP7 platform of the installed flow, where the environment names none
FLOW_HOME ?= /opt/orfs/flow
CONFIG := signoff/$(TOP).toml

# Functional constraints, and the speed grade's own layout settings (none for the 1.2 GHz part), which a grade's
# sub-make sets (tools/grade.mk)
FUNC_SDC := constraints/func.sdc
FLOW_GRADE_TCL :=
GRADE :=

SHELL := /bin/bash
.SHELLFLAGS := -euo pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth lint equiv early model-test bench ci signoff threshold-mix threshold-paths leakage-classes clock-trunk \
	unit-image port-slack clean \
	FORCE

all: synth

# Design sources
DESIGN := design.json
RTL_FILES = $(shell python3 scripts/design_field.py $(DESIGN) files)
RTL_INC = $(shell python3 scripts/design_field.py $(DESIGN) inc)

# Stage outputs
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
PLACE_DEF := $(BUILD)/place/$(TOP).def
PLACE_NETLIST := $(BUILD)/place/$(TOP).v
FINAL_DEF := $(BUILD)/route/$(TOP).def
FINAL_GDS := $(BUILD)/gds/$(TOP).gds

# Content stamps
# A stage's stamp holds a hash of its inputs' content and settings, and is rewritten only when that hash changes, so
# a stage reruns on a change of content and never on a date alone. Call as $(call stamp,STAMP,FILES,SETTINGS).
stamp = mkdir -p $(dir $1) && { sha256sum $2 && echo '$3'; } | sha256sum > $1.new && \
	if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; fi

# Stage rules, one include for each part of the flow
include $(sort $(wildcard tools/*.mk))

synth: $(SYNTH_NETLIST)

# Reference model, its code rules and the committed vectors
model-test:
	python3 -m pytest -q model/test_model.py

# Sign-off checks
BENCH_CHECKS := lock,design,bench,coverage,mutants

bench:
	signoff run $(CONFIG) --only $(BENCH_CHECKS) --out $(BUILD)/signoff-bench

EARLY_INPUT ?= $(PLACE_DEF)

early: $(EARLY_INPUT)
	signoff run $(CONFIG) --early $(EARLY_INPUT) --out $(BUILD)/signoff-early

# Continuous integration, through global placement, and the long wrap run of the bench
ci: model-test bench place equiv early check-layout wrap

# SLVT share of the final layout
OWN_CHECKS += threshold-mix

threshold-mix: $(FINAL_DEF)
	python3 scripts/threshold_mix.py $(FINAL_DEF)

# LVT cells of the final layout by unit, path group and slack band, with their leakage at idle
THRESHOLD_DIR := $(BUILD)/threshold

threshold-paths: $(CHECK_DEF) $(CHECKS_DIR)/power/idle.saif
	mkdir -p $(THRESHOLD_DIR)
	$(CHECK_ENV) CHECK_OUT=$(THRESHOLD_DIR) CELL_TABLE=$(THRESHOLD_DIR)/cells.tsv CELL_PATHS=$(THRESHOLD_DIR)/paths.tsv \
	CELL_ACTIVITY=$(CHECKS_DIR)/power/idle.saif POWER_SCOPE=ldpc_decoder_tb/dut \
	  openroad -no_init -no_splash -exit scripts/cell_slack.tcl > $(THRESHOLD_DIR)/cell_slack.log 2>&1 || \
	  { tail -n 5 $(THRESHOLD_DIR)/cell_slack.log; exit 1; }
	python3 scripts/threshold_paths.py $(THRESHOLD_DIR)/cells.tsv $(THRESHOLD_DIR)/paths.tsv \
	  | tee $(THRESHOLD_DIR)/summary.txt

# Cell leakage of the final layout at idle by class and threshold voltage, with the hold repair's buffers apart
LEAKAGE_DIR := $(BUILD)/leakage
HOLD_BUFFER_PATTERN := ^hold[0-9]+$$

leakage-classes: $(CHECK_DEF) $(CHECK_NETLIST) $(CHECKS_DIR)/power/idle.saif
	mkdir -p $(LEAKAGE_DIR)
	$(CHECK_ENV) CHECK_OUT=$(LEAKAGE_DIR) POWER_SCOPE=ldpc_decoder_tb/dut POWER_ACTIVITY="idle $(CHECKS_DIR)/power/idle.saif" \
	  openroad -no_init -no_splash -exit scripts/power_breakdown.tcl > $(LEAKAGE_DIR)/power.log 2>&1 || \
	  { tail -n 5 $(LEAKAGE_DIR)/power.log; exit 1; }
	python3 scripts/leakage_classes.py $(CHECK_NETLIST) --lef $(CHECK_LEFS) --instances $(LEAKAGE_DIR)/idle.instances \
	  --report $(LEAKAGE_DIR)/idle.rpt --hold-pattern '$(HOLD_BUFFER_PATTERN)' --repair-cells $(BUILD)/eco/repair_cells.txt \
	  --cells $(LEAKAGE_DIR)/cells.tsv \
	  | tee $(LEAKAGE_DIR)/summary.txt

# Every buffer above the unit gates of the final layout, with its load, wires, slew and power at idle, or at the
# load that CLOCK_TRUNK_LOAD names (partial or workload), in a folder of its own
CLOCK_TRUNK_LOAD ?= idle
CLOCK_TRUNK_DIR := $(BUILD)/clock-trunk$(if $(filter-out idle,$(CLOCK_TRUNK_LOAD)),-$(CLOCK_TRUNK_LOAD))

clock-trunk: $(CHECK_DEF) $(CHECKS_DIR)/power/$(CLOCK_TRUNK_LOAD).saif
	mkdir -p $(CLOCK_TRUNK_DIR)
	$(CHECK_ENV) CHECK_OUT=$(CLOCK_TRUNK_DIR) POWER_ACTIVITY=$(CHECKS_DIR)/power/$(CLOCK_TRUNK_LOAD).saif POWER_SCOPE=ldpc_decoder_tb/dut \
	  openroad -no_init -no_splash -exit scripts/clock_trunk.tcl > $(CLOCK_TRUNK_DIR)/clock_trunk.log 2>&1 || \
	  { tail -n 5 $(CLOCK_TRUNK_DIR)/clock_trunk.log; exit 1; }
	grep '^trunk' $(CLOCK_TRUNK_DIR)/clock_trunk.log | tee $(CLOCK_TRUNK_DIR)/summary.txt

# Power of the clock tree stage's delay chains above and below the unit gates at each load, from the power breakdown's
# per-instance power (run make power-breakdown first)
.PHONY: clock-chains
clock-chains: $(BUILD)/route/$(TOP).v
	python3 scripts/clock_chains.py $(BUILD)/route/$(TOP).v --instances $(BUILD)/power-breakdown \
	  | tee $(BUILD)/power-breakdown/clock_chains.txt

# Layout picture with the cells coloured by unit
UNIT_IMAGE_LEFS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef

UNIT_IMAGE ?= doc/layout.png

unit-image: $(FINAL_DEF) $(BUILD)/route/$(TOP).v
	$(PYTHON_EXE) scripts/unit_picture.py $^ --lef $(UNIT_IMAGE_LEFS) --output $(UNIT_IMAGE)

# Spare cells of the final layout by kind, over the other cells in grey
spare-image: $(FINAL_DEF) $(BUILD)/route/$(TOP).v
	$(PYTHON_EXE) scripts/unit_picture.py $^ --lef $(UNIT_IMAGE_LEFS) --spares --width 1600 --output doc/spares.png

# Abstract LEF of the views against an earlier release's: outline, pins and pin shapes
LEF_BEFORE ?=

.PHONY: spare-image lef-compare
lef-compare: $(VIEW_DIR)/views.done
	test -n "$(LEF_BEFORE)" || { echo "LEF_BEFORE names no abstract to compare with"; exit 1; }
	python3 scripts/lef_compare.py $(LEF_BEFORE) $(VIEW_DIR)/$(TOP).lef

# Worst slack of each port group, setup at SS and hold at FF, on the parasitics of the last sign-off run
PORT_SLACK_SPEF_DIR ?= $(BUILD)/signoff-run/parasitics

port-slack: $(FINAL_DEF)
	for corner in SS FF; do \
	  PORT_CORNER=$$corner PORT_SPEF=$(PORT_SLACK_SPEF_DIR)/$$corner.spef LAYOUT_DEF=$(FINAL_DEF) LAYOUT_SDC=$(FUNC_SDC) \
	    openroad -no_init -no_splash -exit scripts/port_slack.tcl > $(BUILD)/route/port_slack_$$corner.log 2>&1 || \
	    { tail -5 $(BUILD)/route/port_slack_$$corner.log; exit 1; }; \
	  grep '^port' $(BUILD)/route/port_slack_$$corner.log; \
	done

# Setup slack at SS and hold slack at FF of every endpoint, summed by path class (loop stage, gate enable, macro, port,
# scan, reset), on the parasitics of the last sign-off run
.PHONY: path-classes
path-classes: $(FINAL_DEF)
	for corner in SS FF; do \
	  PATH_CORNER=$$corner PATH_SPEF=$(PORT_SLACK_SPEF_DIR)/$$corner.spef LAYOUT_DEF=$(FINAL_DEF) LAYOUT_SDC=$(FUNC_SDC) \
	    openroad -no_init -no_splash -exit scripts/path_classes.tcl > $(BUILD)/route/path_classes_$$corner.log 2>&1 || \
	    { tail -5 $(BUILD)/route/path_classes_$$corner.log; exit 1; }; \
	  grep -E '^(endpoints|class)' $(BUILD)/route/path_classes_$$corner.log; \
	done

# Worst paths of the sequence restart, setup at SS and hold at FF, on the parasitics of the last sign-off run
PATH_ENDPOINTS := "counter_gate u_slot_control.u_counter_gate.icg/ENA next_sequence u_slot_control.next_sequence*/D"

# The same at the macros' pins, whose timing rests on the macro's typical-only view
MACRO_PATH_ENDPOINTS := "macro_in u_bit_store.g_macro*.u_sram.u_macro/*_in* macro_out through:u_bit_store.g_macro*.u_sram.u_macro/rd_out*"

.PHONY: restart-paths macro-paths
macro-paths: PATH_ENDPOINTS = $(MACRO_PATH_ENDPOINTS)
macro-paths restart-paths: $(FINAL_DEF)
	for corner in SS FF; do \
	  PATH_CORNER=$$corner PATH_SPEF=$(PORT_SLACK_SPEF_DIR)/$$corner.spef LAYOUT_DEF=$(FINAL_DEF) LAYOUT_SDC=$(FUNC_SDC) \
	    PATH_ENDPOINTS=$(PATH_ENDPOINTS) openroad -no_init -no_splash -exit scripts/path_slack.tcl \
	    > $(BUILD)/route/$@_$$corner.log 2>&1 || { tail -5 $(BUILD)/route/$@_$$corner.log; exit 1; }; \
	  grep '^path' $(BUILD)/route/$@_$$corner.log; \
	done

# Paths of a metal-only change, setup at SS and hold at FF, on the parasitics of the ECO's last sign-off run: into its
# registers and the queue bit that it feeds, along its new scan hops, and through each existing net that it loads
ECO_PATH_ENDPOINTS := "flag spare_x03_y0_flop_0/D slot_copies spare_x0*_y0_flop_1/D slot0_copy spare_x02_y0_flop_0/D \
	queue_bit53 u_drain_unit.g_entry*.entry?53?*/D scan_flag u_ch_ingress.open_slot?0?*/SI \
	scan_copies spare_x0*_y0_flop_*/SI scan_out_copies u_slot_control.g_slot?1?.sequence_number?6?*/SI \
	read_data53 through:_078317_/Y slot0_select through:_064857_/Y slot1_select through:_064859_/Y \
	slot2_select through:_065391_/Y address_bit1 through:_057541_/Y address_high through:load_slew26707/Y \
	address_bit2 through:rebuffer28091/Y open_valid through:u_ch_ingress.open_valid*/QN \
	config_write through:u_ch_ingress.config_write*/QN open_slot1 through:u_ch_ingress.open_slot?1?*/QN \
	sequence14 through:u_slot_control.g_slot?1?.sequence_number?14?*/QN reset through:rebuffer9196/Y"

.PHONY: eco-paths
eco-paths: $(ECO_DEF)
	for corner in SS FF; do \
	  PATH_CORNER=$$corner PATH_SPEF=$(BUILD)/signoff-eco/parasitics/$$corner.spef LAYOUT_DEF=$(ECO_DEF) \
	    LAYOUT_SDC=$(FUNC_SDC) PATH_ENDPOINTS=$(ECO_PATH_ENDPOINTS) \
	    openroad -no_init -no_splash -exit scripts/path_slack.tcl > $(ECO_STAGE_DIR)/$@_$$corner.log 2>&1 || \
	    { tail -5 $(ECO_STAGE_DIR)/$@_$$corner.log; exit 1; }; \
	  grep '^path' $(ECO_STAGE_DIR)/$@_$$corner.log; \
	done

# Final DEFs of releases 1.6 and 1.7 against their committed sums, so that a change to the flow for the speed grade
# never moves them
.PHONY: release-defs
release-defs: $(FINAL_DEF) $(ECO_DEF)
	python3 scripts/release_defs.py runs/release-defs.txt --build $(BUILD)

# Spare cells of a layout
# A placed DEF has no wires, so the report says that pin access was not judged, and only a routed DEF judges it.
# The list of spares in use describes the ECO's layout, so the frozen release's final DEF and a speed grade's are
# checked without it.
.PHONY: spares
OWN_CHECKS += spares
SPARES_DEF ?= $(FINAL_DEF)
SPARES_DIR := $(BUILD)/spares
SPARES_IN_USE ?= $(if $(or $(GRADE),$(filter $(ECO_BUILD)/route/$(TOP).def,$(SPARES_DEF))),,$(wildcard eco/spares.txt))

spares: $(SPARES_DEF)
	mkdir -p $(SPARES_DIR)
	CHECK_THREADS=$(CHECK_THREADS) LAYOUT_DEF=$(SPARES_DEF) CHECK_OUT=$(SPARES_DIR) SPARES_IN_USE=$(SPARES_IN_USE) \
	  openroad -no_init -no_splash -exit scripts/spares.tcl > $(SPARES_DIR)/spares.log 2>&1 || status=1; \
	grep -E '^(spares|PASS|FAIL|NOT JUDGED|Error)' $(SPARES_DIR)/spares.log || tail -n 20 $(SPARES_DIR)/spares.log; \
	grep -q '^spares: 0 failed' $(SPARES_DIR)/spares.log || status=1; \
	exit $${status:-0}

# Whole run to GDS, then the project's own checks and the sign-off command, for the frozen release's layout, then,
# while eco/ holds a change, for the ECO's, then for the speed grade's
# Every own check runs and the sign-off runs after them whatever they gave, and the target fails if any of them did.
# The two released layouts are held to their DEFs' committed sums once both are built.
signoff: $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS)
	status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "own check $$check FAILED"; status=1; }; \
	done; \
	signoff run $(CONFIG) --out $(BUILD)/signoff-run || status=1; \
	if test -z "$(GRADE)" && test -f eco/rtl.patch; then $(MAKE) --no-print-directory eco-signoff || status=1; fi; \
	if test -z "$(GRADE)"; then $(MAKE) --no-print-directory release-defs || status=1; fi; \
	if test -z "$(GRADE)"; then $(MAKE) --no-print-directory grade-signoff || status=1; fi; \
	exit $$status

clean:
	rm -rf $(BUILD)/synth $(BUILD)/equiv $(BUILD)/lint $(BUILD)/signoff-*

FORCE:

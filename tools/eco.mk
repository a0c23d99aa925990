# ECO of the change in eco/ on the frozen release's routed database
# The frozen sources stay as they are. make copies them under the build folder, applies the patches in eco/ to the
# copy, synthesizes the patched RTL with gatesyn as the frozen release was, and edits the frozen release's final
# database with laypnr: a functional change in the eco-layout stage, a metal-only change (eco/spares.txt) in the
# eco-metal stage. The checks, views and sign-off take the layout of the kind of change that eco/ holds. Sub-makes
# that run the layout checks on the ECO's layout set BUILD to its folder, so the ECO's own paths hang on ECO_BUILD.

ECO_BUILD ?= $(BUILD)
ECO_DESIGN := eco/design.json
ECO_PATCHES := eco/rtl.patch eco/test.patch
ECO_CONFIG := signoff/$(TOP)_eco.toml
ECO_SRC := $(ECO_BUILD)/eco-src
ECO_FROZEN := design.json rtl tb model tests sim
ECO_SYNTH_DIR := $(ECO_BUILD)/eco-synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_LAYOUT_ROOT := $(ECO_BUILD)/eco-layout
ECO_METAL_ROOT := $(ECO_BUILD)/eco-metal
ECO_ROOT := $(if $(wildcard eco/spares.txt),$(ECO_METAL_ROOT),$(ECO_LAYOUT_ROOT))
ECO_STAGE_DIR := $(ECO_ROOT)/stage
ECO_ODB := $(ECO_ROOT)/route/$(TOP).odb
ECO_DEF := $(ECO_ROOT)/route/$(TOP).def
ECO_NETLIST := $(ECO_ROOT)/route/$(TOP).v
ECO_GDS := $(ECO_ROOT)/gds/$(TOP).gds

ECO_TARGETS := eco-src eco-synth eco-layout eco-gds eco-bench eco-checks eco-views eco-power-breakdown eco-signoff \
	eco-image eco-metal eco-plan eco-wrap eco-model-test
.PHONY: $(ECO_TARGETS)

# The change
# eco/ holds no change between releases. Every ECO target needs the whole change, so a goal that names one stops
# here when a file is missing, before make would rebuild the frozen layout that the stage starts from.
# A functional change also lists its registers, and a metal-only one its spares.
ECO_INPUTS := $(ECO_PATCHES) $(ECO_DESIGN) $(ECO_CONFIG)
ECO_METAL_MAPPING ?= eco/spares.txt
ifneq ($(filter eco-layout,$(MAKECMDGOALS)),)
ECO_INPUTS += eco/registers.txt
endif
ifneq ($(filter eco-metal,$(MAKECMDGOALS)),)
ECO_INPUTS += $(ECO_METAL_MAPPING)
endif
ECO_MISSING := $(filter-out $(wildcard $(ECO_INPUTS)),$(ECO_INPUTS))

ifneq ($(filter $(ECO_TARGETS),$(MAKECMDGOALS)),)
ifneq ($(ECO_MISSING),)
$(error No change for the ECO stage: $(ECO_MISSING) missing (eco/README.rst gives what a change puts there))
endif
endif

# Patched copy of the sources
eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/inputs.sha: $(ECO_INPUTS) FORCE
	@$(call stamp,$@,$$(find $(ECO_FROZEN) -type f -not -path '*/__pycache__/*' | sort) $(ECO_PATCHES) $(ECO_DESIGN),$(ECO_FROZEN))

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha
	rm -rf $@ $(addprefix $(ECO_SRC)/,$(ECO_FROZEN))
	cp -r $(ECO_FROZEN) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --forward --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	touch $@

# Synthesis of the patched RTL, with the script and settings of the frozen synthesis
ECO_RTL_FILES = $(shell python3 scripts/design_field.py $(ECO_DESIGN) files)

eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_DIR)/inputs.sha: $(ECO_SRC)/applied FORCE
	@$(call stamp,$@,$(ECO_DESIGN) $(ECO_RTL_FILES) $(SYNTH_SDC) tools/synth.tcl tools/synth.mk,$(SYNTH_SETTINGS))

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha
	rm -rf $(ECO_SYNTH_DIR)/stages
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(ECO_SYNTH_DIR) SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_INC="" SYNTH_RTL="$(ECO_RTL_FILES)" \
	SYNTH_SDC=$(SYNTH_SDC) gatesyn tools/synth.tcl > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@if grep -E '\[SDC-[0-9]+\] [^ ]+\.(sdc|tcl):' $(ECO_SYNTH_DIR)/synth.log | grep -v 'tools/synth.tcl'; then rm -f $@; exit 1; fi
	grep -h 'FLOW-04[0-2]' $(ECO_SYNTH_DIR)/synth.log | tee $(ECO_SYNTH_DIR)/summary.txt

# Cones of the changed registers, from the patched netlist
ECO_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram7_64x256.lef

# The cones stop at nets that the start layout already has, found by simulating both netlists with the cells'
# Liberty functions.
ECO_START_NETLIST = $(BUILD)/route/$(TOP).v

$(ECO_STAGE_DIR)/cones.tcl: $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(ECO_START_NETLIST) eco/registers.txt scripts/eco_cones.py \
    scripts/netlist.py
	mkdir -p $(ECO_STAGE_DIR)
	python3 scripts/eco_cones.py $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) --lef $(ECO_LEFS) --registers eco/registers.txt \
	  --layout $(ECO_START_NETLIST) --liberty $(call vt_libs,RVT) --tcl $@.new | tee $(ECO_STAGE_DIR)/cones.txt | grep -v '^changed'
	mv $@.new $@

# The sub-makes below take the ECO's folder as their build folder, where these files are the finish stage's and the
# GDS rule's, so they are defined at the top level alone.
ifeq ($(ECO_BUILD),$(BUILD))
ifeq ($(ECO_ROOT),$(ECO_LAYOUT_ROOT))
# ECO stage on the frozen release's final database, by laypnr
# The stage edits the database that the finish stage wrote, so the frozen release is rebuilt first whenever its
# inputs changed, and runs on its stamp alone.
ECO_PATCH_REPAIR_TCL := tools/eco_patch_repair.tcl
ECO_STAGE_INPUTS = $(finish_OUTPUT) $(ECO_STAGE_DIR)/cones.tcl $(FUNC_SDC) flow/corners.tcl flow/settings.tcl \
	flow/eco_patch.tcl $(ECO_PATCH_REPAIR_TCL)

eco-layout: $(ECO_DEF)

$(ECO_STAGE_DIR)/eco.sha: $(ECO_STAGE_INPUTS) FORCE
	@$(call stamp,$@,$(ECO_STAGE_INPUTS),$(shell laypnr -version) $(THREADS) $(DETAILED_ROUTE_ARGS))

$(ECO_ODB): $(ECO_STAGE_DIR)/eco.sha
	@echo "layout stage eco-patch"
	@start=$$(date +%s); \
	FLOW_HOME=$(FLOW_HOME) SDC_FILE=$(FUNC_SDC) RESULTS_DIR=$(BUILD) NUM_CORES=$(THREADS) \
	DETAILED_ROUTE_ARGS="$(DETAILED_ROUTE_ARGS)" ECO_PATCH_REPAIR_TCL=$(ECO_PATCH_REPAIR_TCL) \
	ECO_START_ODB=$(finish_OUTPUT) ECO_OUT=$(ECO_ROOT) ECO_CONES=$(ECO_STAGE_DIR)/cones.tcl \
	  laypnr -exit flow/eco_patch.tcl > $(ECO_STAGE_DIR)/eco.log 2>&1 || { tail -30 $(ECO_STAGE_DIR)/eco.log; exit 1; }; \
	echo "layout stage eco-patch took $$(( $$(date +%s) - start )) s" | tee $(ECO_STAGE_DIR)/time.txt
	grep '^eco:' $(ECO_STAGE_DIR)/eco.log | tee $(ECO_STAGE_DIR)/summary.txt

$(ECO_DEF) $(ECO_NETLIST): $(ECO_ODB) ;
else
eco-layout:
	@echo "eco/ holds a metal-only change (eco/spares.txt): make eco-metal builds its layout"; exit 1
endif

eco-gds: $(ECO_GDS)

$(ECO_ROOT)/gds/gds.sha: $(ECO_DEF) scripts/def_to_gds.py FORCE
	@$(call stamp,$@,$(ECO_DEF) scripts/def_to_gds.py $(GDS_TECH) $(GDS_LEFS) $(GDS_CELLS),$(GDS_BLACK_BOXES))

$(ECO_GDS): $(ECO_ROOT)/gds/gds.sha
	$(PYTHON_EXE) scripts/def_to_gds.py $(ECO_DEF) $@ --tech $(GDS_TECH) $(foreach lef,$(GDS_LEFS),--lef $(lef)) \
		$(foreach gds,$(GDS_CELLS),--gds $(gds)) $(foreach box,$(GDS_BLACK_BOXES),--black-box $(box)) \
		> $(ECO_ROOT)/gds/gds.log 2>&1 || { cat $(ECO_ROOT)/gds/gds.log; exit 1; }
	tail -1 $(ECO_ROOT)/gds/gds.log

ifeq ($(ECO_ROOT),$(ECO_METAL_ROOT))
# Metal-only ECO stage on the frozen release's final layout, by laypnr
# flow/eco_metal.tcl runs twice on the mapping of eco/spares.txt: the route step in a scratch session read from the
# final DEF, and the finish step on the final database. The stage then holds the ECO's DEF to the final DEF net by
# net. The start layout is given by variables, so that the stage can start from another build's files; its CPUs are
# pinned, and laypnr's check for metal inside a non-default rule's spacing, a warning alone, fails it.
ECO_METAL_BASE_DEF ?= $(FINAL_DEF)
ECO_METAL_BASE_ODB ?= $(finish_OUTPUT)
ECO_METAL_THREADS ?= 4
ECO_METAL_CPUS ?= 0-3
ECO_METAL_STAGE_DIR := $(ECO_METAL_ROOT)/stage
ECO_METAL_ODB := $(ECO_METAL_ROOT)/route/$(TOP).odb
ECO_METAL_DEF := $(ECO_METAL_ROOT)/route/$(TOP).def
ECO_METAL_NETLIST := $(ECO_METAL_ROOT)/route/$(TOP).v
ECO_METAL_INPUTS = $(ECO_METAL_BASE_DEF) $(ECO_METAL_BASE_ODB) $(ECO_METAL_MAPPING) flow/eco_metal.tcl flow/settings.tcl \
	scripts/eco_held_wiring.py
ECO_METAL_ENV = FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(ECO_METAL_THREADS) DETAILED_ROUTE_ARGS="$(DETAILED_ROUTE_ARGS)" \
	ECO_METAL_MAPPING=$(ECO_METAL_MAPPING) ECO_METAL_STAGE=$(ECO_METAL_STAGE_DIR) ECO_METAL_DEF=$(ECO_METAL_BASE_DEF) \
	ECO_METAL_ODB=$(ECO_METAL_BASE_ODB) ECO_METAL_OUT=$(ECO_METAL_ROOT)/route

eco-metal: $(ECO_METAL_DEF)

$(ECO_METAL_STAGE_DIR)/eco_metal.sha: $(ECO_METAL_INPUTS) FORCE
	@$(call stamp,$@,$(ECO_METAL_INPUTS),$(shell laypnr -version) $(ECO_METAL_THREADS) $(DETAILED_ROUTE_ARGS))

$(ECO_METAL_ODB): $(ECO_METAL_STAGE_DIR)/eco_metal.sha
	@echo "layout stage eco-metal"
	@rm -rf $(ECO_METAL_ROOT)/route
	@start=$$(date +%s); \
	for step in route finish; do \
	  ECO_METAL_STEP=$$step $(ECO_METAL_ENV) taskset -c $(ECO_METAL_CPUS) laypnr -exit flow/eco_metal.tcl \
	    > $(ECO_METAL_STAGE_DIR)/$$step.log 2>&1 || { tail -30 $(ECO_METAL_STAGE_DIR)/$$step.log; exit 1; }; \
	  if grep -h 'DRT-9801' $(ECO_METAL_STAGE_DIR)/$$step.log; then \
	    echo "eco-metal: $$step step left metal inside a non-default rule's spacing"; rm -rf $(ECO_METAL_ROOT)/route; exit 1; \
	  fi; \
	done; \
	python3 scripts/eco_held_wiring.py $(ECO_METAL_BASE_DEF) $(ECO_METAL_DEF) --changed $(ECO_METAL_STAGE_DIR)/nets.txt \
	  --routed $(ECO_METAL_STAGE_DIR)/routed.def --report $(ECO_METAL_STAGE_DIR)/nets.rpt \
	  > $(ECO_METAL_STAGE_DIR)/held.txt || { cat $(ECO_METAL_STAGE_DIR)/held.txt; rm -rf $(ECO_METAL_ROOT)/route; exit 1; }; \
	echo "layout stage eco-metal took $$(( $$(date +%s) - start )) s" | tee $(ECO_METAL_STAGE_DIR)/time.txt
	grep -h '^eco-metal:' $(ECO_METAL_STAGE_DIR)/route.log $(ECO_METAL_STAGE_DIR)/finish.log $(ECO_METAL_STAGE_DIR)/held.txt \
	  | tee $(ECO_METAL_STAGE_DIR)/summary.txt

$(ECO_METAL_DEF) $(ECO_METAL_NETLIST): $(ECO_METAL_ODB) ;

else
eco-metal:
	@echo "eco/ holds no metal-only change (eco/spares.txt)"; exit 1
endif
endif

# The project's own checks, the views and the sign-off on the ECO's layout
# A sub-make takes the ECO's folder as its build folder, where the layout's files lie under the names that the checks
# read, and is told that those files are up to date.
# The layout check reads the ECO's final DEF where the block's reads its placed one, and the spare report reads the
# list of spares in use. The hand-off views are compared with the frozen release's abstract.
ECO_OWN_CHECKS := check-scan-shift check-outputs-known check-gating check-power check-clock threshold-mix check-layout \
	spares
ECO_SUBMAKE = $(MAKE) --no-print-directory BUILD=$(ECO_ROOT) ECO_BUILD=$(BUILD) DESIGN=$(ECO_DESIGN) \
	PLACE_DEF=$(ECO_DEF) -o $(ECO_ODB) -o $(ECO_DEF) -o $(ECO_NETLIST) -o $(ECO_GDS)

eco-checks: $(ECO_DEF) $(ECO_NETLIST) $(ECO_SRC)/applied
	status=0; \
	for check in $(ECO_OWN_CHECKS); do \
	  $(ECO_SUBMAKE) $$check || { echo "own check $$check of the ECO FAILED"; status=1; }; \
	done; \
	exit $$status

eco-views: $(ECO_ODB) $(ECO_DEF) $(ECO_GDS) $(VIEW_DIR)/views.done
	$(ECO_SUBMAKE) views
	$(ECO_SUBMAKE) lef-compare LEF_BEFORE=$(VIEW_DIR)/$(TOP).lef

eco-power-breakdown: $(ECO_DEF) $(ECO_NETLIST) $(ECO_SRC)/applied
	$(ECO_SUBMAKE) power-breakdown

eco-signoff: $(ECO_SYNTH_NETLIST) $(ECO_DEF) $(ECO_GDS)
	status=0; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	signoff run $(ECO_CONFIG) --out $(BUILD)/signoff-eco || status=1; \
	exit $$status

# The patched bench's sign-off checks, as in make bench
eco-bench: $(ECO_SRC)/applied
	signoff run $(ECO_CONFIG) --only $(BENCH_CHECKS) --out $(BUILD)/signoff-eco-bench

# Plan figures of a metal-only change, from the frozen release's netlist and DEF
eco-plan: $(FINAL_DEF) $(ECO_START_NETLIST) eco/spares.txt scripts/eco_plan.py scripts/netlist.py
	mkdir -p $(ECO_STAGE_DIR)
	python3 scripts/eco_plan.py $(ECO_START_NETLIST) $(FINAL_DEF) eco/spares.txt --lef $(ECO_LEFS) \
	  --liberty $(foreach vt,RVT LVT SLVT,$(call vt_libs,$(vt))) | tee $(ECO_STAGE_DIR)/plan.txt

# Picture of the ECO's cells and rerouted nets on the layout, for the change's run record
# A metal-only change's cells are the spares that it takes.
ECO_IMAGE ?= $(ECO_STAGE_DIR)/eco.png

eco-image: $(ECO_DEF)
	if test -f eco/spares.txt; then awk '$$1 == "take" {print $$2}' eco/spares.txt > $(ECO_STAGE_DIR)/cells.txt; fi
	python3 scripts/eco_nets.py $(FINAL_DEF) $(ECO_DEF) --expected $(ECO_STAGE_DIR)/nets.txt --output $(ECO_STAGE_DIR)/nets_diff.txt
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ECO_DEF) ECO_CELLS=$(ECO_STAGE_DIR)/cells.txt ECO_NETS=$(ECO_STAGE_DIR)/nets_diff.txt \
	  LAYOUT_IMAGE=$(ECO_IMAGE) IMAGE_WIDTH=1200 \
	  openroad -no_init -no_splash -exit scripts/eco_image.tcl > $(ECO_STAGE_DIR)/eco_image.log 2>&1 || \
	  { tail -20 $(ECO_STAGE_DIR)/eco_image.log; exit 1; }

# The patched model's own tests
eco-model-test: $(ECO_SRC)/applied
	cd $(ECO_SRC) && python3 -m pytest -q -p no:cacheprovider model/test_model.py

# The wrap of the sequence number after a restart, 65,540 one-beat codewords (8.5 million cycles), by the patched
# bench in Verilator, outside the sign-off runs for its length
ECO_WRAP_DIR := $(ECO_BUILD)/eco-wrap
ECO_BENCH_SOURCES = $(shell python3 -c 'import json; d = json.load(open("$(ECO_DESIGN)")); print(" ".join(d["files"] + d["bench"]["files"]))')

$(ECO_WRAP_DIR)/bench: $(ECO_SRC)/applied
	mkdir -p $(ECO_WRAP_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -j 4 \
	  --x-initial unique --x-assign unique --top-module $(BENCH_TOP) -Mdir $(ECO_WRAP_DIR) -o bench \
	  $(ECO_BENCH_SOURCES) > $(ECO_WRAP_DIR)/build.log 2>&1 || { tail -20 $(ECO_WRAP_DIR)/build.log; exit 1; }

eco-wrap: $(ECO_WRAP_DIR)/bench
	start=$$(date +%s); \
	code=0; \
	$(ECO_WRAP_DIR)/bench +test=wrap +period_ns=$(BENCH_PERIOD_NS) > $(ECO_WRAP_DIR)/wrap.log 2>&1 || code=$$?; \
	result=$$(grep -m 1 'BENCH FAIL' $(ECO_WRAP_DIR)/wrap.log || grep -v '^- ' $(ECO_WRAP_DIR)/wrap.log | tail -n 1); \
	echo "wrap: $$result, exit $$code ($$(( $$(date +%s) - start )) s)"; \
	test "$$result" = "BENCH PASS" && test $$code -eq 0

# While eco/ holds a change, the views and CI take it too, and make signoff runs its sign-off after the block's. The
# ECO's own sub-makes build only its layout's views.
ifneq ($(wildcard $(ECO_PATCHES)),)
ifeq ($(ECO_BUILD),$(BUILD))
views: eco-views
ci: eco-model-test eco-bench eco-wrap
endif
endif

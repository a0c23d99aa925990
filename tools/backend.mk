# Stages after placement: clock tree, routing, ECO, skew and finish by laypnr, GDS by KLayout, hand-off views
# The skew stage times on parasitics that OpenROAD extracts from the ECO stage's DEF (flow/extract.tcl), since
# laypnr's own extraction read the spine's paths up to 20 ps from sign-off's (runs/skew-01.rst).

# laypnr's own options and steps, which the flow scripts take through these variables
CTS_ARGS := -clone_clock_gates
REPAIR_DESIGN_ARGS := -case_ports
DETAILED_ROUTE_ARGS := -droute_time_limit 2400
POST_DETAIL_ROUTE_TCL := tools/route_repair.tcl
ECO_REPAIR_TCL := tools/eco_repair.tcl

BACKEND_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_GRADE_TCL=$(FLOW_GRADE_TCL) SDC_FILE=$(FUNC_SDC) RESULTS_DIR=$(BUILD) NUM_CORES=$(THREADS) \
	CTS_ARGS="$(CTS_ARGS)" REPAIR_DESIGN_ARGS="$(REPAIR_DESIGN_ARGS)" DETAILED_ROUTE_ARGS="$(DETAILED_ROUTE_ARGS)" POST_DETAIL_ROUTE_TCL=$(POST_DETAIL_ROUTE_TCL) \
	ECO_REPAIR_TCL=$(ECO_REPAIR_TCL)
BACKEND_STAGES := cts route eco skew finish

cts_INPUTS = $(BUILD)/place/$(TOP).odb $(FUNC_SDC) flow/corners.tcl
route_INPUTS = $(BUILD)/cts/$(TOP).odb $(FUNC_SDC) flow/corners.tcl flow/families.tcl $(POST_DETAIL_ROUTE_TCL)
eco_INPUTS = $(BUILD)/route/routed.odb $(FUNC_SDC) flow/corners.tcl $(ECO_REPAIR_TCL)
skew_INPUTS = $(BUILD)/eco/routed.odb $(FUNC_SDC) flow/corners.tcl flow/extract.tcl flow/skew_search.tcl \
	flow/skew_procs.tcl flow/skew_hold.tcl flow/skew_report.tcl flow/families.tcl
finish_INPUTS = $(BUILD)/skew/routed.odb $(FUNC_SDC) flow/corners.tcl
# the extraction's tool version, in the skew stage's stamp alone
skew_VERSION := $(shell openroad -version)

# The finish stage writes the final database beside the routed one.
cts_DIR = $(BUILD)/cts
route_DIR = $(BUILD)/route
eco_DIR = $(BUILD)/eco
skew_DIR = $(BUILD)/skew
finish_DIR = $(BUILD)/route
cts_OUTPUT = $(BUILD)/cts/$(TOP).odb
route_OUTPUT = $(BUILD)/route/routed.odb
eco_OUTPUT = $(BUILD)/eco/routed.odb
skew_OUTPUT = $(BUILD)/skew/routed.odb
finish_OUTPUT = $(BUILD)/route/$(TOP).odb

.PHONY: $(BACKEND_STAGES) gds views clock-report routed-image

# A stage runs on its stamp alone, which changes only with the content of its inputs, scripts and tool version.
define backend_stage
$(1): $($(1)_OUTPUT)

$($(1)_DIR)/$(1).sha: $($(1)_INPUTS) FORCE
	@$$(call stamp,$$@,$($(1)_INPUTS) flow/settings.tcl $(FLOW_GRADE_TCL) flow/reports.tcl flow/$(1).tcl,$$(shell laypnr -version) $(THREADS) $(CTS_ARGS) $(REPAIR_DESIGN_ARGS) $(DETAILED_ROUTE_ARGS)$(if $($(1)_VERSION), $($(1)_VERSION)))

$($(1)_OUTPUT): $($(1)_DIR)/$(1).sha
	@echo "layout stage $(1)"
	@start=$$$$(date +%s); \
	$(BACKEND_ENV) laypnr -exit flow/$(1).tcl > $($(1)_DIR)/$(1).log 2>&1 || { tail -30 $($(1)_DIR)/$(1).log; exit 1; }; \
	echo "layout stage $(1) took $$$$(( $$$$(date +%s) - start )) s"
endef
$(foreach stage,$(BACKEND_STAGES),$(eval $(call backend_stage,$(stage))))

$(FINAL_DEF) $(BUILD)/route/$(TOP).v: $(finish_OUTPUT) ;

# GDS merge by KLayout from the final DEF
# The macro ships no layout, so it stays an empty cell, which sign-off takes as a black box with its LEF pins.
PYTHON_EXE ?= python3
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram7_64x256.lef
GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_BLACK_BOXES := fakeram7_64x256

gds: $(FINAL_GDS)

$(BUILD)/gds/gds.sha: $(FINAL_DEF) scripts/def_to_gds.py FORCE
	@$(call stamp,$@,$(FINAL_DEF) scripts/def_to_gds.py $(GDS_TECH) $(GDS_LEFS) $(GDS_CELLS),$(GDS_BLACK_BOXES))

$(FINAL_GDS): $(BUILD)/gds/gds.sha
	$(PYTHON_EXE) scripts/def_to_gds.py $(FINAL_DEF) $@ --tech $(GDS_TECH) $(foreach lef,$(GDS_LEFS),--lef $(lef)) \
		$(foreach gds,$(GDS_CELLS),--gds $(gds)) $(foreach box,$(GDS_BLACK_BOXES),--black-box $(box)) \
		> $(BUILD)/gds/gds.log 2>&1 || { cat $(BUILD)/gds/gds.log; exit 1; }
	tail -1 $(BUILD)/gds/gds.log

# Clock tree report at the slow, typical and fast corners, made afresh on each call
CLOCK_CORNERS := slow:SS typical:TT fast:FF
CLOCK_REPORT := $(BUILD)/route/clock.rpt

clock-report: $(finish_OUTPUT)
	printf '%-8s %9s %9s %9s %9s %9s %9s %11s\n' corner 'min (ps)' 'max (ps)' 'mean (ps)' 'skew (ps)' 'slew (ps)' \
		'port (ps)' 'macro (ps)' > $(CLOCK_REPORT)
	for corner in $(CLOCK_CORNERS); do \
		CLOCK_CORNER="$${corner/:/ }" LAYOUT_ODB=$(finish_OUTPUT) LAYOUT_SPEF=$(BUILD)/route/$(TOP).spef \
		CLOCK_REPORT=$(CLOCK_REPORT) $(BACKEND_ENV) laypnr -exit scripts/clock_report.tcl \
		> $(BUILD)/route/clock_report.log 2>&1 || { tail -20 $(BUILD)/route/clock_report.log; rm $(CLOCK_REPORT); exit 1; }; \
	done
	cat $(CLOCK_REPORT)

# Clock structure at SS: register arrivals, each unit gate's clock and enable slack, and macro clocks, on the clock
# tree stage's database with global routes and on the final database with its SPEF
CLOCK_STRUCTURE_DIR := $(BUILD)/route/clock_structure

.PHONY: clock-structure
clock-structure: $(cts_OUTPUT) $(finish_OUTPUT)
	mkdir -p $(CLOCK_STRUCTURE_DIR)
	LAYOUT_ODB=$(cts_OUTPUT) LAYOUT_PARASITICS=global $(BACKEND_ENV) laypnr -exit scripts/clock_structure.tcl \
		> $(CLOCK_STRUCTURE_DIR)/global.log 2>&1 || { tail -20 $(CLOCK_STRUCTURE_DIR)/global.log; exit 1; }
	LAYOUT_ODB=$(finish_OUTPUT) LAYOUT_PARASITICS=$(BUILD)/route/$(TOP).spef $(BACKEND_ENV) laypnr -exit scripts/clock_structure.tcl \
		> $(CLOCK_STRUCTURE_DIR)/final.log 2>&1 || { tail -20 $(CLOCK_STRUCTURE_DIR)/final.log; exit 1; }
	for stage in global final; do echo "== $$stage"; grep '^clock' $(CLOCK_STRUCTURE_DIR)/$$stage.log; done

# Hand-off views: GDS, abstract LEF, Liberty and SPEF at SS and FF, netlist and SDC
VIEW_DIR := $(BUILD)/views
VIEW_CORNERS := slow:SS fast:FF
VIEW_FILES := $(VIEW_DIR)/$(TOP).gds $(VIEW_DIR)/$(TOP).lef $(VIEW_DIR)/$(TOP).v $(VIEW_DIR)/$(TOP).sdc \
	$(foreach corner,slow fast,$(VIEW_DIR)/$(TOP)_$(corner).lib $(VIEW_DIR)/$(TOP)_$(corner).spef)

views: $(VIEW_DIR)/views.done check-views

VIEWS_TIMING_TCL := tools/views_timing.tcl

$(VIEW_DIR)/views.sha: $(finish_OUTPUT) $(FINAL_GDS) flow/views.tcl $(FUNC_SDC) flow/corners.tcl $(VIEWS_TIMING_TCL) FORCE
	@$(call stamp,$@,$(finish_OUTPUT) $(FINAL_GDS) flow/views.tcl flow/settings.tcl $(FLOW_GRADE_TCL) flow/corners.tcl $(FUNC_SDC) $(VIEWS_TIMING_TCL),$(shell laypnr -version) $(VIEW_CORNERS))

# The models are written from the functional constraints without their set_driving_cell lines.
$(VIEW_DIR)/views.done: $(VIEW_DIR)/views.sha
	rm -f $@ $(VIEW_FILES)
	grep -v '^ *set_driving_cell' $(FUNC_SDC) > $(VIEW_DIR)/func_views.sdc
	for corner in $(VIEW_CORNERS); do \
		VIEW_CORNER=$${corner%:*} VIEW_PROCESS=$${corner#*:} VIEW_SDC=$(VIEW_DIR)/func_views.sdc VIEWS_TIMING_TCL=$(VIEWS_TIMING_TCL) $(BACKEND_ENV) \
		laypnr -exit flow/views.tcl > $(VIEW_DIR)/views_$${corner%:*}.log 2>&1 || \
		{ tail -20 $(VIEW_DIR)/views_$${corner%:*}.log; exit 1; }; \
	done
	cp $(FINAL_GDS) $(VIEW_DIR)/$(TOP).gds
	ls $(VIEW_FILES) > /dev/null
	touch $@

# Hand-off views read back: abstract and netlist by laypnr, each Liberty view against flat timing of the netlist and
# SPEF by sta, one session each, and the GDS by KLayout
VIEW_CHECK_DIR ?= $(BUILD)/views-check
VIEW_CHECK_TOLERANCE := 5
VIEW_CHECK_EXEMPT := "rst_n=asynchronous input, bound by set_max_delay -ignore_clock_latency"
VIEW_CHECK_ENV = VIEW_CHECK_NETLIST=$(VIEW_DIR)/$(TOP).v VIEW_CHECK_SDC=$(VIEW_CHECK_DIR)/clock_port.sdc FLOW_HOME=$(FLOW_HOME)

.PHONY: check-views
check-views: $(VIEW_DIR)/views.done
	rm -rf $(VIEW_CHECK_DIR)
	mkdir -p $(VIEW_CHECK_DIR)
	python3 scripts/view_check.py prepare --sdc $(VIEW_DIR)/$(TOP).sdc --output $(VIEW_CHECK_DIR)/clock_port.sdc $(VIEW_FILES)
	status=0; \
	VIEW_CHECK_LEF=$(VIEW_DIR)/$(TOP).lef VIEW_CHECK_DEF=$(FINAL_DEF) VIEW_CHECK_REPORT=$(VIEW_CHECK_DIR)/abstract.rpt \
	  $(VIEW_CHECK_ENV) laypnr -exit scripts/view_check_abstract.tcl > $(VIEW_CHECK_DIR)/abstract.log 2>&1 || \
	  { tail -5 $(VIEW_CHECK_DIR)/abstract.log; status=1; }; \
	for corner in $(VIEW_CORNERS); do \
	  name=$${corner%:*}; \
	  VIEW_CHECK_ROLE=flat VIEW_CHECK_CORNER=$$name VIEW_CHECK_PROCESS=$${corner#*:} \
	    VIEW_CHECK_SPEF=$(VIEW_DIR)/$(TOP)_$$name.spef VIEW_CHECK_REPORT=$(VIEW_CHECK_DIR)/flat_$$name.rpt \
	    $(VIEW_CHECK_ENV) sta -no_splash -threads $(THREADS) -exit scripts/view_check_timing.tcl \
	    > $(VIEW_CHECK_DIR)/flat_$$name.log 2>&1 || { tail -5 $(VIEW_CHECK_DIR)/flat_$$name.log; status=1; }; \
	  VIEW_CHECK_ROLE=model VIEW_CHECK_CORNER=$$name VIEW_CHECK_PROCESS=$${corner#*:} \
	    VIEW_CHECK_LIBERTY=$(VIEW_DIR)/$(TOP)_$$name.lib VIEW_CHECK_REPORT=$(VIEW_CHECK_DIR)/model_$$name.rpt \
	    $(VIEW_CHECK_ENV) sta -no_splash -threads $(THREADS) -exit scripts/view_check_timing.tcl \
	    > $(VIEW_CHECK_DIR)/model_$$name.log 2>&1 || { tail -5 $(VIEW_CHECK_DIR)/model_$$name.log; status=1; }; \
	done; \
	$(PYTHON_EXE) scripts/view_check_gds.py $(VIEW_DIR)/$(TOP).gds --top $(TOP) --report $(VIEW_CHECK_DIR)/gds.rpt \
	  > $(VIEW_CHECK_DIR)/gds.log 2>&1 || { tail -5 $(VIEW_CHECK_DIR)/gds.log; status=1; }; \
	python3 scripts/view_check.py compare $(VIEW_CHECK_DIR) --top $(TOP) --tolerance $(VIEW_CHECK_TOLERANCE) \
	  --latency-exempt $(VIEW_CHECK_EXEMPT) || status=1; \
	exit $$status

# Picture of the routed design with its wires
routed-image: $(FINAL_DEF)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FINAL_DEF) LAYOUT_IMAGE=doc/layout_routed.png IMAGE_WIDTH=800 \
		openroad -no_init -no_splash -exit scripts/layout_image.tcl > $(BUILD)/route/layout_image.log 2>&1 || \
		{ tail -20 $(BUILD)/route/layout_image.log; exit 1; }

# Slack on laypnr's own extraction against OpenROAD's extraction of the DEF, which sign-off's timing reads
.PHONY: extraction-compare
extraction-compare: $(finish_OUTPUT)
	mkdir -p $(BUILD)/extraction-compare
	COMPARE_ODB=$(finish_OUTPUT) COMPARE_DEF=$(FINAL_DEF) COMPARE_OUT=$(BUILD)/extraction-compare SDC_FILE=$(FUNC_SDC) \
	  FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(THREADS) laypnr -exit scripts/extraction_compare.tcl \
	  > $(BUILD)/extraction-compare/compare.log 2>&1 || { tail -20 $(BUILD)/extraction-compare/compare.log; exit 1; }
	grep -E '^(extraction|compare)' $(BUILD)/extraction-compare/compare.log

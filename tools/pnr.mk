# Layout stages by laypnr, one database and DEF each under $(BUILD)/STAGE

PNR_NETLIST ?= $(SYNTH_NETLIST)
PNR_SDC ?= $(FUNC_SDC)
PNR_STAGES := floorplan scan grid place
PNR_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_GRADE_TCL=$(FLOW_GRADE_TCL) SYNTH_NETLIST_FILES=$(PNR_NETLIST) SDC_FILE=$(PNR_SDC) RESULTS_DIR=$(BUILD) \
	NUM_CORES=$(THREADS)

floorplan_INPUTS = $(PNR_NETLIST) $(PNR_SDC) flow/pin_places.tcl
scan_INPUTS = $(BUILD)/floorplan/$(TOP).odb $(PNR_SDC)
grid_INPUTS = $(BUILD)/scan/$(TOP).odb
place_INPUTS = $(BUILD)/grid/$(TOP).odb $(PNR_SDC) flow/spares.tcl

.PHONY: $(PNR_STAGES) layout-image check-layout

# A stage runs on its stamp alone, which changes only with the content of its inputs, scripts and tool version.
define pnr_stage
$(1): $(BUILD)/$(1)/$(TOP).odb

$(BUILD)/$(1)/inputs.sha: $($(1)_INPUTS) FORCE
	@$$(call stamp,$$@,$($(1)_INPUTS) flow/settings.tcl $(FLOW_GRADE_TCL) flow/reports.tcl flow/$(1).tcl,$$(shell laypnr -version) $(THREADS))

$(BUILD)/$(1)/$(TOP).odb: $(BUILD)/$(1)/inputs.sha
	@echo "layout stage $(1)"
	@start=$$$$(date +%s); \
	$(PNR_ENV) laypnr -exit flow/$(1).tcl > $(BUILD)/$(1)/$(1).log 2>&1 || { tail -30 $(BUILD)/$(1)/$(1).log; exit 1; }; \
	echo "layout stage $(1) took $$$$(( $$$$(date +%s) - start )) s"
endef
$(foreach stage,$(PNR_STAGES),$(eval $(call pnr_stage,$(stage))))

$(PLACE_DEF) $(PLACE_NETLIST): $(BUILD)/place/$(TOP).odb ;

# Picture of the placed design
layout-image: $(PLACE_DEF)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(PLACE_DEF) LAYOUT_IMAGE=$(BUILD)/place/layout.png IMAGE_WIDTH=800 \
		openroad -no_init -no_splash -exit scripts/layout_image.tcl > $(BUILD)/place/layout_image.log 2>&1 || \
		{ tail -20 $(BUILD)/place/layout_image.log; exit 1; }

# Floorplan and scan targets held on the placed design
OWN_CHECKS += check-layout

check-layout: $(PLACE_DEF)
	mkdir -p $(BUILD)/place
	LAYOUT_DEF=$(PLACE_DEF) openroad -no_init -no_splash -exit scripts/check_layout.tcl > $(BUILD)/place/check_layout.log 2>&1 || \
		{ grep -E '^(FAIL|Error)' $(BUILD)/place/check_layout.log; tail -1 $(BUILD)/place/check_layout.log; exit 1; }
	tail -1 $(BUILD)/place/check_layout.log

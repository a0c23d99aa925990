# The 1.3 GHz speed grade: release 1.7's function synthesized and laid out again for a 769 ps clock, in release
# 1.6's outline and pins, in a build folder of its own
# A sub-make takes the grade's folder as its build folder and the grade's design file, constraints, sign-off
# configuration and layout settings, so that every stage, check and view runs as it does for the 1.2 GHz part. The
# patched sources are the ECO's copy under the top build folder. The 1.2 GHz part names no grade settings, so its
# stages keep theirs.

GRADE_NAME := 1g3
GRADE_BUILD := $(BUILD)/$(GRADE_NAME)
GRADE_DESIGN := grade/design.json
GRADE_CONFIG := signoff/$(TOP)_$(GRADE_NAME).toml
GRADE_SDC := constraints/func_$(GRADE_NAME).sdc
GRADE_SETTINGS := flow/settings_$(GRADE_NAME).tcl
GRADE_PERIOD_NS := 0.769
GRADE_MACRO_MW := 3.25
# Synthesis maps to LVT as well as RVT: at 769 ps RVT alone missed the clock by 75 ps on gatesyn's layout estimate
# (the core gate's enable and the loop's stage B), and with both it met with 4 ps to spare in fewer cells (runs/grade-01.rst).
GRADE_SYNTH_SETTINGS := SYNTH_VT="RVT LVT"
GRADE_OWN_CHECKS := check-scan-shift check-outputs-known check-gating check-power check-clock threshold-mix check-layout \
	spares
GRADE_SUBMAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) ECO_BUILD=$(BUILD) GRADE=$(GRADE_NAME) \
	DESIGN=$(GRADE_DESIGN) CONFIG=$(GRADE_CONFIG) FUNC_SDC=$(GRADE_SDC) FLOW_GRADE_TCL=$(GRADE_SETTINGS) \
	POWER_PERIOD_NS=$(GRADE_PERIOD_NS) BENCH_PERIOD_NS=$(GRADE_PERIOD_NS) POWER_MACRO_MW=$(GRADE_MACRO_MW) \
	PORT_SLACK_SPEF_DIR=$(BUILD)/signoff-$(GRADE_NAME)/parasitics $(GRADE_SYNTH_SETTINGS)

GRADE_TARGETS := grade-synth grade-layout grade-gds grade-checks grade-views grade-signoff grade-bench \
	grade-power-breakdown grade-image
.PHONY: $(GRADE_TARGETS)

ifeq ($(GRADE),)
# Stages, through GDS
grade-synth: $(ECO_SRC)/applied
	$(GRADE_SUBMAKE) synth

grade-layout: $(ECO_SRC)/applied
	$(GRADE_SUBMAKE) $(GRADE_BUILD)/route/$(TOP).def

grade-gds: $(ECO_SRC)/applied
	$(GRADE_SUBMAKE) gds

# Own checks, views against release 1.6's abstract, and sign-off
grade-checks: $(ECO_SRC)/applied
	status=0; \
	for check in $(GRADE_OWN_CHECKS); do \
	  $(GRADE_SUBMAKE) $$check || { echo "own check $$check of the $(GRADE_NAME) grade FAILED"; status=1; }; \
	done; \
	exit $$status

grade-views: $(ECO_SRC)/applied $(VIEW_DIR)/views.done
	$(GRADE_SUBMAKE) views
	$(GRADE_SUBMAKE) lef-compare LEF_BEFORE=$(VIEW_DIR)/$(TOP).lef

grade-signoff: $(ECO_SRC)/applied
	status=0; \
	$(GRADE_SUBMAKE) synth gds || status=1; \
	$(MAKE) --no-print-directory grade-checks || status=1; \
	signoff run $(GRADE_CONFIG) --out $(BUILD)/signoff-$(GRADE_NAME) || status=1; \
	exit $$status

grade-bench: $(ECO_SRC)/applied
	signoff run $(GRADE_CONFIG) --only $(BENCH_CHECKS) --out $(BUILD)/signoff-$(GRADE_NAME)-bench

# Power breakdown and the grade's layout picture
grade-power-breakdown: $(ECO_SRC)/applied
	$(GRADE_SUBMAKE) power-breakdown

grade-image: $(ECO_SRC)/applied
	$(GRADE_SUBMAKE) unit-image UNIT_IMAGE=doc/layout_$(GRADE_NAME).png

# Any other target of the block on the grade's build, such as grade-clock-report or grade-path-classes, whose path
# reports read the parasitics of the grade's last sign-off run
grade-%: $(ECO_SRC)/applied
	$(GRADE_SUBMAKE) $*

ifeq ($(ECO_BUILD),$(BUILD))
views: grade-views
endif
endif

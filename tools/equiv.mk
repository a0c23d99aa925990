# Equivalence of the flow's last netlist with the RTL, by eqcheck

EQUIV_DIR := $(BUILD)/equiv
EQUIV_NETLIST ?= $(PLACE_NETLIST)
comma := ,

# Layout repair may take any threshold voltage, so every flavour's library is read
EQUIV_LIB_FILES = $(foreach vt,RVT LVT SLVT,$(call vt_libs,$(vt))) $(ASAP7_LIB)/fakeram7_64x256.lib
EQUIV_LIBS = $(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIB_FILES),'$(lib)'))

equiv: $(EQUIV_DIR)/pass

$(EQUIV_DIR)/inputs.sha: FORCE | $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	@$(call stamp,$@,$(DESIGN) $(RTL_FILES) $(EQUIV_NETLIST) $(SYNTH_DIR)/inputs.sha tools/equiv.mk tools/equiv.yaml tools/remove_port.tcl,$(shell eqcheck --version) $(EQUIV_LIB_FILES) $(EQUIV_NETLIST))

# The scan outputs leave both designs, and scan_en is held at 0, so the scan chains are compared in function only.
# Both designs start from ten cycles of rst_n low, the synchronizer's two and the specification's minimum of eight.
# The RTL reads some slot vectors past their end, which it leaves unknown, so an unknown of the RTL may take any value.
# eqcheck refuses inputs reached through a link or lying in its working folder, so it runs in the real folder with
# its inputs one folder below.
$(EQUIV_DIR)/pass: $(EQUIV_DIR)/inputs.sha
	rm -rf $(EQUIV_DIR)/in $(EQUIV_DIR)/report.json $(EQUIV_DIR)/eqcheck.log $@
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $(TOP) $(foreach lib,$(EQUIV_LIB_FILES),--lib $(lib)) --remove-port scan_out \
		$(foreach folder,$(RTL_INC),-I $(folder)) --findings $(EQUIV_DIR)/in/findings.txt \
		-o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 || { cat $(EQUIV_DIR)/ref.log; exit 1; }
	tclsh tools/remove_port.tcl $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v scan_out
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	sed -e 's|@TOP@|$(TOP)|g' -e "s|@LIBS@|$(EQUIV_LIBS)|" -e 's|@THREADS@|$(THREADS)|' tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && eqcheck --config job.yaml > run.log 2>&1 || { tail -30 run.log; exit 1; }
	tail -5 $(EQUIV_DIR)/run.log
	touch $@

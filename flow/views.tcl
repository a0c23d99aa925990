# Hand-off views of the final layout at one corner: Liberty model and SPEF; abstract, netlist and SDC once
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $NUM_CORES

# One corner a session: with two loaded, the fast model would take the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set CORNERS [list $corner $::env(VIEW_PROCESS)]
source [file join [file dirname [info script]] corners.tcl]
read_db $RESULTS_DIR/route/$DESIGN_NAME.odb

# The constraints come without their set_driving_cell lines, which would add the port driver's delay to every
# arc of the model.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

set out $RESULTS_DIR/views
file mkdir $out

# parasitics
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $out/${DESIGN_NAME}_$corner.spef
read_spef $out/${DESIGN_NAME}_$corner.spef

# timing model
# The timer's own settings come from a hook, so that the model is timed as sign-off times the layout.
if {[info exists ::env(VIEWS_TIMING_TCL)]} {
  source $::env(VIEWS_TIMING_TCL)
}
write_timing_model -library_name ${DESIGN_NAME}_$corner $out/${DESIGN_NAME}_$corner.lib
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# abstract, netlist and constraints, which do not depend on the corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$DESIGN_NAME.lef
  write_verilog -remove_cells {FILLER* DECAP*} $out/$DESIGN_NAME.v
  write_sdc $out/$DESIGN_NAME.sdc
}

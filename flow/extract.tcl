# Extraction of a routed layout from its DEF by OpenROAD, with the platform's extraction rules
# The skew stage times its clock changes on these parasitics: on the spine's layouts, the router's own extraction
# read the worst setup path 11 ps better than this one, and paths of the same layout from 20 ps worse to 17 ps
# better (runs/skew-01.rst).
source [file join [file dirname [info script]] settings.tcl]

read_lef $TECH_LEF
foreach lef [concat $SC_LEFS $MACRO_LEFS] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)

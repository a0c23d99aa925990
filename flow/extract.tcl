# Extraction of a routed layout from its DEF by OpenROAD, with the platform's extraction rules and RC settings
# The skew stage times its clock changes on these parasitics: on the spine's layouts, the router's own extraction
# read the worst setup path 11 ps better than this one, and paths of the same layout from 14 ps worse to 17 ps
# better (runs/skew-01.rst). The platform's RC settings give the vias their resistance, as sign-off's extraction
# does: without it, the worst setup path read 5.8 ps better (run S3).
source [file join [file dirname [info script]] settings.tcl]

read_lef $TECH_LEF
foreach lef [concat $SC_LEFS $MACRO_LEFS] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
# The RC settings are in the units of the kit's libraries, which one of them sets.
read_liberty [lindex $SLOW_LIB_FILES 0]
source $SET_RC_TCL
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)

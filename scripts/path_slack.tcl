# Worst setup (SS) or hold (FF) slack into each group of endpoints of a routed layout, on the parasitics of the
# last sign-off run
# PATH_ENDPOINTS holds pairs of a name and a pin pattern, which the paths end at, or pass through where the pattern
# starts with "through:". Slacks print in the constraints' unit, ps.
source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count 4

set process $::env(PATH_CORNER)
read_lef $TECH_LEF
foreach lef [concat $SC_LEFS $MACRO_LEFS] {
  read_lef $lef
}
foreach vt {R L SL} {
  foreach group {AO_${vt}VT_${process}_nldm_211120.lib.gz INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
                 OA_${vt}VT_${process}_nldm_211120.lib.gz SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
                 SEQ_${vt}VT_${process}_nldm_220123.lib} {
    read_liberty $LIB_DIR/asap7sc7p5t_[subst $group]
  }
}
read_liberty $LIB_DIR/$MACRO_NAME.lib
read_def $::env(LAYOUT_DEF)
read_spef $::env(PATH_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

set side [expr {$process eq "SS" ? "max" : "min"}]
foreach {name pattern} $::env(PATH_ENDPOINTS) {
  set option -to
  if {[string match through:* $pattern]} {
    set option -through
    set pattern [string range $pattern 8 end]
  }
  set pins [get_pins $pattern]
  if {![llength $pins]} {
    error "no pin matches $pattern"
  }
  set paths [find_timing_paths $option $pins -path_delay $side -group_path_count 1]
  if {![llength $paths]} {
    error "no timed path into $name"
  }
  set path [lindex $paths 0]
  puts [format "path %-20s %s slack %.1f ps from %s to %s" $name $side [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

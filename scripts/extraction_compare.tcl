# Slack of a routed layout on the router's own extraction against OpenROAD's extraction from the DEF, which is the
# one that sign-off's timing reads (runs/skew-01.rst)
# Environment: COMPARE_ODB (the routed database), COMPARE_DEF (its DEF), COMPARE_OUT (a folder), SDC_FILE.
source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $NUM_CORES
source [file join [file dirname [info script]] .. flow corners.tcl]
read_db $::env(COMPARE_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set out $::env(COMPARE_OUT)
file mkdir $out

# the router's own extraction, as the ECO stage runs it
source $SET_RC_TCL
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $out/router.spef

# OpenROAD's extraction of the DEF
set ::env(EXTRACT_DEF) $::env(COMPARE_DEF)
set ::env(EXTRACT_SPEF) $out/openroad.spef
exec openroad -no_init -no_splash -exit [file join [file dirname [info script]] .. flow extract.tcl] >& $out/extract.log

# each endpoint's slack, setup at the slow corner and hold at the fast one, on each extraction
proc endpoint_slacks {kind} {
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay $kind -group_path_count 5000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $slacks
}
set results [dict create]
foreach extraction {openroad router} {
  read_spef $out/$extraction.spef
  foreach kind {max min} {
    dict set results $extraction $kind [endpoint_slacks $kind]
    puts [format "extraction %s: worst %s slack %.1f ps" $extraction [expr {$kind eq "max" ? "setup" : "hold"}] \
            [expr {[sta::worst_slack_cmd $kind] * 1e12}]]
  }
}

# the 300 worst endpoints of OpenROAD's extraction, and how far the router's own reads each of them
set channel [open $out/compare.txt w]
foreach kind {max min} {
  set reference [dict get $results openroad $kind]
  set other [dict get $results router $kind]
  set ends [lrange [lsort -real -stride 2 -index 1 $reference] 0 599]
  set gaps {}
  foreach {name slack} $ends {
    if {![dict exists $other $name]} {
      error "endpoint $name has no $kind path on the router's own extraction"
    }
    set gap [expr {[dict get $other $name] - $slack}]
    lappend gaps $gap
    puts $channel [format "%s %.2f %.2f %s" $kind $slack $gap $name]
  }
  set sorted [lsort -real $gaps]
  set count [llength $sorted]
  if {$count == 0} {
    error "no $kind endpoints to compare"
  }
  puts [format "compare %s: %d endpoints, the router's own extraction reads %.1f ps better on the median, %.1f to %.1f ps" \
          [expr {$kind eq "max" ? "setup" : "hold"}] $count [lindex $sorted [expr {$count / 2}]] [lindex $sorted 0] \
          [lindex $sorted end]]
}
close $channel

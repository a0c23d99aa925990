# ECO: the last sign-off misses mended on the routed database, ahead of fill
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] reports.tcl]
set_thread_count $NUM_CORES

source [file join [file dirname [info script]] corners.tcl]
read_db $RESULTS_DIR/route/routed.odb
set ::clock_tree_built 1
read_sdc $SDC_FILE
set_propagated_clock [all_clocks]

# Under the functional case analysis the scan enable and test mode trees carry constants, so the repairs leave
# their slew alone, and sign-off still holds those nets to the limit. This round times them as signals.
unset_case_analysis [get_ports {scan_en test_mode}]
source $SET_RC_TCL
set_wire_rc -clock -layer M5
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock M4-$MAX_ROUTING_LAYER

set out $RESULTS_DIR/eco
file mkdir $out

# leakage recovery
# An LVT cell goes back to its RVT twin, which has the same footprint and pins, where the paths through it keep
# enough slack at SS, so no wire moves. Each step takes the cells above a slack bound, and while a path is under
# the floor the cells swapped so far on such paths are given back. Clock cells keep their flavour, so the tree and
# its skew stay as built. A cell swap drops the wires' parasitics from the timer, so they are read again before each
# judgement.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $out/leakage.spef
proc worst_setup_ps {} {
  read_spef $::out/leakage.spef
  return [expr {[sta::worst_slack_cmd max] * 1e12}]
}
proc output_slack {name} {
  set slack 1e9
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    set pin_slack [get_property $pin slack_max]
    if {$pin_slack ne "" && $pin_slack ne "INF" && $pin_slack < $slack} {
      set slack $pin_slack
    }
  }
  return $slack
}
set candidates {}
foreach inst [get_cells -filter "ref_name =~ *_ASAP7_75t_L" *] {
  set master [get_property $inst ref_name]
  set name [get_full_name $inst]
  if {[string match ICG* $master] || [regexp {^(clkbuf|clock_|clone|clkload)} $name]} continue
  set twin [get_lib_cells -quiet */[string range $master 0 end-1]R]
  if {$twin eq ""} continue
  lappend candidates [list $name [output_slack $name] $master [get_name [lindex $twin 0]]]
}
set start_slack [worst_setup_ps]
set swapped {}
foreach bound $VT_RECOVERY_BOUNDS {
  set step {}
  set rest {}
  foreach candidate $candidates {
    lassign $candidate name slack master twin
    if {$slack >= $bound && $slack < 1e9} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
      lappend step $candidate
    } else {
      lappend rest $candidate
    }
  }
  set candidates $rest
  set swapped [concat $swapped $step]
  set given_back 0
  for {set round 0} {$round < 8 && [worst_setup_ps] < $VT_RECOVERY_FLOOR} {incr round} {
    set kept {}
    foreach candidate $swapped {
      lassign $candidate name slack master twin
      if {[output_slack $name] < $VT_RECOVERY_FLOOR} {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
        incr given_back
      } else {
        lappend kept $candidate
      }
    }
    set swapped $kept
  }
  puts [format "Leakage recovery: %d cells taken at %g ps and above, %d given back, worst slack %.1f ps" \
          [llength $step] $bound $given_back [worst_setup_ps]]
}
puts [format "Leakage recovery: %d cells to RVT in all, worst slack from %.1f to %.1f ps" [llength $swapped] \
        $start_slack [worst_setup_ps]]

# repairs on extracted wires
# Sign-off's extraction read 6 ps less hold on a channel input than the router's own (signoff-03), so this round
# repairs with a hold margin of that size and a slew margin, and routes only the nets that it changes.
source $::env(ECO_REPAIR_TCL)

write_db $out/routed.odb

# reports
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_loop_stages $out/loop_stages.rpt

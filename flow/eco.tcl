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
# An LVT cell goes back to its RVT twin, which has the same footprint and pins, so no wire moves. The twin is taken
# to be slower by VT_RECOVERY_COST of the cell's delay on a path, a flop's clock-to-output included. The worst path
# of each endpoint is judged, worst first, and spends its slack above the floor on its LVT cells, those with the most
# leakage per ps first, after what the swaps chosen on worse paths cost it. A cell that a worse path kept stays LVT,
# and a cell on no such path goes only with VT_RECOVERY_BOUND of slack. The other paths to an endpoint are not
# judged, so while a path is under the floor the cells swapped on it are given back, and the next pass judges the
# timing that is left. Clock cells keep their flavour, so the tree and its skew stay as built.
# A cell swap drops the wires' parasitics from the timer, and extraction brings none until they are read, so they
# are read again before each judgement.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $out/leakage.spef
proc worst_setup_ps {} {
  read_spef $::out/leakage.spef
  return [expr {[sta::worst_slack_cmd max] * 1e12}]
}
proc cell_slack {name} {
  set slack 1e9
  foreach pin [get_pins -of_objects [get_cells $name] -filter "name != CLK"] {
    set pin_slack [get_property $pin slack_max]
    if {$pin_slack ne "" && $pin_slack ne "INF" && $pin_slack < $slack} {
      set slack $pin_slack
    }
  }
  return $slack
}
set start_slack [worst_setup_ps]
set scene [sta::cmd_scene]
set twins [dict create]
foreach inst [get_cells -filter "ref_name =~ *_ASAP7_75t_L" *] {
  set master [get_property $inst ref_name]
  set name [get_full_name $inst]
  if {[string match ICG* $master] || [regexp {^(clkbuf|clock_|clone|clkload)} $name]} continue
  set twin [get_lib_cells -quiet */[string range $master 0 end-1]R]
  if {$twin eq ""} continue
  dict set twins $name [list [lindex [get_lib_cells */$master] 0] [lindex $twin 0] \
                          [lindex [sta::instance_power $inst $scene] 2]]
}

set swapped [dict create]
for {set pass 1} {$pass <= 3} {incr pass} {
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    lappend ends [list [get_property $path slack] $path]
  }
  set chosen [dict create]
  set decided [dict create]
  foreach entry [lsort -real -index 0 $ends] {
    lassign $entry slack path

    # stages of the path, with the clock-to-output of a flop that starts or ends it
    # A capturing flop's setup grows less than its clock-to-output, which stands for it.
    set stages {}
    set previous {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set name [get_full_name [$pin instance]]
      if {$previous eq "" && [dict exists $twins $name] && [get_pins -quiet $name/CLK] ne ""} {
        lappend stages [list $name [expr {$arrival - [get_property [get_pins $name/CLK] arrival_max_rise]}]]
      } elseif {[lindex $previous 0] eq $name && [get_property $pin direction] eq "output"} {
        lappend stages [list $name [expr {$arrival - [lindex $previous 1]}]]
      }
      set previous [list $name $arrival]
    }
    if {[dict exists $twins $name] && [get_pins -quiet $name/CLK] ne ""} {
      lappend stages [list $name [expr {[get_property [get_pins $name/QN] arrival_max_rise] -
                                        [get_property [get_pins $name/CLK] arrival_max_rise]}]]
    }

    set budget [expr {$slack - $VT_RECOVERY_FLOOR}]
    set open {}
    foreach stage $stages {
      lassign $stage name delay
      set delay [expr {$VT_RECOVERY_COST * $delay}]
      if {[dict exists $chosen $name]} {
        set budget [expr {$budget - $delay}]
      } elseif {[dict exists $twins $name] && ![dict exists $decided $name]} {
        lappend open [list $name $delay [expr {[lindex [dict get $twins $name] 2] / max($delay, 0.1)}]]
      }
    }
    foreach cell [lsort -real -decreasing -index 2 $open] {
      lassign $cell name delay
      dict set decided $name 1
      if {$delay <= $budget} {
        dict set chosen $name 1
        set budget [expr {$budget - $delay}]
      }
    }
  }
  set alone 0
  dict for {name twin} $twins {
    if {![dict exists $decided $name] && [cell_slack $name] >= $VT_RECOVERY_BOUND} {
      dict set chosen $name 1
      incr alone
    }
  }
  if {![dict size $chosen]} break
  dict for {name unused} $chosen {
    replace_cell [get_cells $name] [lindex [dict get $twins $name] 1]
    dict set swapped $name [dict get $twins $name]
    dict unset twins $name
  }

  set given_back 0
  for {set round 0} {$round < 8 && [worst_setup_ps] < $VT_RECOVERY_FLOOR} {incr round} {
    dict for {name twin} $swapped {
      if {[cell_slack $name] < $VT_RECOVERY_FLOOR} {
        replace_cell [get_cells $name] [lindex $twin 0]
        dict unset swapped $name
        incr given_back
      }
    }
  }
  puts [format "Leakage recovery pass %d: %d cells to RVT, %d of them off the endpoints' worst paths, %d given back,\
    worst slack %.1f ps" $pass [dict size $chosen] $alone $given_back [worst_setup_ps]]
}
puts [format "Leakage recovery: %d cells to RVT in all, worst slack from %.1f to %.1f ps" [dict size $swapped] \
        $start_slack [worst_setup_ps]]

# repairs on extracted wires
# Sign-off's extraction read 6 ps less hold on a channel input than the router's own (signoff-03), so this round
# repairs with a hold margin of that size and a slew margin, and routes only the nets that it changes.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
source $::env(ECO_REPAIR_TCL)

# cells that the repair added, its hold buffers among them
set channel [open $out/repair_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    puts $channel "[$inst getName] [[$inst getMaster] getName]"
  }
}
close $channel

write_db $out/routed.odb

# reports
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_loop_stages $out/loop_stages.rpt

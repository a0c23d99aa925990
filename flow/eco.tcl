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

# drive strengths
# A logic cell whose paths keep room goes to the next smaller drive of its own function and flavour. Each candidate
# is charged with a share of its delay on a path, the share by which its stage slowed with every candidate
# downsized once, and the endpoints' worst paths then judge the candidates as they judge the threshold return. A
# smaller cell is narrower and its pins move, so the nets at its pins are routed again incrementally. Clock cells,
# port buffers, hold buffers, flops and gates keep their size. Some smaller drives of the kit load their inputs more
# (XOR2x1 against XOR2x2), and they are not taken, because they slow the paths through the cells that drive them.
proc median {values} {
  set values [lsort -real $values]
  return [expr {[llength $values] ? [lindex $values [expr {[llength $values] / 2}]] : 0.0}]
}
set families [dict create]
set seen [dict create]
foreach cell [get_lib_cells */*] {
  set master [get_name $cell]
  if {[dict exists $seen $master]} continue
  dict set seen $master 1
  if {![regexp {^([A-Z][A-Z0-9]*?)x(p)?([0-9]+)(?:p([0-9]+))?(f?)_ASAP7_75t_(R|L)$} $master -> base fraction whole \
         part fast flavour] || [regexp {^(ICG|DFF|SDF|DHL|DLL|HB|TIE|DECAP|FILLER|TAPCELL|CKINV)} $base]} continue
  set drive [expr {$fraction ne "" ? "0.$whole" : ($part ne "" ? "$whole.$part" : $whole)}]
  dict lappend families $base$fast$flavour [list $drive $cell]
}
set smaller [dict create]
dict for {family members} $families {
  set members [lsort -real -index 0 $members]
  for {set i 1} {$i < [llength $members]} {incr i} {
    set from [lindex $members $i 1]
    set to [lindex $members [expr {$i - 1}] 1]
    set from_pins [dict create]
    foreach port [get_lib_pins -of_objects $from] {
      dict set from_pins [get_property $port name] [get_property $port capacitance]
    }
    set fits [expr {[lindex $members $i 0] > [lindex $members [expr {$i - 1}] 0]}]
    set to_pins {}
    foreach port [get_lib_pins -of_objects $to] {
      set pin [get_property $port name]
      lappend to_pins $pin
      if {![dict exists $from_pins $pin] || [get_property $port capacitance] > [dict get $from_pins $pin]} {
        set fits 0
      }
    }
    if {$fits && [llength $to_pins] == [dict size $from_pins]} {
      dict set smaller [get_name $from] $to
    }
  }
}
proc stage_delay {name} {
  set input 0.0
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    foreach property {arrival_max_rise arrival_max_fall} {
      set arrival [get_property $pin $property]
      if {$arrival ne "" && $arrival ne "-INF" && $arrival ne "INF" && $arrival > $input} {
        set input $arrival
      }
    }
  }
  set output 0.0
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    foreach property {arrival_max_rise arrival_max_fall} {
      set arrival [get_property $pin $property]
      if {$arrival ne "" && $arrival ne "-INF" && $arrival ne "INF" && $arrival > $output} {
        set output $arrival
      }
    }
  }
  return [expr {max($output - $input, 0.0)}]
}
set DRIVE_RECOVERY_MIN_SLACK 25
set drives [dict create]
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  set name [get_full_name $inst]
  if {![dict exists $smaller $master] || [regexp {^(input|output|hold|clock_|clkbuf|clone|clkload|scan_)} $name] ||
      1 in [lmap pin [get_pins -of_objects $inst -filter "direction == output"] {sta::is_clock $pin}] ||
      [cell_slack $name] < $VT_RECOVERY_FLOOR + $DRIVE_RECOVERY_MIN_SLACK} continue
  dict set drives $name [list [lindex [get_lib_cells */$master] 0] [dict get $smaller $master] \
                          [lindex [sta::instance_power $inst $scene] 2] [stage_delay $name]]
}
dict for {name drive} $drives {
  if {[catch {replace_cell [get_cells $name] [lindex $drive 1]} done] || !$done} {
    dict unset drives $name
  }
}
worst_setup_ps

# limits and share of each candidate with every candidate downsized
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
set broken [dict create]
foreach line [split $limits "\n"] {
  set word [lindex $line 0]
  if {[string first / $word] < 0} continue
  set pin [get_pins -quiet $word]
  if {$pin eq ""} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    dict set broken [get_full_name [$driver instance]] 1
  }
}
set limited [llength [lmap name [dict keys $broken] {expr {[dict exists $drives $name] ? $name : [continue]}}]]
set shares [dict create]
dict for {name drive} $drives {
  lassign $drive large small leakage before
  set after [stage_delay $name]
  set saving [expr {$leakage - [lindex [sta::instance_power [get_cells $name] $scene] 2]}]
  dict set shares $name [list [expr {$before > 1.0 ? max($after / $before - 1.0, 0.0) : 1.0}] $saving]
  if {$saving <= 0.0} {
    dict set broken $name 1
  }
}
dict for {name drive} $drives {
  replace_cell [get_cells $name] [lindex $drive 0]
}
foreach name [dict keys $broken] {
  if {[dict exists $drives $name]} {
    dict unset drives $name
  }
}
set trial_slack [worst_setup_ps]
puts [format "Drive recovery: %d candidates, median stage delay %.0f%% more when downsized, %d break a slew or\
  capacitance limit, %d save no leakage" [dict size $shares] \
        [expr {100.0 * [median [lmap entry [dict values $shares] {lindex $entry 0}]]}] $limited \
        [expr {[dict size $broken] - $limited}]]

# The timer carries the worst slew of any input to a cell's output, so a slower cell slows the paths through the
# cells that it drives as well, and a cell is judged by the slack of its neighbours on both sides.
proc drive_slack {name} {
  set slack [cell_slack $name]
  foreach pin [get_pins -of_objects [get_cells $name]] {
    foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
      foreach output [get_pins -quiet -of_objects [$other instance] -filter "direction == output"] {
        set pin_slack [get_property $output slack_max]
        if {$pin_slack ne "" && $pin_slack ne "INF" && $pin_slack < $slack} {
          set slack $pin_slack
        }
      }
    }
  }
  return $slack
}
set ends {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  lappend ends [list [get_property $path slack] $path]
}
set chosen [dict create]
set decided [dict create]
foreach entry [lsort -real -index 0 $ends] {
  lassign $entry slack path
  set budget [expr {$slack - $VT_RECOVERY_FLOOR}]
  set open {}
  set previous {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set name [get_full_name [$pin instance]]
    if {[lindex $previous 0] eq $name && [get_property $pin direction] eq "output" && [dict exists $shares $name]} {
      set delay [expr {[lindex [dict get $shares $name] 0] * ($arrival - [lindex $previous 1])}]
      if {[dict exists $chosen $name]} {
        set budget [expr {$budget - $delay}]
      } elseif {[dict exists $drives $name] && ![dict exists $decided $name]} {
        lappend open [list $name $delay [expr {[lindex [dict get $shares $name] 1] / max($delay, 0.1)}]]
      }
    }
    set previous [list $name $arrival]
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
dict for {name drive} $drives {
  if {![dict exists $decided $name] && [drive_slack $name] >= $VT_RECOVERY_BOUND} {
    dict set chosen $name 1
    incr alone
  }
}
dict for {name unused} $chosen {
  replace_cell [get_cells $name] [lindex [dict get $drives $name] 1]
}
set given_back 0
for {set round 0} {$round < 8 && [worst_setup_ps] < $VT_RECOVERY_FLOOR} {incr round} {
  dict for {name unused} $chosen {
    if {[drive_slack $name] < $VT_RECOVERY_FLOOR} {
      replace_cell [get_cells $name] [lindex [dict get $drives $name] 0]
      dict unset chosen $name
      incr given_back
    }
  }
}
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
foreach line [split $limits "\n"] {
  set word [lindex $line 0]
  if {[string first / $word] < 0 || [set pin [get_pins -quiet $word]] eq ""} continue
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
    set name [get_full_name [$driver instance]]
    if {[dict exists $chosen $name]} {
      replace_cell [get_cells $name] [lindex [dict get $drives $name] 0]
      dict unset chosen $name
      incr given_back
    }
  }
}
set drive_saving 0.0
dict for {name unused} $chosen {
  set drive_saving [expr {$drive_saving + [lindex [dict get $shares $name] 1]}]
}
set drive_worst [worst_setup_ps]

# The chosen cells are swapped again inside an incremental route, which takes the wires off their nets, and the
# detailed route wires those nets again.
dict for {name unused} $chosen {
  replace_cell [get_cells $name] [lindex [dict get $drives $name] 0]
}
global_route -start_incremental
dict for {name unused} $chosen {
  replace_cell [get_cells $name] [lindex [dict get $drives $name] 1]
}
global_route -end_incremental
set route_args [expr {[info exists ::env(DETAILED_ROUTE_ARGS)] ? $::env(DETAILED_ROUTE_ARGS) : ""}]
detailed_route -output_drc $out/drive_drc.rpt -droute_end_iter 64 -verbose 1 {*}$route_args
puts [format "Drive recovery: %d cells to a smaller drive, %d of them off the endpoints' worst paths, %d given back,\
  %.2f uW of leakage less, worst slack %.1f ps before the route, %d wiring faults after it" [dict size $chosen] $alone \
        $given_back [expr {$drive_saving * 1e6}] $drive_worst [check_wiring]]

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

# ECO: the last sign-off misses mended on the routed database, ahead of fill
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] reports.tcl]
set_thread_count $NUM_CORES

source [file join [file dirname [info script]] corners.tcl]
read_db $RESULTS_DIR/route/routed.odb
set ::clock_tree_built 1
read_sdc $SDC_FILE
set port_clock [at_mean_arrival clk]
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
# timing that is left. Clock buffers keep their flavour, so the tree and its skew stay as built, and the clock
# gates go last, judged by their own cost.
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

# clock gates
# An RVT gate delays the clock of every register below it, so the paths launched there lose that delay, the paths
# captured there gain it, and the gate's own enable needs its twin's setup. Each LVT gate is charged with the latest
# change of clock arrival among the sinks right below it and with its enable setup, as the timer reads them with the
# clock propagated and every LVT gate swapped once. The endpoints' worst paths then judge the gates as they judge the
# logic, and a gate on no such path goes where its registers' worst path keeps the floor.
# The database escapes the brackets of a name, which the timer's names do not.
set block [ord::get_db_block]
set gate_above [dict create]
set clock_pin [dict create]
set stack [list [list [[$block findBTerm clk] getNet] {}]]
while {[llength $stack]} {
  lassign [lindex $stack end] net above
  set stack [lrange $stack 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend stack [list [$output getNet] $above]
        }
      }
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    dict set gate_above $name $above
    dict set clock_pin $name [[$iterm getMTerm] getName]
    if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL"} {
        lappend stack [list $gated [linsert $above 0 $name]]
      }
    }
  }
}
set gate_twins [dict create]
foreach inst [get_cells -filter "ref_name =~ ICG*_ASAP7_75t_L" *] {
  set master [get_property $inst ref_name]
  set twin [get_lib_cells -quiet */[string range $master 0 end-1]R]
  if {$twin eq "" || ![dict exists $gate_above [get_full_name $inst]]} continue
  dict set gate_twins [get_full_name $inst] [list [lindex [get_lib_cells */$master] 0] [lindex $twin 0] \
                                              [lindex [sta::instance_power $inst $scene] 2]]
}
proc median {values} {
  set values [lsort -real $values]
  return [expr {[llength $values] ? [lindex $values [expr {[llength $values] / 2}]] : 0.0}]
}
proc sink_arrivals {} {
  set arrivals [dict create]
  dict for {name pin} $::clock_pin {
    dict set arrivals $name [get_property [get_pins $name/$pin] arrival_max_rise]
  }
  return $arrivals
}
proc enable_margin {name} {
  set path [lindex [find_timing_paths -to [get_pins $name/ENA] -path_delay max] 0]
  return [expr {$path eq "" ? 0.0 : [$path margin] * 1e12}]
}
# The port budgets count from the clock of one register near the mean arrival, which the constraints chose when
# they were read (port_clock), so a port's path is launched or captured below that register's gates.
set reference ""
if {[set index [lsearch -exact $port_clock -reference_pin]] >= 0} {
  set reference [get_full_name [[lindex $port_clock $index+1] instance]]
}
if {$reference eq "" || ![dict exists $gate_above $reference]} {
  error "no register of the clock tree found that the port budgets count from"
}
proc endpoint_gates {path} {
  set ends {}
  foreach point [list [get_property $path startpoint] [get_property $path endpoint]] {
    set name [get_full_name $point]
    set inst [expr {[string first / $name] >= 0 ? [string range $name 0 [expr {[string last / $name] - 1}]] :
                    $::reference}]
    lappend ends [expr {[dict exists $::gate_above $inst] ? [dict get $::gate_above $inst] : {}}]
  }
  lassign $ends launch capture
  set enable ""
  set end [get_full_name [get_property $path endpoint]]
  if {[string match */ENA $end]} {
    set enable [string range $end 0 end-4]
  }
  return [list [lmap gate $launch {expr {$gate in $capture ? [continue] : $gate}}] \
               [lmap gate $capture {expr {$gate in $launch ? [continue] : $gate}}] $enable]
}

set lvt_arrivals [sink_arrivals]
set lvt_margins [dict map {name twin} $gate_twins {enable_margin $name}]
dict for {name twin} $gate_twins {
  replace_cell [get_cells $name] [lindex $twin 1]
}
set trial_slack [worst_setup_ps]
set rvt_arrivals [sink_arrivals]
set below [dict create]
dict for {sink above} $gate_above {
  if {[llength $above]} {
    dict lappend below [lindex $above 0] $sink
  }
}
set gate_cost [dict create]
set delays {}
set setups {}
dict for {name twin} $gate_twins {
  set own [expr {[dict get $rvt_arrivals $name] - [dict get $lvt_arrivals $name]}]
  set later 0.0
  foreach sink [expr {[dict exists $below $name] ? [dict get $below $name] : {}}] {
    set later [expr {max($later, [dict get $rvt_arrivals $sink] - [dict get $lvt_arrivals $sink] - $own)}]
  }
  set setup [expr {[enable_margin $name] - [dict get $lvt_margins $name]}]
  dict set gate_cost $name [list $later $setup]
  lappend delays $later
  lappend setups $setup
}

# why the return of every gate failed, by the worst path of each endpoint under the floor
set causes [dict create enable {0 {} 1e9} "launch clock" {0 {} 1e9} other {0 {} 1e9}]
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                -slack_max $VT_RECOVERY_FLOOR] {
  lassign [endpoint_gates $path] launch capture enable
  set launch [lmap gate $launch {expr {[dict exists $gate_twins $gate] ? $gate : [continue]}}]
  if {$enable ne "" && [dict exists $gate_twins $enable]} {
    set cause enable
    set gates [list $enable]
  } elseif {[llength $launch]} {
    set cause "launch clock"
    set gates $launch
  } else {
    set cause other
    set gates {}
  }
  lassign [dict get $causes $cause] count named worst
  dict set causes $cause [list [incr count] [lsort -unique [concat $named $gates]] \
                            [expr {min($worst, [get_property $path slack])}]]
}
puts [format "Clock gate return, every LVT gate to RVT: %d gates, worst slack %.1f ps, clock below a gate a median of\
  %.1f ps later, enable setup %.1f ps more" [dict size $gate_twins] $trial_slack [median $delays] [median $setups]]
dict for {cause entry} $causes {
  lassign $entry count named worst
  puts [format "Clock gate return, endpoints under the floor by %s: %d endpoints, %d gates, worst slack %s" $cause \
          $count [llength $named] [expr {$count ? [format "%.1f ps" $worst] : "none"}]]
  foreach gate $named {
    puts [format "Clock gate return, %s: %s (%s), clock below it %.1f ps later, enable setup %.1f ps more" $cause \
            $gate [get_name [lindex [dict get $gate_twins $gate] 0]] {*}[dict get $gate_cost $gate]]
  }
}
dict for {name twin} $gate_twins {
  replace_cell [get_cells $name] [lindex $twin 0]
}
worst_setup_ps

set gate_slack [dict create]
dict for {sink above} $gate_above {
  set slack 1e9
  foreach pin [get_pins -quiet -of_objects [get_cells $sink] -filter "direction == output"] {
    set pin_slack [get_property $pin slack_max]
    if {$pin_slack ne "" && $pin_slack ne "INF" && $pin_slack < $slack} {
      set slack $pin_slack
    }
  }
  foreach gate $above {
    if {![dict exists $gate_slack $gate] || $slack < [dict get $gate_slack $gate]} {
      dict set gate_slack $gate $slack
    }
  }
}
set ends {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  lappend ends [list [get_property $path slack] $path]
}
set chosen [dict create]
set decided [dict create]
foreach entry [lsort -real -index 0 $ends] {
  lassign $entry slack path
  lassign [endpoint_gates $path] launch capture enable
  set budget [expr {$slack - $VT_RECOVERY_FLOOR}]
  set open {}
  foreach gate $launch {
    if {![dict exists $gate_twins $gate]} continue
    set delay [lindex [dict get $gate_cost $gate] 0]
    if {[dict exists $chosen $gate]} {
      set budget [expr {$budget - $delay}]
    } elseif {![dict exists $decided $gate]} {
      lappend open [list $gate $delay]
    }
  }
  foreach gate $capture {
    if {[dict exists $chosen $gate]} {
      set budget [expr {$budget + [lindex [dict get $gate_cost $gate] 0]}]
    }
  }
  if {$enable ne "" && [dict exists $gate_twins $enable]} {
    set delay [lindex [dict get $gate_cost $enable] 1]
    if {[dict exists $chosen $enable]} {
      set budget [expr {$budget - $delay}]
    } elseif {![dict exists $decided $enable]} {
      lappend open [list $enable $delay]
    }
  }
  set open [lmap cell $open {linsert $cell end [expr {[lindex [dict get $gate_twins [lindex $cell 0]] 2] /
                                                     max([lindex $cell 1], 0.1)}]}]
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
dict for {name twin} $gate_twins {
  lassign [dict get $gate_cost $name] later setup
  if {![dict exists $decided $name] && [dict exists $gate_slack $name] &&
      [dict get $gate_slack $name] - $later >= $VT_RECOVERY_FLOOR &&
      [cell_slack $name] - $setup >= $VT_RECOVERY_FLOOR} {
    dict set chosen $name 1
    incr alone
  }
}
dict for {name unused} $chosen {
  replace_cell [get_cells $name] [lindex [dict get $gate_twins $name] 1]
}
set given_back 0
for {set round 0} {$round < 8 && [worst_setup_ps] < $VT_RECOVERY_FLOOR} {incr round} {
  set back {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max $VT_RECOVERY_FLOOR] {
    lassign [endpoint_gates $path] launch capture enable
    foreach gate [concat $launch [list $enable]] {
      if {[dict exists $chosen $gate]} {
        lappend back $gate
      }
    }
  }
  if {![llength $back]} break
  foreach gate [lsort -unique $back] {
    replace_cell [get_cells $gate] [lindex [dict get $gate_twins $gate] 0]
    dict unset chosen $gate
    incr given_back
  }
}
set gate_leakage 0.0
dict for {name unused} $chosen {
  set gate_leakage [expr {$gate_leakage + [lindex [dict get $gate_twins $name] 2]}]
}
puts [format "Clock gate return: %d of %d gates to RVT, %d of them off the endpoints' worst paths, %d given back,\
  %.1f uW of LVT leakage, worst slack %.1f ps" [dict size $chosen] [dict size $gate_twins] $alone $given_back \
        [expr {$gate_leakage * 1e6}] [worst_setup_ps]]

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

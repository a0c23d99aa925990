# Skew: the clock tree's cells take the threshold voltage that the worst paths need, judged on the routed wires
# The spine above the unit gates gives each unit its arrival through a chain of its own, matched to its target on
# global routes. On the routed wires, sinks come out some picoseconds from their targets, and units whose clocks
# share only the spine lose more to the derates than the tree builder's shared branches lost. This stage reads the
# routed layout's parasitics as sign-off extracts them, and moves the clock of a path's launching or capturing
# register in place: a clock cell off the other end's clock path goes from RVT to its LVT twin to launch earlier,
# or from LVT to RVT to capture later. The twins share footprint and pins, so no wire moves. A move is kept when it
# gains setup at the slow corner and keeps hold at the fast corner and the port registers' spread.
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] families.tcl]
set_thread_count $NUM_CORES

source [file join [file dirname [info script]] corners.tcl]
read_db $RESULTS_DIR/eco/routed.odb
set ::clock_tree_built 1
read_sdc $SDC_FILE
set port_clock [at_mean_arrival clk]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set out $RESULTS_DIR/skew
file mkdir $out

# The smallest gain of setup that a move must bring to the worst path's endpoint, in ps, without lowering the worst
# setup slack of the design, the hold that a move may not go under at the fast corner
# unless it was already lower, the port registers' spread about the mean arrival that it may not pass (the clock
# check allows 41.7 ps), and the number of moves.
set SKEW_MIN_GAIN 0.3
set SKEW_HOLD_FLOOR 12.0
set SKEW_SPREAD_BOUND 36.0
set SKEW_MAX_MOVES 40
set SKEW_CANDIDATES 6

# parasitics of the routed wires, as sign-off extracts them
write_def $out/eco.def
set ::env(EXTRACT_DEF) $out/eco.def
set ::env(EXTRACT_SPEF) $out/routed.spef
exec openroad -no_init -no_splash -exit [file join [file dirname [info script]] extract.tcl] >& $out/extract.log
file delete $out/eco.def
# A cell swap drops its nets' parasitics from the timer, so they are read again before each judgement.
proc read_wires {} {
  read_spef $::out/routed.spef
}
read_wires

proc setup_ps {} {
  return [expr {[sta::worst_slack_cmd max] * 1e12}]
}
proc hold_ps {} {
  return [expr {[sta::worst_slack_cmd min] * 1e12}]
}

# clock cells from a sink's clock pin up to the clock port, nearest first
proc clock_path {pin} {
  set cells {}
  set full [get_full_name $pin]
  set slash [string last / $full]
  set iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm [string range $full [expr {$slash + 1}] end]]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
        break
      }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    lappend cells [$inst getName]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} break
  }
  return $cells
}

# the clock pin of the register, macro or gate that a path starts or ends at, or none at a port
proc sink_clock_pin {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  set cell [get_cells -of_objects $pin]
  foreach name {CLK clk} {
    set clock [get_pins -quiet [get_full_name $cell]/$name]
    if {$clock ne ""} {
      return $clock
    }
  }
  return ""
}

# the twin of a clock cell in the other threshold voltage
proc twin {name} {
  set master [get_property [get_cells $name] ref_name]
  if {[regexp {^(.*_ASAP7_75t_)([RL])$} $master -> base vt]} {
    set other [get_lib_cells -quiet */$base[expr {$vt eq "R" ? "L" : "R"}]]
    if {$other ne ""} {
      return [list $vt [lindex $other 0] [lindex [get_lib_cells */$master] 0]]
    }
  }
  return ""
}

# registers on the functional ports' paths, as the clock check takes them, and their spread about the mean arrival
# of all registers
set ports_in [get_ports {ch_axis_tvalid ch_axis_tdata* ch_axis_tuser* ch_axis_tlast bm_axis_tready}]
set ports_out [get_ports {ch_axis_tready bm_axis_tvalid bm_axis_tdata* bm_axis_tuser bm_axis_tlast}]
set port_pins {}
foreach path [find_timing_paths -from $ports_in -endpoint_path_count 1 -group_path_count 100000 -unique_paths_to_endpoint] {
  set clock [sink_clock_pin [get_property $path endpoint]]
  if {$clock ne ""} { lappend port_pins [get_full_name $clock] }
}
foreach path [find_timing_paths -to $ports_out -endpoint_path_count 1000 -group_path_count 100000] {
  set clock [sink_clock_pin [get_property $path startpoint]]
  if {$clock ne ""} { lappend port_pins [get_full_name $clock] }
}
set register_pins {}
set registers [dict create]
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    lappend register_pins $pin
    dict set registers [get_full_name $pin] 1
  }
}
# Macros and clock gates are no registers of the check.
set port_pins [lsearch -all -inline -not [lmap name [lsort -unique $port_pins] {
  expr {[dict exists $registers $name] ? $name : ""}}] {}]
# The clock check takes each arrival midway between early and late at the slow corner. With both corners loaded the
# late arrival is the slow corner's, and the clock's cells and wires all take the same derates of 0.95 and 1.05, so
# the midway arrival is 2 / 2.1 of the late one.
proc mid_arrival {pin} {
  return [expr {[get_property $pin arrival_max_rise] * 2.0 / 2.1}]
}
proc mean_arrival {} {
  set sum 0.0
  foreach pin $::register_pins {
    set sum [expr {$sum + [mid_arrival $pin]}]
  }
  return [expr {$sum / [llength $::register_pins]}]
}
proc spread_ps {mean} {
  set spread 0.0
  foreach name $::port_pins {
    set spread [expr {max($spread, abs([mid_arrival [get_pins $name]] - $mean))}]
  }
  return $spread
}

# The port budgets count from one register's clock, so the cells above it stay as they are.
set reference [lindex $port_clock [expr {[lsearch $port_clock -reference_pin] + 1}]]
set fixed [dict create]
if {$reference ne ""} {
  foreach name [clock_path [get_pins $reference]] {
    dict set fixed $name 1
  }
}


set mean [mean_arrival]
set setup [setup_ps]
set hold [hold_ps]
set spread [spread_ps $mean]
close [open $out/families.rpt w]
report_clock_families $out/families.rpt "before the skew stage"
puts [format "Skew start: setup %.1f ps, hold %.1f ps, port spread %.1f ps over %d registers, mean arrival %.1f ps" \
        $setup $hold $spread [llength $port_pins] $mean]

set moves {}
set tried [dict create]
for {set move 0} {$move < $SKEW_MAX_MOVES} {incr move} {
  set path [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
  set start [sink_clock_pin [get_property $path startpoint]]
  set end [sink_clock_pin [get_property $path endpoint]]
  set launch [expr {$start eq "" ? {} : [clock_path $start]}]
  set capture [expr {$end eq "" ? {} : [clock_path $end]}]
  # nearest the sink first, so that a move shifts as few other registers as it can
  set candidates {}
  foreach {cells others faster} [list $launch $capture L $capture $launch R] {
    set count 0
    foreach name $cells {
      if {$name in $others || [dict exists $fixed $name] || [dict exists $tried $name]} continue
      set twin [twin $name]
      if {$twin eq "" || [lindex $twin 0] eq $faster} continue
      lappend candidates [list $name [lindex $twin 1] [lindex $twin 2]]
      if {[incr count] >= $SKEW_CANDIDATES} break
    }
  }
  set end_pin [get_property $path endpoint]
  set end_slack [expr {[get_property $path slack]}]
  set best {}
  foreach candidate $candidates {
    lassign $candidate name other master
    replace_cell [get_cells $name] $other
    read_wires
    set new_setup [setup_ps]
    set new_hold [hold_ps]
    set new_spread [spread_ps $mean]
    set new_end [get_property $end_pin slack_max]
    replace_cell [get_cells $name] $master
    read_wires
    if {$new_end < $end_slack + $SKEW_MIN_GAIN || $new_setup < $setup - 0.05} continue
    if {$new_hold < min($hold, $SKEW_HOLD_FLOOR)} continue
    if {$new_spread > max($spread, $SKEW_SPREAD_BOUND)} continue
    if {$best eq {} || $new_end > [lindex $best 4]} {
      set best [list $candidate $new_setup $new_hold $new_spread $new_end]
    }
  }
  if {$best eq {}} {
    puts [format "Skew: no move gains on %s -> %s (%.1f ps)" [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]] $setup]
    break
  }
  lassign $best candidate new_setup new_hold new_spread new_end
  lassign $candidate name other master
  replace_cell [get_cells $name] $other
  dict set tried $name 1
  read_wires
  puts [format "Skew move %d: %s %s -> %s, path %.1f -> %.1f ps, setup %.1f -> %.1f ps, hold %.1f ps, spread %.1f ps, on %s -> %s" \
          [expr {$move + 1}] $name [get_name $master] [get_name $other] $end_slack $new_end $setup $new_setup $new_hold \
          $new_spread \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  lappend moves [list $name [get_name $master] [get_name $other]]
  set setup $new_setup
  set hold $new_hold
  set spread $new_spread
}
# The port budgets count from the register nearest the mean arrival, which sign-off chooses again on the final
# layout, so the constraints are read once more for the last figures.
read_sdc $SDC_FILE
set_propagated_clock [all_clocks]
read_wires
set mean [mean_arrival]
set spread [spread_ps $mean]
foreach pin [get_pins u_reset_sync.*/CLK] {
  puts [format "Skew: %s %.1f ps from the mean arrival, %s" [get_full_name $pin] [expr {[mid_arrival $pin] - $mean}] \
          [expr {[get_full_name $pin] in $port_pins ? "a port register" : "not a port register"}]]
}
report_clock_families $out/families.rpt "after the skew stage"
puts [format "Skew end: %d moves, setup %.1f ps, hold %.1f ps, port spread %.1f ps, mean arrival %.1f ps" \
        [llength $moves] [setup_ps] [hold_ps] $spread $mean]
set channel [open $out/moves.txt w]
foreach move $moves {
  puts $channel [join $move " "]
}
close $channel

write_db $out/routed.odb

# reports
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance} -digits 1 -format full_clock_expanded \
  > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/hold.rpt

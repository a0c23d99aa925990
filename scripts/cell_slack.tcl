# Worst setup path at SS and leakage of every logic cell of a layout, one line per cell, and the worst path of every
# endpoint with its LVT cells
source [file join [file dirname [info script]] layout_timing.tcl]

# port budgets from the tree's mean arrival, as the layout stages time them
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
puts [format "worst setup slack %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]

# idle activity, where given, so that leakage takes the states that the cells hold with no work pending
if {[info exists ::env(CELL_ACTIVITY)] && $::env(CELL_ACTIVITY) ne ""} {
  read_saif -scope $::env(POWER_SCOPE) $::env(CELL_ACTIVITY)
}
set scene [sta::cmd_scene]

# endpoint paths
# Each endpoint's worst path is walked, worst first, and every cell on it that no worse path took is given the path's
# start and end. A cell with a delay on the path is LVT when its master ends in _L. Times are in ps.
set ends {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  lappend ends [list [get_property $path slack] $path]
}
set cell_path [dict create]
set channel [open $::env(CELL_PATHS) w]
puts $channel "startpoint\tendpoint\tslack_ps\tcells\tlvt_cells\tdelay_ps\tlvt_delay_ps"
foreach entry [lsort -real -index 0 $ends] {
  lassign $entry slack path
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set cells 0
  set lvt_cells 0
  set delay 0.0
  set lvt_delay 0.0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set inst [get_full_name [$pin instance]]
    if {$previous ne "" && [lindex $previous 0] eq $inst && [get_property $pin direction] eq "output"} {
      set stage [expr {$arrival - [lindex $previous 1]}]
      incr cells
      set delay [expr {$delay + $stage}]
      if {[string match *_ASAP7_75t_L [get_property [$pin instance] ref_name]]} {
        incr lvt_cells
        set lvt_delay [expr {$lvt_delay + $stage}]
      }
      if {![dict exists $cell_path $inst]} {
        dict set cell_path $inst [list $start $end]
      }
    }
    set previous [list $inst $arrival]
  }
  puts $channel [format "%s\t%s\t%.1f\t%d\t%d\t%.1f\t%.1f" $start $end $slack $cells $lvt_cells $delay $lvt_delay]
}
close $channel

# cells
set channel [open $::env(CELL_TABLE) w]
puts $channel "instance\tmaster\tslack_ps\tleakage_nw\tstartpoint\tendpoint"
set traced 0
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $master] || ![string match *_ASAP7_75t_* $master]} continue
  set name [get_full_name $inst]

  set slack ""
  set worst_pin ""
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set pin_slack [get_property $pin slack_max]
    if {$pin_slack eq "" || $pin_slack eq "INF"} continue
    if {$slack eq "" || $pin_slack < $slack} {
      set slack $pin_slack
      set worst_pin $pin
    }
  }

  # an LVT cell that lies on no endpoint's worst path is traced on its own
  set start ""
  set end ""
  if {[dict exists $cell_path $name]} {
    lassign [dict get $cell_path $name] start end
  } elseif {$slack ne "" && [string match *_L $master]} {
    set path [lindex [find_timing_paths -through $worst_pin -path_delay max -group_path_count 1] 0]
    if {$path ne ""} {
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      incr traced
    }
  }

  set leakage [lindex [sta::instance_power $inst $scene] 2]
  puts $channel [format "%s\t%s\t%s\t%.4f\t%s\t%s" $name $master \
    [expr {$slack eq "" ? "none" : [format %.1f $slack]}] [expr {$leakage * 1e9}] $start $end]
}
close $channel
puts "cell table $::env(CELL_TABLE) written, $traced cells traced on their own, [llength $ends] endpoint paths"

# Procedures of the skew stage's OpenROAD sessions: slack, the clock path of a sink, threshold twins, and the port
# registers' spread as the clock check measures it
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


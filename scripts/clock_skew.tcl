# Clock insertion delay and skew of a layout, and the port registers' spread about the mean arrival
source [file join [file dirname [info script]] layout_timing.tcl]
set clock [get_clocks clk]
set limit [expr {$::env(CLOCK_SPREAD_PCT) / 100.0 * [get_property $clock period]}]

if {!$tree} {
  puts "clock: no tree in $::env(LAYOUT_DEF), so the clock is ideal, with no insertion delay, skew or spread"
  if {$::env(CLOCK_IDEAL) eq "report"} {
    exit 0
  }
  puts "FAIL clock tree missing"
  exit 1
}

# arrival at each register, midway between early and late
# Macros and clock gates are no sinks of the tree, so they stay out of the mean.
set arrival {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  dict set arrival [get_full_name $pin] [expr {($early + $late) / 2.0}]
}
set times [lsort -real [dict values $arrival]]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
puts [format "clock: %d registers, insertion delay %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
  [llength $times] [lindex $times 0] [lindex $times end] $mean [expr {[lindex $times end] - [lindex $times 0]}]]
report_clock_skew -digits 1

# registers on the functional ports' paths
set ports_in [get_ports {ch_axis_tvalid ch_axis_tdata* ch_axis_tuser* ch_axis_tlast bm_axis_tready}]
set ports_out [get_ports {ch_axis_tready bm_axis_tvalid bm_axis_tdata* bm_axis_tuser bm_axis_tlast}]
set port_cells {}
foreach path [find_timing_paths -from $ports_in -endpoint_path_count 1 -group_path_count 100000 -unique_paths_to_endpoint] {
  lappend port_cells [get_cells -of_objects [get_property $path endpoint]]
}
foreach path [find_timing_paths -to $ports_out -endpoint_path_count 1000 -group_path_count 100000] {
  lappend port_cells [get_cells -of_objects [get_property $path startpoint]]
}
set spread 0.0
set worst ""
set count 0
set seen {}
foreach cell $port_cells {
  foreach name [lsort -unique [lmap pin [get_pins -quiet -of_objects $cell] {get_full_name $pin}]] {
    if {![dict exists $arrival $name] || [dict exists $seen $name]} continue
    dict set seen $name 1
    incr count
    set gap [expr {abs([dict get $arrival $name] - $mean)}]
    if {$gap > $spread} {
      set spread $gap
      set worst $name
    }
  }
}
if {$count == 0} {
  puts "FAIL no port registers found"
  exit 1
}
set verdict [expr {$spread <= $limit ? "PASS" : "FAIL"}]
puts [format "%s clock_port_spread %.1f ps at %s over %d port registers, at most %.1f ps (%g%% of the period)" \
  $verdict $spread $worst $count $limit $::env(CLOCK_SPREAD_PCT)]
exit [expr {$spread <= $limit ? 0 : 1}]

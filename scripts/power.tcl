# Power of a layout at the slow corner for each load's activity, standard cells apart from the macros
source [file join [file dirname [info script]] layout_timing.tcl]
set out $::env(CHECK_OUT)
set macro_insts [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : ""}}] ""]
set macros [llength $macro_insts]

# macro bus pins
# The timer leaves out the internal power that the macro's Liberty view gives on its bus pins (addr_in and wd_in),
# so it is added here from each pin's activity and the largest energy per transition that the view gives the bus.
set channel [open $LIB_DIR/$MACRO_NAME.lib]
set liberty [read $channel]
close $channel
set bus_energy {}
set starts [regexp -all -indices -inline -line {^    (?:bus|pin)\(\w+\)} $liberty]
lappend starts [list [string length $liberty] [string length $liberty]]
for {set i 0} {$i < [llength $starts] - 1} {incr i} {
  set group [string range $liberty [lindex $starts $i 0] [expr {[lindex $starts $i+1 0] - 1}]]
  if {![regexp {^    bus\((\w+)\)} $group -> bus] || [set first [string first internal_power $group]] < 0} continue
  set energy {}
  foreach {match values} [regexp -all -inline {values\s*\(\s*"([^"]*)"\s*\)} [string range $group $first end]] {
    foreach value [split $values ,] {
      lappend energy [string trim $value]
    }
  }
  if {[llength $energy]} {
    dict set bus_energy $bus [tcl::mathfunc::max {*}$energy]
  }
}
foreach bus {addr_in wd_in} {
  if {![dict exists $bus_energy $bus]} {
    error "no internal power of bus $bus in $LIB_DIR/$MACRO_NAME.lib"
  }
}
puts "macro bus energy per transition (pJ): $bus_energy"

# each load
set power {}
foreach {load activity} $::env(POWER_ACTIVITY) {
  read_saif -scope $::env(POWER_SCOPE) $activity
  report_activity_annotation > $out/$load.annotation
  set text [read [set channel [open $out/$load.annotation]]]
  close $channel
  if {![regexp {saif\s+(\d+)} $text -> annotated] || ![regexp {unannotated\s+(\d+)} $text -> unannotated]} {
    error "no annotation counts for $load"
  }
  set share [expr {100.0 * $annotated / ($annotated + $unannotated)}]
  if {$share < 95.0} {
    error [format "activity of %s covers %.1f%% of the pins, less than 95%%" $load $share]
  }

  report_power -digits 5 > $out/$load.rpt
  set rows {}
  set text [read [set channel [open $out/$load.rpt]]]
  close $channel
  foreach line [split $text "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group total]} {
      dict set rows $group [expr {$total * 1e3}]
    }
  }
  if {[dict size $rows] != 6} {
    error "power report of $load has [dict size $rows] of its 6 rows"
  }
  set bus_power 0.0
  set bus_pins 0
  foreach name $macro_insts {
    dict for {bus energy} $bus_energy {
      foreach pin [get_pins -quiet "$name/$bus*"] {
        lassign [get_property $pin activity] density duty origin
        if {$origin ne "saif"} {
          error "activity of [get_full_name $pin] in $load comes from $origin, not the activity file"
        }
        set bus_power [expr {$bus_power + $density * $energy * 1e-12}]
        incr bus_pins
      }
    }
  }
  if {$bus_pins != $macros * 262} {
    error "found $bus_pins macro bus pins in $load, not [expr {$macros * 262}]"
  }
  dict set power $load cells [expr {[dict get $rows Total] - [dict get $rows Macro] - [dict get $rows Pad]}]
  dict set power $load macros [expr {[dict get $rows Macro] + $bus_power * 1e3}]
  dict set power $load macro_bus [expr {$bus_power * 1e3}]
  puts [format "power %-8s standard cells %7.3f mW (sequential %.3f, combinational %.3f, clock %.3f), macros %.3f mW\
    (%.3f from the timer, %.3f on the bus pins), activity on %.1f%% of pins" $load [dict get $power $load cells] \
    [dict get $rows Sequential] [dict get $rows Combinational] [dict get $rows Clock] [dict get $power $load macros] \
    [dict get $rows Macro] [dict get $power $load macro_bus] $share]
}

# ratios to full load
# Sign-off adds a fixed power to each macro for the grid, which is shown apart because it is the same at every load.
set full $::env(POWER_FULL)
set added [expr {$::env(POWER_MACRO_MW) * $macros}]
set failures 0
foreach {load limit basis} $::env(POWER_LIMITS) {
  set cells [expr {100.0 * [dict get $power $load cells] / [dict get $power $full cells]}]
  set with_macros [expr {100.0 * ([dict get $power $load cells] + [dict get $power $load macros]) /
                         ([dict get $power $full cells] + [dict get $power $full macros])}]
  set with_added [expr {100.0 * ([dict get $power $load cells] + [dict get $power $load macros] + $added) /
                        ([dict get $power $full cells] + [dict get $power $full macros] + $added)}]
  switch -- $basis {
    cells {
      set judged $cells
      set text [format "%.1f%% of %s in standard cells (at most %g%%), %.1f%% with the macros" $cells $full $limit $with_macros]
    }
    whole {
      set judged $with_macros
      set text [format "%.1f%% of %s with the macros (at most %g%%), %.1f%% in standard cells" $with_macros $full $limit $cells]
    }
    default {
      error "power limit of $load has basis '$basis', not cells or whole"
    }
  }
  set verdict [expr {$judged <= $limit ? "PASS" : "FAIL"}]
  if {$judged > $limit} {
    incr failures
  }
  puts [format "%s power_%s_ratio %s, %.1f%% with %.1f mW added for the macros" $verdict $load $text $with_added $added]
}
exit [expr {$failures ? 1 : 0}]

# Power of a layout at the slow corner for each load's activity, standard cells apart from the macros
source [file join [file dirname [info script]] layout_timing.tcl]
set out $::env(CHECK_OUT)
set macros [llength [lsearch -all -inline [lmap inst [$block getInsts] {[$inst getMaster] isBlock}] 1]]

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
  dict set power $load cells [expr {[dict get $rows Total] - [dict get $rows Macro] - [dict get $rows Pad]}]
  dict set power $load macros [dict get $rows Macro]
  puts [format "power %-8s standard cells %7.3f mW (sequential %.3f, combinational %.3f, clock %.3f), macros %.3f mW,\
    activity on %.1f%% of pins" $load [dict get $power $load cells] [dict get $rows Sequential] \
    [dict get $rows Combinational] [dict get $rows Clock] [dict get $rows Macro] $share]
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

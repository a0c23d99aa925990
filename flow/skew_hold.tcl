# Hold of the skew stage's moves at the fast corner, by OpenROAD in a session of its own, as sign-off times it
# Environment: SKEW_DEF (the ECO stage's layout), SKEW_SPEF (its parasitics), SKEW_MOVES (one move a line: cell,
# master, new master), SKEW_KEPT (the moves that keep hold), SKEW_HOLD_FLOOR (ps), and SKEW_CHECK_SPEF (the
# parasitics read again after the moves, SKEW_SPEF where it is unset).
source [file join [file dirname [info script]] settings.tcl]
set CORNERS {fast FF}
source [file join [file dirname [info script]] corners.tcl]
read_lef $TECH_LEF
foreach lef [concat $SC_LEFS $MACRO_LEFS] {
  read_lef $lef
}
read_def $::env(SKEW_DEF)
set ::clock_tree_built 1
read_sdc $SDC_FILE
set_propagated_clock [all_clocks]
read_spef $::env(SKEW_SPEF)

proc hold_ps {} {
  return [expr {[sta::worst_slack_cmd min] * 1e12}]
}
set start [hold_ps]
set floor [expr {min($start, $::env(SKEW_HOLD_FLOOR))}]
set channel [open $::env(SKEW_MOVES)]
set moves [split [string trim [read $channel]] \n]
close $channel
set kept {}
foreach move $moves {
  if {$move eq ""} continue
  lassign $move name master other
  replace_cell [get_cells $name] [lindex [get_lib_cells */$other] 0]
  set hold [hold_ps]
  if {$hold < $floor} {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
    puts [format "Skew hold: %s left out, hold %.1f ps under %.1f ps" $name $hold $floor]
  } else {
    lappend kept $move
  }
}

# The moves swap cells after the parasitics were read, so the wires are read again and must give the same hold.
# The stage leaves SKEW_CHECK_SPEF unset. It names other parasitics only to show that this check fails on them.
set incremental [hold_ps]
read_spef [expr {[info exists ::env(SKEW_CHECK_SPEF)] ? $::env(SKEW_CHECK_SPEF) : $::env(SKEW_SPEF)}]
set again [hold_ps]
if {abs($again - $incremental) > 0.1} {
  error [format "hold reads %.2f ps after the swaps and %.2f ps with the wires read again" $incremental $again]
}
puts [format "Skew hold: %d of %d moves kept, hold %.1f ps before and %.1f ps after at the fast corner" \
        [llength $kept] [llength $moves] $start $again]
set channel [open $::env(SKEW_KEPT) w]
foreach move $kept {
  puts $channel $move
}
close $channel

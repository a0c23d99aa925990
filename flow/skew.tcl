# Skew: the clock tree's cells take the threshold voltage that the worst paths need, judged on the routed wires
# The spine above the unit gates gives each unit its arrival through a chain of its own, matched to its target on
# global routes. On the routed wires, sinks come out some picoseconds from their targets, and units whose clocks
# share only the spine lose more to the derates than the tree builder's shared branches lost. This stage moves the
# clock of a path's launching or capturing register in place: a clock cell off the other end's clock path goes from
# RVT to its LVT twin to launch earlier, or from LVT to RVT to capture later. The twins share footprint and pins, so
# no wire moves, and the parasitics stay valid through every move.
# The layout is timed as sign-off times it: OpenROAD extracts the DEF (flow/extract.tcl), and OpenROAD sessions
# search the moves with both corners loaded (flow/skew_search.tcl), read hold again at the fast corner alone and
# leave out a move that takes it under the floor there (flow/skew_hold.tcl), and report the last figures at the
# slow corner (flow/skew_report.tcl). This session only writes the DEF and applies the kept moves.
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $NUM_CORES

source [file join [file dirname [info script]] corners.tcl]
read_db $RESULTS_DIR/eco/routed.odb

set block [ord::get_db_block]
set out $RESULTS_DIR/skew
file mkdir $out

# The smallest gain of setup that a move must bring to the worst path's endpoint, in ps, without lowering the worst
# setup slack of the design, the hold that a move may not go under at the fast corner unless it was already lower,
# the port registers' spread about the mean arrival that it may not pass (5.7 ps inside the clock check's 5% of the
# period, 41.7 ps at 833 ps), and the number of moves. A speed grade's settings may set the spread bound for its own
# period.
set SKEW_MIN_GAIN 0.3
set SKEW_HOLD_FLOOR 12.0
if {![info exists SKEW_SPREAD_BOUND]} {
  set SKEW_SPREAD_BOUND 36.0
}
set SKEW_MAX_MOVES 40
set SKEW_CANDIDATES 6

# parasitics of the routed wires, as sign-off extracts them
write_def $out/eco.def
set ::env(EXTRACT_DEF) $out/eco.def
set ::env(EXTRACT_SPEF) $out/routed.spef
exec openroad -no_init -no_splash -exit [file join [file dirname [info script]] extract.tcl] >& $out/extract.log
# the search
set ::env(SKEW_DEF) $out/eco.def
set ::env(SKEW_SPEF) $out/routed.spef
set ::env(SKEW_OUT) $out
foreach name {SKEW_MIN_GAIN SKEW_HOLD_FLOOR SKEW_SPREAD_BOUND SKEW_MAX_MOVES SKEW_CANDIDATES} {
  set ::env($name) [set $name]
}
exec openroad -no_init -no_splash -exit [file join [file dirname [info script]] skew_search.tcl] >& $out/search.log
puts [exec grep {^Skew} $out/search.log]
set channel [open $out/moves.txt]
set moves [lmap line [split [string trim [read $channel]] \n] {
  if {$line eq ""} continue
  set line
}]
close $channel

# hold at the fast corner, in a session of its own on the same wires: the moves are taken in their order, and one
# that takes hold under the floor, or under the layout's own hold where that is lower, is left out
set ::env(SKEW_DEF) $out/eco.def
set ::env(SKEW_SPEF) $out/routed.spef
set ::env(SKEW_MOVES) $out/moves.txt
set ::env(SKEW_KEPT) $out/kept.txt
set ::env(SKEW_HOLD_FLOOR) $SKEW_HOLD_FLOOR
exec openroad -no_init -no_splash -exit [file join [file dirname [info script]] skew_hold.tcl] >& $out/hold.log
set channel [open $out/kept.txt]
set kept [lmap line [split [string trim [read $channel]] \n] {
  if {$line eq ""} continue
  set line
}]
close $channel
puts [exec grep {^Skew hold} $out/hold.log]
foreach move $kept {
  lassign $move name master other
  replace_cell [get_cells $name] [lindex [get_lib_cells */$other] 0]
}
write_db $out/routed.odb

# last figures at the slow corner, by OpenROAD on the same wires with the kept moves, and with the constraints read
# after them, so that the port budgets count from the register that sign-off chooses
exec openroad -no_init -no_splash -exit [file join [file dirname [info script]] skew_report.tcl] >& $out/report.log
puts [exec grep {^Skew} $out/report.log]
file delete $out/eco.def

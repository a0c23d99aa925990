# Search of the skew stage, by OpenROAD with both corners loaded, on the parasitics of flow/extract.tcl
# Sign-off's timer is OpenSTA in OpenROAD. On the routed layouts of the spine, the router's timer read some nets'
# slews faster than it from the same parasitics, and a clock gate's enable path 10 ps better (run S5 of
# runs/skew-01.rst), so the moves are judged here. With both corners in one session, setup equals sign-off's and
# hold reads about 2 ps less, which errs on the safe side; flow/skew_hold.tcl reads hold again at the fast corner
# alone.
# Environment: SKEW_DEF (the ECO stage's layout), SKEW_SPEF (its parasitics), SKEW_OUT (the stage's folder), and the
# limits SKEW_MIN_GAIN, SKEW_HOLD_FLOOR, SKEW_SPREAD_BOUND, SKEW_MAX_MOVES and SKEW_CANDIDATES (ps, or counts).
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] families.tcl]
set_thread_count $NUM_CORES
source [file join [file dirname [info script]] corners.tcl]
read_lef $TECH_LEF
foreach lef [concat $SC_LEFS $MACRO_LEFS] {
  read_lef $lef
}
read_def $::env(SKEW_DEF)
set ::clock_tree_built 1
read_sdc $SDC_FILE
set port_clock [at_mean_arrival clk]
set_propagated_clock [all_clocks]
read_spef $::env(SKEW_SPEF)
set block [ord::get_db_block]
set out $::env(SKEW_OUT)
foreach name {SKEW_MIN_GAIN SKEW_HOLD_FLOOR SKEW_SPREAD_BOUND SKEW_MAX_MOVES SKEW_CANDIDATES} {
  set $name $::env($name)
}
# The timer keeps the wires' parasitics through a cell swap (flow/skew_hold.tcl checks it).
proc read_wires {} {
}

source [file join [file dirname [info script]] skew_procs.tcl]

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
  # A path found before a swap is not read after it.
  set start_name [get_full_name [get_property $path startpoint]]
  set end_name [get_full_name [get_property $path endpoint]]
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
      set best [list $candidate $new_setup $new_spread $new_end $new_hold]
    }
  }
  if {$best eq {}} {
    puts [format "Skew: no move gains on %s -> %s (%.1f ps)" $start_name $end_name $setup]
    break
  }
  lassign $best candidate new_setup new_spread new_end new_hold
  lassign $candidate name other master
  replace_cell [get_cells $name] $other
  dict set tried $name 1
  read_wires
  puts [format "Skew move %d: %s %s -> %s, path %.1f -> %.1f ps, setup %.1f -> %.1f ps, hold %.1f ps, spread %.1f ps, on %s -> %s" \
          [expr {$move + 1}] $name [get_name $master] [get_name $other] $end_slack $new_end $setup $new_setup \
          $new_hold $new_spread \
          $start_name $end_name]
  lappend moves [list $name [get_name $master] [get_name $other]]
  set setup $new_setup
  set hold $new_hold
  set spread $new_spread
}

set channel [open $out/moves.txt w]
foreach move $moves {
  puts $channel [join $move " "]
}
close $channel
puts [format "Skew search: %d moves, setup %.1f ps, hold %.1f ps with both corners loaded" [llength $moves] [setup_ps] \
        [hold_ps]]

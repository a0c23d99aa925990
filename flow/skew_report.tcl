# Last figures of the skew stage, by OpenROAD at the slow corner: worst setup, the two kinds of path of
# flow/families.tcl, the reset synchronizer's arrivals and the port registers' spread, with the kept moves
# Environment: SKEW_DEF (the ECO stage's layout), SKEW_SPEF (its parasitics), SKEW_KEPT (the kept moves), SKEW_OUT.
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] families.tcl]
set_thread_count $NUM_CORES
set CORNERS {slow SS}
source [file join [file dirname [info script]] corners.tcl]
read_lef $TECH_LEF
foreach lef [concat $SC_LEFS $MACRO_LEFS] {
  read_lef $lef
}
read_def $::env(SKEW_DEF)
set channel [open $::env(SKEW_KEPT)]
set kept [lmap line [split [string trim [read $channel]] \n] {
  if {$line eq ""} continue
  set line
}]
close $channel
foreach move $kept {
  lassign $move name master other
  replace_cell [get_cells $name] [lindex [get_lib_cells */$other] 0]
}
set ::clock_tree_built 1
read_sdc $SDC_FILE
set_propagated_clock [all_clocks]
read_spef $::env(SKEW_SPEF)
set block [ord::get_db_block]
set out $::env(SKEW_OUT)
source [file join [file dirname [info script]] skew_procs.tcl]

set mean [mean_arrival]
set spread [spread_ps $mean]
foreach pin [get_pins u_reset_sync.*/CLK] {
  puts [format "Skew: %s %.1f ps from the mean arrival, %s" [get_full_name $pin] [expr {[mid_arrival $pin] - $mean}] \
          [expr {[get_full_name $pin] in $port_pins ? "a port register" : "not a port register"}]]
}
report_clock_families $out/families.rpt "after the skew stage"
puts [format "Skew end: %d moves kept, setup %.1f ps at the slow corner, port spread %.1f ps, mean arrival %.1f ps" \
        [llength $kept] [setup_ps] $spread $mean]
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance} -digits 1 -format full_clock_expanded \
  > $out/setup.rpt

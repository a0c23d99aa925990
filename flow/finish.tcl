# Finish: fill, supply connections, final checks, final database and DEF, then timing on extracted wires
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] reports.tcl]
set_thread_count $NUM_CORES

source [file join [file dirname [info script]] corners.tcl]
read_db $RESULTS_DIR/skew/routed.odb
set ::clock_tree_built 1
read_sdc $SDC_FILE
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set out $RESULTS_DIR/route

# fill
# Every gap in the rows gets a filler of its row's threshold voltage, so that wells and implants run unbroken
# between taps. Decap cells go first, as the widest fill, which keeps the fill to about 84,000 cells where one-
# and two-site fillers alone took 443,000. Their M1 lies inside the cell, and the check below holds it against
# the wires.
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*
                  FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect

# final checks
check_placement
check_power_grid -net VDD
check_power_grid -net VSS
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
check_antennas -report_file $out/antenna.rpt
set antenna_nets [ant::antenna_violation_count]
drt::check_drc -output_file $out/drc.rpt
set channel [open $out/drc.rpt]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "Final checks: $antenna_nets antenna nets, $markers router markers"
if {$antenna_nets || $markers} {
  error "the routed design has $antenna_nets antenna nets and $markers router markers"
}

# The database and DEF are written before any extraction, which would drop the router's patches.
write_db $out/$DESIGN_NAME.odb
write_def $out/$DESIGN_NAME.def
write_verilog $out/$DESIGN_NAME.v

# timing on extracted wires
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $out/$DESIGN_NAME.spef
read_spef $out/$DESIGN_NAME.spef
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

# worst path of each loop stage
report_loop_stages $out/loop_stages.rpt

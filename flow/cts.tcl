# Clock tree: trunk from the west pin to the centre of the band, balanced tree below it, then timing repair
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $NUM_CORES

source [file join [file dirname [info script]] corners.tcl]
read_db $RESULTS_DIR/place/$DESIGN_NAME.odb
read_sdc $SDC_FILE
source $SET_RC_TCL
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $RESULTS_DIR/cts
file mkdir $out

# port buffers
# Every port that switches gets a buffer of its own, which later repairs keep. After placement, a few inputs and
# outputs still met logic directly.
buffer_ports

# clock wires
# The upper clock nets are routed on M4 to M7, so they are estimated as M5, whose resistance is well under the
# platform's clock estimate.
set_wire_rc -clock -layer M5

# trunk
# The clock pin sits halfway up the west edge, level with the middle of the logic band. A line of buffers carries
# the clock east along that height to the centre of the core, from where the tree below is balanced. The trunk
# buffers are kept as placed, so the tree builder adds to the trunk but does not take it apart.
set clock_buffer BUFx12f_ASAP7_75t_R
set trunk_spacing 110.0
set clock_pin [$block findBTerm clk]
set pin_box [$clock_pin getBBox]
set trunk_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set core_box [$block getCoreArea]
set trunk_end [expr {([$core_box xMin] + [$core_box xMax]) / 2.0 / $dbu}]
set trunk_start [expr {[$core_box xMin] / double($dbu)}]
set trunk_buffers [expr {int(ceil(($trunk_end - $trunk_start) / $trunk_spacing)) + 1}]
set net [$clock_pin getNet]
for {set i 0} {$i < $trunk_buffers} {incr i} {
  set x [expr {$trunk_start + ($trunk_end - $trunk_start) * $i / ($trunk_buffers - 1)}]
  set buffer [insert_buffer -buffer_cell $clock_buffer -net [$net getName] -location [list $x $trunk_y] \
                -buffer_name clock_trunk_$i -net_name clock_trunk_$i]
  set net [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet]
}
set_dont_touch [get_cells clock_trunk_*]
detailed_placement
puts [format "Clock trunk: %d buffers from x = %.2f to %.2f um at y = %.2f um" \
        $trunk_buffers $trunk_start $trunk_end $trunk_y]

# balanced tree
# Every unit gates its registers, and a gate that drives a whole unit sits far above its registers in the tree, so
# its enable path loses the delay of the tree below it. CTS_ARGS lets the tree builder copy such gates near their
# register clusters, which gives that delay back to the enable paths. The smaller buffers serve the lightly loaded
# branches.
set cts_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
clock_tree_synthesis -buf_list $CLOCK_TREE_BUFFERS -root_buf $clock_buffer {*}$cts_args
unset_dont_touch [get_cells clock_trunk_*]

# constraints again on the propagated clock
# The port budgets now count from the register nearest the mean clock arrival.
set ::clock_tree_built 1
read_sdc $SDC_FILE
set_propagated_clock [all_clocks]

# repair at the slow and fast corners
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
# REPAIR_DESIGN_ARGS can take the nets of ports under case analysis into the repair. scan_en is held in
# function, but it drives every scan flop and clock gate and needs its buffer tree all the same.
set repair_design_args [expr {[info exists ::env(REPAIR_DESIGN_ARGS)] ? $::env(REPAIR_DESIGN_ARGS) : ""}]
repair_design {*}$repair_design_args
repair_timing -setup -skip_pin_swap
repair_timing -hold
detailed_placement
check_placement

write_db $out/$DESIGN_NAME.odb
write_def $out/$DESIGN_NAME.def

# reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_cts -out_file $out/cts.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

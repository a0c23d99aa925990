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

# unit gates at their registers
set CLOCK_GATE_ENABLE_MARGIN 60.0
set CLOCK_GATE_SPAN_MAX 150.0
# The gates on the trunk's last net are the unit gates. Each is kept whole and placed at the centre of the
# registers and macro gates below it, so that the tree above the gates is only the trunk and a few branches, and
# each unit's own tree starts where its registers lie. With no work pending, only that part runs. A gate whose
# registers spread wider than CLOCK_GATE_SPAN_MAX (the decode core's and the load unit's) is placed but left free, so
# that the tree builder may copy it near each cluster: kept whole, its tree crossed the band and added about 40 ps of
# insertion delay.
proc clock_leaves {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [$inst findITerm GCLK]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      set below [$output getNet]
      set macro_gate [expr {[llength [$below getITerms]] == 2}]
      foreach load [$below getITerms] {
        if {[$load isInputSignal] && ![string match fakeram* [[[$load getInst] getMaster] getName]]} {
          set macro_gate 0
        }
      }
      if {!$macro_gate} {
        lappend leaves {*}[clock_leaves $below]
        continue
      }
    }
    lappend leaves [$inst getLocation]
  }
  return $leaves
}
set band_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax])}]
  }
}
set unit_gates {}
foreach iterm [$net getITerms] {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set leaves [clock_leaves [[$inst findITerm GCLK] getNet]]
  set x 0
  set y 0
  foreach leaf $leaves {
    incr x [lindex $leaf 0]
    incr y [lindex $leaf 1]
  }
  set xs [lsort -integer [lmap leaf $leaves {lindex $leaf 0}]]
  set span [expr {([lindex $xs end] - [lindex $xs 0]) / double($dbu)}]
  set x [expr {$x / [llength $leaves]}]
  set y [expr {max($y / [llength $leaves], $band_bottom)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if {$span > $CLOCK_GATE_SPAN_MAX} {
    puts [format "Unit gate %s: registers over %.0f um, copies allowed" [$inst getName] $span]
  } else {
    $inst setDoNotTouch 1
    lappend unit_gates $inst
  }
  puts [format "Unit gate %s: %d leaves, placed at (%.1f, %.1f) um" [$inst getName] [llength $leaves] \
          [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
detailed_placement

# balanced tree
# A gate below a unit gate sits far above its registers in the tree, so its enable path loses the delay of the
# tree below it. CTS_ARGS lets the tree builder copy such gates near their register clusters, which gives that delay
# back to the enable paths. The smaller buffers serve the lightly loaded branches.
set cts_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
clock_tree_synthesis -buf_list $CLOCK_TREE_BUFFERS -root_buf $clock_buffer {*}$cts_args
unset_dont_touch [get_cells clock_trunk_*]
foreach inst $unit_gates {
  $inst setDoNotTouch 0
}

# constraints again on the propagated clock
# The port budgets now count from the register nearest the mean clock arrival.
set ::clock_tree_built 1
read_sdc $SDC_FILE
set_propagated_clock [all_clocks]

# delay below the unit gates
# A small unit needs as much delay up to its registers as the decode core, and the tree builder puts that delay in
# a chain of buffers above the unit's gate, which runs in every cycle. Where a gate's enable has the slack, the
# lower buffers of its chain go below the gate, next to it: its registers keep their arrival, and the buffers stop
# with the unit. The enable loses the delay moved, and keeps CLOCK_GATE_ENABLE_MARGIN of slack.
estimate_parasitics -placement
proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 [get_pins $pin]}
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "no rising clock arrival at $pin"
  }
  return $late
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
set moved_buffers 0
foreach gate $unit_gates {
  set name [$gate getName]
  set path [lindex [find_timing_paths -to [get_pins $name/ENA] -path_delay max] 0]
  if {$path eq ""} continue
  set budget [expr {[get_property $path slack] - $CLOCK_GATE_ENABLE_MARGIN}]
  set gate_arrival [clock_arrival $name/CLK]

  # the buffers that feed this gate alone, from the gate up
  set chain {}
  set net [[$gate findITerm CLK] getNet]
  while {[llength [$net getITerms]] == 2} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] ||
        [string match clock_trunk_* [$driver getName]]} break
    set input [$driver findITerm A]
    if {$gate_arrival - [clock_arrival [$driver getName]/A] > $budget} break
    lappend chain $driver
    set net [$input getNet]
  }
  if {$chain eq {}} continue

  # the chain moves below the gate: gate fed from above the chain, chain fed by the gate
  set top [lindex $chain end]
  set above [[$top findITerm A] getNet]
  set chain_output [[[lindex $chain 0] findITerm Y] getNet]
  set gated [[$gate findITerm GCLK] getNet]
  set loads [lmap iterm [$gated getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $above
  [$top findITerm A] disconnect
  [$top findITerm A] connect $gated
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $chain_output
  }
  set location [$gate getLocation]
  foreach buffer $chain {
    $buffer setLocation {*}$location
  }
  incr moved_buffers [llength $chain]
  puts [format "Unit gate %s: %d buffers moved below it, %.1f ps of %.1f ps enable budget" $name [llength $chain] \
          [expr {$gate_arrival - [clock_arrival $name/CLK]}] $budget]
}
puts "Delay below the unit gates: $moved_buffers buffers moved"
detailed_placement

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

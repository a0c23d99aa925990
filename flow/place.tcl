# Placement: scan chains by location, timing-driven global placement, repairs and legal placement
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] reports.tcl]
set_thread_count $NUM_CORES

foreach lib $SLOW_LIB_FILES {
  read_liberty $lib
}
read_db $RESULTS_DIR/grid/$DESIGN_NAME.odb
read_sdc $SDC_FILE
source $SET_RC_TCL
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]
set out $RESULTS_DIR/place
file mkdir $out

# first placement, to find where the flops lie
global_placement -timing_driven -density $PLACE_DENSITY

# scan chains by location
# The flops are cut into as many horizontal bands as there are chains, each band holding the same number. A chain
# runs east along the lower half of its band and back west along the upper half, so both its ends lie near its
# pins on the west edge.
# Placement may already have resized the scan flops, so they are found by their scan input.
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flop_count [llength $flops]
if {$flop_count > $SCAN_CHAINS * $SCAN_CHAIN_LENGTH_MAX} {
  error "$flop_count flops do not fit into $SCAN_CHAINS chains of $SCAN_CHAIN_LENGTH_MAX"
}
set flops [lsort -integer -index 2 $flops]

# The synchronizer's first stage samples the reset pin, and a chain must not end on it.
set reset_net [[$block findBTerm $RESET_PORT] getNet]
set first_stage {}
foreach iterm [$reset_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] findMTerm SI] ne "NULL"} {
    set first_stage [$iterm getInst]
  }
}
if {$first_stage eq ""} {
  error "no flop samples $RESET_PORT"
}

# Nor may a chain end on a port register, whose output would then also carry the scan-out gate and its wire to the
# west edge. Such a flop reaches an output port through buffers and inverters.
proc drives_output {net depth} {
  if {$net eq "NULL" || $depth > 8} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set cell [lindex [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]] 0]
    if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [drives_output [$output getNet] [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}
proc port_register {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [drives_output [$iterm getNet] 0]} {
      return 1
    }
  }
  return 0
}

set gate_master [$db findMaster $SCAN_OUT_GATE]
set buffer_master [$db findMaster $SCAN_OUT_BUFFER]
set scan_enable_net [[$block findBTerm $SCAN_ENABLE_PORT] getNet]
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
  set band [lrange $flops [expr {$chain * $flop_count / $SCAN_CHAINS}] [expr {($chain + 1) * $flop_count / $SCAN_CHAINS - 1}]]
  set half [expr {[llength $band] / 2}]
  set order [concat [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]] \
                    [lsort -integer -decreasing -index 1 [lrange $band $half end]]]
  set order [lmap entry $order {lindex $entry 0}]

  # the last flop that may end the chain goes to the end
  set last [llength $order]
  while {[incr last -1] > 0} {
    set flop [lindex $order $last]
    if {$flop ne $first_stage && ![port_register $flop]} break
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  # scan input
  set scan_in [$block findBTerm "$SCAN_IN_PORT\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "$SCAN_IN_PORT\[$chain\]"]
    $scan_in connect $net
  }
  [[lindex $order 0] findITerm SI] connect $net

  # flop to flop, from the inverted output
  for {set i 1} {$i < [llength $order]} {incr i} {
    set previous [[lindex $order [expr {$i - 1}]] findITerm QN]
    set net [$previous getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_$i"]
      $previous connect $net
    }
    [[lindex $order $i] findITerm SI] connect $net
  }

  # scan output: the constant that synthesis left on the port gives way to a gate and a buffer from the last flop
  # scan_en holds each scan output low in function, so that the port is known from reset on and does not toggle
  # with the check array's data.
  set scan_out [$block findBTerm "$SCAN_OUT_PORT\[$chain\]"]
  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set inputs [lmap input [$driver getITerms] {expr {[$input isInputSignal] ? [$input getNet] : "NULL"}}]
    odb::dbInst_destroy $driver
    foreach net $inputs {
      if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
      set tie [[lindex [$net getITerms] 0] getInst]
      if {[string match $TIE_CELL_PATTERN [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
      }
    }
  }
  set last [[lindex $order end] findITerm QN]
  set last_net [$last getNet]
  if {$last_net eq "NULL"} {
    set last_net [odb::dbNet_create $block "scan_chain_${chain}_end"]
    $last connect $last_net
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm A] connect $last_net
  [$gate findITerm B] connect $scan_enable_net
  [$gate findITerm Y] connect $gated_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $out_net
  set box [[lindex $order end] getBBox]
  foreach cell [list $gate $buffer] {
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
  }

  puts "Scan chain $chain: [llength $order] flops"
}

# scan enable port buffer
# Sign-off times scan_en in shift and wants a buffer between the port and its logic. The functional constraints
# hold the port constant, so the repairs would not add one.
set enable_buffer [odb::dbInst_create $block [$db findMaster $SCAN_ENABLE_BUFFER] scan_enable_buffer]
set enable_loads [$scan_enable_net getITerms]
set enable_tree [odb::dbNet_create $block scan_enable_tree]
foreach iterm $enable_loads {
  $iterm disconnect
  $iterm connect $enable_tree
}
[$enable_buffer findITerm A] connect $scan_enable_net
[$enable_buffer findITerm Y] connect $enable_tree
set pin_box [[lindex [[$block findBTerm $SCAN_ENABLE_PORT] getBPins] 0] getBBox]
$enable_buffer setLocation [expr {[$pin_box xMax] + $dbu}] [$pin_box yMin]
$enable_buffer setPlacementStatus PLACED
global_connect

# timing-driven placement from the first placement
global_placement -timing_driven -incremental -density $PLACE_DENSITY

# spare cells on their grid, ahead of the repairs and the legal placement
source [file join [file dirname [info script]] spares.tcl]

# repairs and legal placement
# Setup repair sizes and buffers the late paths, mostly control fanout and wires across the decode core, and
# keeps the logic and its pin order, so the placed netlist stays easy to prove equal to the RTL.
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
improve_placement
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

write_db $out/$DESIGN_NAME.odb
write_def $out/$DESIGN_NAME.def
write_verilog $out/$DESIGN_NAME.v

# reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

# worst path of each loop stage
report_loop_stages $out/loop_stages.rpt

# congestion from a trial route, which is not saved
global_route -allow_congestion -verbose

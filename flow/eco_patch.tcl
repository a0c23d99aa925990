# Functional ECO: the patched RTL's changed cones brought into the frozen release's final database
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $NUM_CORES

source [file join [file dirname [info script]] corners.tcl]
read_db $::env(ECO_START_ODB)
set ::clock_tree_built 1
read_sdc $SDC_FILE
set_propagated_clock [all_clocks]
source $SET_RC_TCL
set_wire_rc -clock -layer M5
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock M4-$MAX_ROUTING_LAYER

set out $::env(ECO_OUT)
set stage $out/stage
file mkdir $out/route $stage
source $::env(ECO_CONES)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# start state
set start_places [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set start_places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
}
puts "eco: [dict size $start_places] cells other than fill at the start"

remove_fillers
global_route -start_incremental

# cone leaves
# A leaf is a register output, a port or a net of the frozen netlist that the cone takes as it is. A register output
# may reach the cone's end through buffers that the layout added, such as the reset's tree, so the leaf takes the net
# of that tree whose driver lies nearest to the changed registers.
proc buffer_nets {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return $nets
}
proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getLocation] }
  }
  return ""
}
set xs {}
set ys {}
foreach output $eco_outputs {
  lassign [[$block findInst [lindex $output 0]] getLocation] x y
  lappend xs $x
  lappend ys $y
}
set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
set leaf_nets [dict create]
foreach leaf $eco_leaves {
  lassign $leaf name kind first second third
  switch $kind {
    register {
      set inst [$block findInst $first]
      if {$inst eq "NULL"} { error "leaf register $first is not in the layout" }
      set root [[$inst findITerm $second] getNet]
      set net $root
      set best ""
      foreach candidate [buffer_nets $root] {
        lassign [net_driver_location $candidate] x y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set net $candidate
        }
      }
      if {$net ne $root} {
        puts "eco: leaf $first/$second taken from [$net getName], behind [$root getName]"
      }
    }
    port {
      set net [[$block findBTerm $first] getNet]
    }
    net {
      set net [$block findNet $first]
      if {$net eq "NULL"} { error "leaf net $first is not in the layout" }
      set driver [lindex [lmap iterm [$net getITerms] {
        expr {[$iterm isOutputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
      }] 0]
      if {$driver ne "$second/$third"} { error "leaf net $first is driven by $driver in the layout, not $second/$third" }
    }
    default {
      error "leaf $name of kind $kind is not handled"
    }
  }
  if {$net eq "NULL"} { error "leaf $name ($kind $first $second) has no net in the layout" }
  dict set leaf_nets $name $net
}

# slack of the paths through the cone's leaves, before the change
estimate_parasitics -placement
# The loads that each leaf net has at the start stand for the paths that were there before the change.
proc pin_object {iterm} {
  return [get_pins "[string map {\\ \\\\} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
}
set leaf_loads [dict create]
foreach leaf $eco_leaves {
  set net [dict get $leaf_nets [lindex $leaf 0]]
  dict set leaf_loads [$net getName] [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}
proc leaf_slacks {} {
  global leaf_loads
  set slacks [dict create]
  dict for {name loads} $leaf_loads {
    set worst 1e9
    foreach iterm $loads {
      if {[catch {$iterm getInst}]} continue
      set slack [get_property [pin_object $iterm] slack_max]
      if {$slack ne "INF" && $slack < $worst} { set worst $slack }
    }
    dict set slacks $name $worst
  }
  return $slacks
}
set leaf_before [leaf_slacks]

# new cells and nets
proc eco_net {name} {
  global leaf_nets block
  if {[dict exists $leaf_nets $name]} {
    return [dict get $leaf_nets $name]
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

set added {}
foreach cell $eco_cells {
  lassign $cell name master pins
  set cell_master [$db findMaster $master]
  if {$cell_master eq "NULL"} { error "cell $name: no master $master" }
  set inst [odb::dbInst_create $block $cell_master $name]
  if {$inst eq "NULL"} { error "cell $name of $master could not be created" }
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [eco_net $net]
  }
  lappend added $inst
}

# changed register pins
set touched_nets {}
set old_nets {}
foreach output $eco_outputs {
  lassign $output inst_name pin net_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend old_nets $old
    $iterm disconnect
  }
  $iterm connect [eco_net $net_name]
}

# gates left dead
# Only the old cones are swept: a gate goes when none of its outputs has a load, and its inputs are looked at next.
proc net_has_load {net} {
  if {[llength [$net getBTerms]]} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 1 }
  }
  return 0
}
set removed {}
set work $old_nets
while {[llength $work]} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  if {[catch {$net getName}] || [net_has_load $net]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} continue
  set master [$driver getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$master isSequential]
      || [string match ICG* [$master getName]] || [string match TAPCELL* [$master getName]]} continue
  set live 0
  set inputs {}
  foreach iterm [$driver getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$iterm isSpecial]} continue
    if {[$iterm isOutputSignal] && [net_has_load $pin_net]} { set live 1 }
    if {[$iterm isInputSignal]} { lappend inputs $pin_net }
  }
  if {$live} continue
  lappend removed [list [$driver getName] [$master getName]]
  foreach iterm [$driver getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net ne "NULL" && ![$iterm isSpecial] && [$iterm isOutputSignal]} {
      $iterm disconnect
      if {[llength [$pin_net getITerms]] == 0 && [llength [$pin_net getBTerms]] == 0} {
        odb::dbNet_destroy $pin_net
      }
    }
  }
  odb::dbInst_destroy $driver
  foreach pin_net $inputs {
    lappend touched_nets $pin_net
    lappend work $pin_net
  }
}
global_connect

# placement
# Each new cell starts at the mean of the pins it reaches on cells that were already placed, then at the mean of its
# placed neighbours, and is legalized with every start cell locked.
proc cell_target {inst placed} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial]} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![dict exists $placed [$other_inst getName]]} continue
      lassign [dict get $placed [$other_inst getName]] x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {![llength $xs]} { return "" }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
               [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}
set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "NONE" && [$inst getPlacementStatus] ne "UNPLACED"} {
    dict set placed [$inst getName] [$inst getLocation]
  }
}
set pending $added
for {set round 0} {[llength $pending] && $round < 10} {incr round} {
  set next {}
  foreach inst $pending {
    set target [cell_target $inst $placed]
    if {$target eq ""} {
      lappend next $inst
      continue
    }
    $inst setLocation {*}$target
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] $target
  }
  set pending $next
}
if {[llength $pending]} { error "[llength $pending] new cells reach no placed cell" }

set targets [dict create]
foreach inst $added {
  dict set targets [$inst getName] [$inst getLocation]
}
set start_status [dict create]
foreach inst [$block getInsts] {
  if {$inst in $added} continue
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {name status} $start_status {
  [$block findInst $name] setPlacementStatus $status
}
check_placement

# isolation of far loads
# A register output whose new loads lie far from it would drive their wire as well as its own paths, which lost up
# to 70 ps so, so a buffer beside the register takes the new loads.
set isolate_distance [expr {round(20.0 * $dbu)}]
set isolated 0
foreach leaf $eco_leaves {
  lassign $leaf name kind
  if {$kind ne "register"} continue
  set net [dict get $leaf_nets $name]
  set driver ""
  set far 0
  set new_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] ni $added} continue
    lappend new_loads $iterm
    lassign [[$iterm getInst] getLocation] x y
    lassign [$driver getLocation] dx dy
    if {abs($x - $dx) + abs($y - $dy) > $isolate_distance} { set far 1 }
  }
  if {!$far} continue
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] eco_isolate_$isolated]
  set buffered [odb::dbNet_create $block eco_isolate_net_$isolated]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  lappend added $buffer
  dict set targets [$buffer getName] [$driver getLocation]
  puts "eco: [llength $new_loads] new loads of [$net getName] behind buffer [$buffer getName]"
  incr isolated
}
global_connect

# repair of the change alone
# Synthesis sized the new cells without wires, and the address decode spans about 90 um, so the new nets are
# repaired for slew, load and timing. Every other cell and net is held, so nothing else is resized or buffered.
estimate_parasitics -placement
set changed_nets [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} { dict set changed_nets [$net getName] 1 }
  }
}
# The isolation buffers are held too, or the repair takes them out again.
set held_cells [lmap inst [$block getInsts] {
  expr {$inst in $added && ![string match eco_isolate_* [$inst getName]] ? [continue] : [$inst getName]}
}]
set held_nets [lmap net [$block getNets] {
  expr {[$net isSpecial] || [dict exists $changed_nets [$net getName]] ? [continue] : [$net getName]}
}]
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets $held_nets]
set before [llength [$block getInsts]]
if {[info exists ::env(ECO_PATCH_REPAIR_TCL)]} {
  source $::env(ECO_PATCH_REPAIR_TCL)
} else {
  repair_design
  repair_timing -setup -skip_pin_swap
  repair_timing -hold
}
unset_dont_touch [get_cells $held_cells]
unset_dont_touch [get_nets $held_nets]
set added {}
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
  lappend added $inst
  if {![dict exists $targets [$inst getName]]} { dict set targets [$inst getName] [$inst getLocation] }
}
puts "eco: repair added [expr {[llength [$block getInsts]] - $before}] cells"
dict for {name status} $start_status {
  [$block findInst $name] setPlacementStatus LOCKED
}
detailed_placement
dict for {name status} $start_status {
  [$block findInst $name] setPlacementStatus $status
}
check_placement

# the change at placement
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [concat [$inst getLocation] [$inst getOrient]] ne [dict get $start_places $name]} {
    incr moved
  }
}
set report [open $stage/placement.rpt w]
puts $report "cells added [llength $added], removed [llength $removed], start cells moved $moved"
foreach inst $added {
  lassign [dict get $targets [$inst getName]] tx ty
  lassign [$inst getLocation] x y
  puts $report [format "added %-14s %-24s at %8.3f %8.3f, %.3f um from its target" [$inst getName] \
    [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [expr {(abs($x - $tx) + abs($y - $ty)) / double($dbu)}]]
}
foreach item $removed {
  puts $report "removed [lindex $item 0] [lindex $item 1]"
}
close $report
puts "eco: [llength $added] cells added, [llength $removed] removed, $moved start cells moved"
if {$moved} { error "$moved start cells moved in legalization" }

# Paths through the leaves' nets, which the new loads slow down
set leaf_after [leaf_slacks]
dict for {name before} $leaf_before {
  puts [format "eco: leaf net %s, paths through its start loads: setup %.1f ps before, %.1f ps after" $name $before \
    [dict get $leaf_after $name]]
}

set through [get_cells [lmap inst $added { $inst getName }]]
report_checks -path_delay max -through $through -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
  > $stage/placed_setup.rpt
report_checks -path_delay min -through $through -group_path_count 5 -digits 1 > $stage/placed_hold.rpt
foreach output $eco_outputs {
  lassign $output inst_name pin
  set pin_object [get_pins "[string map {\\ \\\\} $inst_name]/$pin"]
  puts [format "eco: placed %s/%s setup %.1f ps hold %.1f ps" $inst_name $pin \
    [get_property $pin_object slack_max] [get_property $pin_object slack_min]]
}
write_db $stage/placed.odb

# routing of the changed nets
# The nets that gained or lost pins keep their wires, and the router takes up from the parts that still serve. Taking
# the whole wire of the long reset and address nets away moved more wire and cost 0.6 ps more setup elsewhere.
set rerouted [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} { dict set rerouted [$net getName] $net }
  }
}
foreach net [concat $touched_nets $old_nets] {
  if {![catch {$net getName}]} { dict set rerouted [$net getName] $net }
}
foreach output $eco_outputs {
  lassign $output inst_name pin
  set net [[[$block findInst $inst_name] findITerm $pin] getNet]
  dict set rerouted [$net getName] $net
}
puts "eco: [dict size $rerouted] nets to route again"
global_route -end_incremental -congestion_report_file $stage/congestion.rpt

set route_args [expr {[info exists ::env(DETAILED_ROUTE_ARGS)] ? $::env(DETAILED_ROUTE_ARGS) : ""}]
# The router moves wires of other nets to make way, so every other net's wiring is fixed, but for nets whose wires
# cross a new cell's box: those may stand in the way of the new pins, and with all of them fixed three pins had no
# access. Clock wires stay fixed in any case.
set free $rerouted
set boxes {}
foreach inst $added {
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# the clock network, from the clock port through buffers, inverters and clock gates
set clock_nets [dict create]
set work [list [[$block findBTerm clk] getNet]]
while {[llength $work]} {
  set net [lindex $work end]
  set work [lrange $work 0 end-1]
  if {[dict exists $clock_nets [$net getName]]} continue
  dict set clock_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} continue
    set master [[$iterm getInst] getMaster]
    if {![regexp {^(BUF|INV|ICG|CKINV)} [$master getName]]} continue
    if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend work [$output getNet] }
    }
  }
}
puts "eco: [dict size $clock_nets] clock nets stay fixed"
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $free [$net getName]]
      || [dict exists $clock_nets [$net getName]]} continue
  set wire_box [[$net getWire] getBBox]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {[$wire_box xMax] < $x0 || [$wire_box xMin] > $x1 || [$wire_box yMax] < $y0 || [$wire_box yMin] > $y1} continue
    dict set free [$net getName] $net
    break
  }
}
set held_nets [lmap net [$block getNets] {
  expr {[$net isSpecial] || [dict exists $free [$net getName]] || [$net getWire] eq "NULL" ? [continue] : $net}
}]
puts "eco: [dict size $free] nets free to route, [llength $held_nets] fixed"
foreach net $held_nets { $net setWireType FIXED }
detailed_route -output_drc $stage/route_drc.rpt -droute_end_iter 64 -verbose 1 {*}$route_args
foreach net $held_nets { $net setWireType ROUTED }

# fill, as the finish stage places it
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*
                  FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect

# final checks
check_placement
check_antennas -report_file $stage/antenna.rpt
set antenna_nets [ant::antenna_violation_count]
drt::check_drc -output_file $stage/drc.rpt
set channel [open $stage/drc.rpt]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "eco: final checks: $antenna_nets antenna nets, $markers router markers"
if {$antenna_nets || $markers} {
  error "the changed layout has $antenna_nets antenna nets and $markers router markers"
}

write_db $out/route/$DESIGN_NAME.odb
write_def $out/route/$DESIGN_NAME.def
write_verilog $out/route/$DESIGN_NAME.v
set report [open $stage/nets.txt w]
puts $report [join [lsort [dict keys $rerouted]] \n]
close $report
set report [open $stage/cells.txt w]
puts $report [join [lsort [lmap inst $added { $inst getName }]] \n]
close $report

# Clock above the unit gates at SS: every buffer from the clock pin to the first gates, with its load and power
source [file join [file dirname [info script]] layout_timing.tcl]
set scene [sta::cmd_scene]
set dbu [$block getDbUnitsPerMicron]

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# wire length by layer
proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set lengths [dict create]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set last {}
      continue
    }
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      set layer [[$decoder getLayer] getName]
      if {$last ne {}} {
        set length [expr {(abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])) \
                          / double($::dbu)}]
        set before [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]
        dict set lengths $layer [expr {$before + $length}]
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set last [$decoder getPoint]
    }
  }
  return $lengths
}

proc pin_slew {pin} {
  return [expr {max([get_property [get_pins $pin] slew_max_rise], [get_property [get_pins $pin] slew_max_fall])}]
}

# walk from the pin to the first gates
set rows {}
set pending [list [[$block findBTerm clk] getNet]]
set gates 0
set gate_power 0.0
set total 0.0
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set driver [net_driver $net]
  set loads {buffers 0 gates 0 flops 0}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      dict incr loads buffers
      lappend pending [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master]} {
      dict incr loads gates
      incr gates
      set gate_location [$inst getLocation]
      puts [format "trunk gate %-50s at (%.1f, %.1f) from %s" [$inst getName] \
              [expr {[lindex $gate_location 0] / double($::dbu)}] [expr {[lindex $gate_location 1] / double($::dbu)}] \
              [expr {$driver eq "NULL" ? "clk" : [[$driver getInst] getName]}]]
      lassign [sta::instance_power [get_cells [$inst getName]] $scene] internal switching leakage power
      set gate_power [expr {$gate_power + $power}]
    } else {
      dict incr loads flops
      puts [format "trunk register %s from %s" [$inst getName] [expr {$driver eq "NULL" ? "clk" : [[$driver getInst] getName]}]]
    }
  }
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set name [$inst getName]
  lassign [sta::instance_power [get_cells $name] $scene] internal switching leakage power
  set total [expr {$total + $power}]
  set sta_net [get_nets [$net getName]]
  set pin_cap [expr {[$sta_net pin_capacitance $scene max] * 1e15}]
  set wire_cap [expr {[$sta_net wire_capacitance $scene max] * 1e15}]
  set layers [wire_layers $net]
  set length [tcl::mathop::+ 0 {*}[dict values $layers]]
  set location [$inst getLocation]
  lappend rows [list $name [[$inst getMaster] getName] \
                  [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}] \
                  [dict get $loads buffers] [dict get $loads gates] [dict get $loads flops] \
                  $length $wire_cap $pin_cap [pin_slew $name/Y] [expr {$internal * 1e6}] [expr {$switching * 1e6}] \
                  [expr {$leakage * 1e6}] [expr {$power * 1e6}] \
                  [join [lmap {layer um} $layers {format "%s:%.0f" $layer $um}] ,] \
                  [expr {[set parent [net_driver [[$inst findITerm A] getNet]]] eq "NULL" ? "clk" : [[$parent getInst] getName]}]]
}
if {![llength $rows]} {
  error "no buffer drives the clock pin's net"
}

puts [format "trunk %-28s %-20s %7s %6s %4s %4s %4s %7s %7s %7s %6s %7s %7s %6s %7s  %s  %s" instance cell x y bufs gates \
        flops wire_um wire_fF pins_fF slew internal switch leak total_uW layers_um from]
foreach row $rows {
  puts [format "trunk %-28s %-20s %7.1f %6.1f %4d %4d %4d %7.1f %7.2f %7.2f %6.1f %7.2f %7.2f %6.3f %7.2f  %s  %s" {*}$row]
}
puts [format "trunk total %d buffers %.2f uW, %d gates on them %.2f uW" [llength $rows] [expr {$total * 1e6}] $gates \
        [expr {$gate_power * 1e6}]]

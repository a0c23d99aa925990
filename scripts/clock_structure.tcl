# Clock structure of a layout at SS: register arrivals, unit gates with their clock and enable slack, macro clocks
source [file join [file dirname [info script]] .. flow settings.tcl]

# Both corners, as the layout stages load them, so that the port budgets count from the same register as theirs
source [file join [file dirname [info script]] .. flow corners.tcl]
read_db $::env(LAYOUT_ODB)
set ::clock_tree_built 1
read_sdc $SDC_FILE
set_propagated_clock [all_clocks]
source $SET_RC_TCL
set_wire_rc -clock -layer M5

# Parasitics as the stage has them: placement estimates, global routes or an extracted SPEF
switch $::env(LAYOUT_PARASITICS) {
  placement { estimate_parasitics -placement }
  global {
    global_route -allow_congestion
    estimate_parasitics -global_routing
  }
  default { read_spef $::env(LAYOUT_PARASITICS) }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc late_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return $late
}

# registers
set times {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set master [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} continue
  lappend times [late_arrival $pin]
}
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
puts [format "clock registers %d min %.1f mean %.1f max %.1f ps" [llength $times] [tcl::mathfunc::min {*}$times] \
        $mean [tcl::mathfunc::max {*}$times]]

# unit gates: the gates fed by no other gate
proc fed_by_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    set net [[lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
  }
  return 0
}
set worst 1e9
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [fed_by_gate $inst]} continue
  set name [$inst getName]
  set path [lindex [find_timing_paths -to [get_pins $name/ENA] -path_delay max -scenes slow] 0]
  set slack [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
  set location [$inst getLocation]
  puts [format "clock unit_gate %-55s at (%.1f, %.1f) clock %.1f ps enable slack %s ps" $name \
          [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}] \
          [late_arrival [get_pins $name/CLK]] $slack]
  if {$slack ne "none"} {
    set worst [expr {min($worst, $slack)}]
  }
}
puts [format "clock worst unit gate enable slack %.1f ps" $worst]

# macros
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts [format "clock macro %-45s %.1f ps" [$inst getName] [late_arrival [get_pins [$inst getName]/clk]]]
  }
}

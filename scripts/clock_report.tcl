# Clock tree report of the final layout at one corner: arrival, skew and slew at the registers, and the port registers
source [file join [file dirname [info script]] .. flow settings.tcl]

# One corner a session, since the slew of a pin is read at the corner in force.
set CORNERS $::env(CLOCK_CORNER)
source [file join [file dirname [info script]] .. flow corners.tcl]
read_db $::env(LAYOUT_ODB)
set ::clock_tree_built 1
read_sdc $SDC_FILE
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_SPEF)

set period [get_property [get_clocks clk] period]
set block [ord::get_db_block]

# Register clock pins, as sign-off takes them: registers on the clock's rising edge, without macros and clock gates.
# The spare flops, whose clock pins are tied, have no clock and are left out.
set registers {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  set master [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} continue
  lappend registers $pin
}

# Registers on port paths
set port_registers {}
set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs] {get_full_name $port}] clk]
foreach path [find_timing_paths -from [get_ports $inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
}

# Arrival of the rising edge at a pin, midway between its early and late arrival
proc arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

set report [open $::env(CLOCK_REPORT) a]
dict for {corner process} $CORNERS {
  set times {}
  set slew 0.0
  foreach pin $registers {
    dict set times [get_full_name $pin] [arrival $pin $corner]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  set values [dict values $times]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]

  # farthest port register from the mean
  set off 0.0
  set farthest ""
  foreach pin $registers {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $port_registers $name]} continue
    set gap [expr {abs([dict get $times [get_full_name $pin]] - $mean)}]
    if {$gap > $off} {
      set off $gap
      set farthest $name
    }
  }

  # macro clock pins
  set macro_times {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_times [arrival [get_pins [$inst getName]/clk] $corner]
    }
  }
  puts $report [format "%-8s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %11.1f-%.1f" $corner $low $high $mean \
                  [expr {$high - $low}] $slew $off [tcl::mathfunc::min {*}$macro_times] \
                  [tcl::mathfunc::max {*}$macro_times]]
  puts $report [format "         farthest of %d port registers: %s" [dict size $port_registers] $farthest]
}

# tree cells: the buffers and gates that drive clock nets
set buffers 0
set gates 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set name [[[$iterm getInst] getMaster] getName]
    if {[string match ICG* $name]} {
      incr gates
    } elseif {[string match BUF* $name]} {
      incr buffers
    }
  }
}
puts $report "         $buffers clock buffers, $gates clock gates, [llength $registers] registers"
close $report
puts "wrote $::env(CLOCK_REPORT)"

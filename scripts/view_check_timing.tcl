# Port timing of the hand-off views at one corner, either flat (netlist and SPEF) or from the block's Liberty view
set role $::env(VIEW_CHECK_ROLE)
set corner $::env(VIEW_CHECK_CORNER)
set process $::env(VIEW_CHECK_PROCESS)
set netlist $::env(VIEW_CHECK_NETLIST)
set sdc $::env(VIEW_CHECK_SDC)
set out $::env(VIEW_CHECK_REPORT)
set flow [file join [file dirname [info script]] .. flow]
source $flow/settings.tcl

set report [open $out w]
proc emit {args} { puts $::report [join $args "\t"] }
emit view_check timing $role $corner

# Kit and macro libraries of the corner, as the views were written
set CORNERS [list $corner $process]
source $flow/corners.tcl
emit section libraries
emit corner $corner $process [llength [get_libs *]]

if {$role eq "flat"} {
  read_verilog $netlist
  link_design $DESIGN_NAME
  emit netlist [file tail $netlist] [llength [get_cells *]] [llength [get_ports *]]

  # Every driven net with a load must take its parasitics from the SPEF. A net that only an unused output drives,
  # such as a full adder's carry, has no wire and no entry there.
  set spef $::env(VIEW_CHECK_SPEF)
  read_spef $spef
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers\.?\n(.*?)Found \d+ partially} $annotation -> count listed]} {
    error "no count of unannotated drivers in the parasitic annotation report"
  }
  set drivers [regexp -all -inline {\S+} $listed]
  if {[llength $drivers] != $count} {
    error "the parasitic annotation report names [llength $drivers] unannotated drivers and counts $count"
  }
  set unannotated 0
  foreach driver $drivers {
    set object [get_pins -quiet $driver]
    if {$object eq ""} {
      set object [get_ports -quiet $driver]
    }
    if {$object eq ""} {
      error "unannotated driver $driver is neither a pin nor a port"
    }
    set net [get_nets -quiet -of_objects $object]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0
        || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
      incr unannotated
    }
  }
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "no count of partially annotated drivers in the parasitic annotation report"
  }
  emit spef [file tail $spef] $unannotated $partial
} else {
  # The block's Liberty view, placed alone in a wrapper with the same ports
  read_liberty $::env(VIEW_CHECK_LIBERTY)
  set block [get_lib_cells -quiet */$DESIGN_NAME]
  if {[llength $block] != 1} {
    error "the Liberty view holds no cell $DESIGN_NAME"
  }
  emit liberty [file tail $::env(VIEW_CHECK_LIBERTY)] [get_full_name $block]

  set directions {}
  set bits {}
  foreach pin [get_lib_pins [get_full_name $block]/*] {
    if {[$pin is_bus]} continue
    set direction [get_property $pin direction]
    if {$direction ni {input output}} continue
    set name [get_name $pin]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      dict lappend bits $base $bit
      set name $base
    }
    dict set directions $name $direction
  }
  set declarations {}
  set connections {}
  dict for {name direction} $directions {
    if {[dict exists $bits $name]} {
      set high [tcl::mathfunc::max {*}[dict get $bits $name]]
      lappend declarations "  $direction \[$high:0\] $name;"
    } else {
      lappend declarations "  $direction $name;"
    }
    lappend connections "    .$name ($name)"
  }
  set wrapper [file rootname $out].v
  set file [open $wrapper w]
  puts $file "module view_top ([join [dict keys $directions] {, }]);"
  puts $file [join $declarations \n]
  puts $file "  $DESIGN_NAME u_block (\n[join $connections ",\n"]\n  );"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design view_top
  emit netlist [file tail $wrapper] [llength [get_cells *]] [llength [get_ports *]]
}

# Port delays count from the clock port here, in both roles, so that the Liberty view's arcs compare with flat
# timing one for one.
read_sdc $sdc
set_propagated_clock [all_clocks]
emit section constraints
emit sdc [file tail $sdc] [llength [all_clocks]] [get_property [get_clocks clk] period]

# Worst slack of the paths from each input and to each output, late and early, and for an input the early clock
# arrival at the register that ends its worst late path
proc port_timing {port side} {
  if {[get_property $port direction] eq "input"} {
    set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  }
  set worst {none none}
  foreach end $ends {
    set slack [get_property $end slack]
    if {[lindex $worst 0] ne "none" && $slack >= [lindex $worst 0]} continue
    set latency none
    set pin [get_property $end endpoint]
    if {![$pin is_top_level_port]} {
      foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock"] {
        set latency [get_property $clock_pin arrival_min_rise]
      }
    }
    set worst [list $slack $latency]
  }
  return $worst
}

emit section ports
foreach object [concat [all_inputs] [all_outputs]] {
  lappend ports [list [get_full_name $object] $object]
}
foreach entry [lsort -dictionary -index 0 $ports] {
  lassign $entry port object
  lassign [port_timing $object max] late latency
  lassign [port_timing $object min] early
  emit port $port [get_property $object direction] $late $early $latency
}
emit end
close $report

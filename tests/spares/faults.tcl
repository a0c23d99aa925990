# Faulty copies of a layout with spare cells, one fault each, for the spare check
source [file join [file dirname [info script]] .. .. flow settings.tcl]
read_lef $TECH_LEF
foreach lef [concat $SC_LEFS $MACRO_LEFS] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set fault $::env(SPARES_FAULT)
proc spare {name} {
  set inst [[ord::get_db_block] findInst ${::SPARE_PREFIX}_$name]
  if {$inst eq "NULL"} {
    error "no spare ${::SPARE_PREFIX}_$name"
  }
  return $inst
}

# the logic cell nearest to a spare, with an input and an output on signal nets
proc nearest_logic {inst} {
  set box [$inst getBBox]
  set best ""
  set best_distance Inf
  foreach other [[ord::get_db_block] getInsts] {
    if {[string match ${::SPARE_PREFIX}_* [$other getName]] || [[$other getMaster] isBlock]} continue
    set input ""
    set output ""
    foreach iterm [$other getITerms] {
      if {[$iterm getNet] eq "NULL"} continue
      if {[$iterm isInputSignal]} {
        set input $iterm
      } elseif {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$input eq "" || $output eq ""} continue
    set other_box [$other getBBox]
    set distance [expr {abs([$other_box xMin] - [$box xMin]) + abs([$other_box yMin] - [$box yMin])}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $input $output]
    }
  }
  return $best
}

# macros from west to east
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list $inst [[$inst getBBox] xMin]]
  }
}
set macros [lmap entry [lsort -integer -index 1 $macros] {lindex $entry 0}]

switch -- $fault {
  missing {
    # one spare of a kind that a group holds twice
    odb::dbInst_destroy [spare x05_y1_nand2_1]
  }
  group {
    foreach inst [$block getInsts] {
      if {[string match ${SPARE_PREFIX}_x10_y0_* [$inst getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbNet_destroy [$block findNet ${SPARE_PREFIX}_x10_y0_tie0]
  }
  halo {
    # one row above the third macro, inside its halo
    set box [[lindex $macros 2] getBBox]
    set inst [spare x03_y0_inv_0]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + 270}]
    $inst setPlacementStatus FIRM
  }
  channel {
    # in the channel that the first two macros' pins face
    set left [[lindex $macros 0] getBBox]
    set right [[lindex $macros 1] getBBox]
    set inst [spare x06_y0_buf_0]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {([$left xMax] + [$right xMin]) / 2 - 270}] [expr {[$left yMin] + 10800}]
    $inst setPlacementStatus FIRM
  }
  logic {
    # a spare input on the output net of the nearest logic cell
    set inst [spare x07_y1_aoi21_0]
    lassign [nearest_logic $inst] input output
    set iterm [$inst findITerm A1]
    $iterm disconnect
    $iterm connect [$output getNet]
    puts "[$inst getName]/A1 moved to net [[$output getNet] getName]"
  }
  tie_load {
    # an input of the nearest logic cell on the group's tie net
    set inst [spare x08_y0_nor2_0]
    lassign [nearest_logic $inst] input output
    set net [$input getNet]
    $input disconnect
    $input connect [$block findNet ${SPARE_PREFIX}_x08_y0_tie0]
    puts "[[$input getInst] getName]/[[$input getMTerm] getName] moved from [$net getName] to ${SPARE_PREFIX}_x08_y0_tie0"
  }
  unchained {
    # a working flop taken out of its chain, the next flop's scan input on the one before it
    foreach inst [$block getInsts] {
      if {[string match ${SPARE_PREFIX}_* [$inst getName]] || [$inst findITerm SI] eq "NULL"} continue
      set before [[$inst findITerm SI] getNet]
      set next ""
      foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next $iterm
        }
      }
      if {$next ne "" && $before ne "NULL"} break
    }
    $next disconnect
    $next connect $before
    puts "[$inst getName] taken out of its chain, [[$next getInst] getName]/SI on [$before getName]"
  }
  renamed {
    # a spare flop under another name, so it counts as a working flop that no gate clocks
    set inst [spare x00_y0_flop_0]
    $inst rename state_extra
    puts "${SPARE_PREFIX}_x00_y0_flop_0 renamed state_extra"
  }
  wired_flop {
    # a spare flop whose clock a change has moved to a clock gate's output, so it counts as a working flop
    set inst [spare x01_y0_flop_0]
    set box [$inst getBBox]
    set best_distance Inf
    foreach gate [$block getInsts] {
      if {![string match ICG* [[$gate getMaster] getName]]} continue
      set gate_box [$gate getBBox]
      set distance [expr {abs([$gate_box xMin] - [$box xMin]) + abs([$gate_box yMin] - [$box yMin])}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set clock [[$gate findITerm GCLK] getNet]
      }
    }
    set iterm [$inst findITerm CLK]
    $iterm disconnect
    $iterm connect $clock
    puts "[$inst getName]/CLK moved to gated clock [$clock getName]"
  }
  default {
    error "unknown fault $fault"
  }
}
write_def $::env(FAULT_DEF)
if {[info exists ::env(FAULT_NETLIST)]} {
  write_verilog $::env(FAULT_NETLIST)
}

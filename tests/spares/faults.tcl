# Faulty copies of a layout with spare cells, one fault each, for the spare check, and copies with spares in use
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

# the clock gate output nearest to a cell
proc nearest_gated_clock {inst} {
  set box [$inst getBBox]
  set best_distance Inf
  foreach gate [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set gate_box [$gate getBBox]
    set distance [expr {abs([$gate_box xMin] - [$box xMin]) + abs([$gate_box yMin] - [$box yMin])}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set clock [[$gate findITerm GCLK] getNet]
    }
  }
  return $clock
}

# spares of group x07_y1 wired into the logic as a metal-only change would, with their list
# The TIEHI drives a new net, the AO22 takes that net on B1 and keeps B2 on the tie net, so it serves as an AND2,
# the NAND2 takes the AO22's output, and the flop takes the NAND2's output and drives an input of the nearest logic
# cell. With open_output that last connection is left out, so the flop drives nothing.
proc wire_in {open_output} {
  set block [ord::get_db_block]
  lassign [nearest_logic [spare x07_y1_nand2_0]] logic_input logic_output
  set logic_net [[$logic_output getNet] getName]
  set input_net [[$logic_input getNet] getName]
  set clock [[nearest_gated_clock [spare x07_y1_flop_0]] getName]
  set connections [list \
    tiehi_0 H eco_spare_one \
    mux2_0 A1 $logic_net mux2_0 A2 $input_net mux2_0 B1 eco_spare_one mux2_0 Y eco_spare_term \
    nand2_0 A eco_spare_term nand2_0 B $logic_net nand2_0 Y eco_spare_result \
    flop_0 D eco_spare_result flop_0 CLK $clock flop_0 QN eco_spare_state]
  set lines [list "# Spares in use of a test layout, written by tests/spares/faults.tcl"]
  foreach kind {tiehi_0 mux2_0 nand2_0 flop_0} signal {test_one test_term test_result test_state} {
    lappend lines "take ${::SPARE_PREFIX}_x07_y1_$kind $signal"
  }
  foreach {kind pin net_name} $connections {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
    }
    set iterm [[spare x07_y1_$kind] findITerm $pin]
    $iterm disconnect
    $iterm connect $net
    lappend lines "wire ${::SPARE_PREFIX}_x07_y1_$kind $pin $net_name"
  }
  if {!$open_output} {
    $logic_input disconnect
    $logic_input connect [$block findNet eco_spare_state]
    lappend lines "wire [[$logic_input getInst] getName] [[$logic_input getMTerm] getName] eco_spare_state"
  }
  return $lines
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
  tie_load - tie_taken {
    # an input of the nearest logic cell on the group's tie net, with tie_taken the tie-low cell listed for it
    set inst [spare x08_y0_nor2_0]
    lassign [nearest_logic $inst] input output
    set net [$input getNet]
    $input disconnect
    $input connect [$block findNet ${SPARE_PREFIX}_x08_y0_tie0]
    puts "[[$input getInst] getName]/[[$input getMTerm] getName] moved from [$net getName] to ${SPARE_PREFIX}_x08_y0_tie0"
    if {$fault eq "tie_taken"} {
      set list_lines [list "take ${SPARE_PREFIX}_x08_y0_tielo test_zero" \
        "wire [[$input getInst] getName] [[$input getMTerm] getName] ${SPARE_PREFIX}_x08_y0_tie0"]
    }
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
  in_use {
    set list_lines [wire_in 0]
  }
  unlisted {
    # the NAND2 wired in, with no take or wire line
    set list_lines [lsearch -all -inline -not [wire_in 0] "* ${SPARE_PREFIX}_x07_y1_nand2_0 *"]
  }
  still_tied {
    # a spare listed and left on its tie net
    set list_lines [concat [wire_in 0] [list "take ${SPARE_PREFIX}_x07_y1_nor2_0 test_extra"]]
  }
  tielo_tied {
    # a tie-low cell listed with no cell but spares on its tie net
    set list_lines [concat [wire_in 0] [list "take ${SPARE_PREFIX}_x07_y1_tielo test_zero"]]
  }
  open_output {
    # the flop listed and wired in but its output left open
    set list_lines [wire_in 1]
  }
  list_fault {
    # a take line of a spare that the layout does not hold, and one cut short
    set list_lines [concat [wire_in 0] \
      [list "take ${SPARE_PREFIX}_x07_y1_nand3_0 test_extra" "take ${SPARE_PREFIX}_x07_y1_nor2_0"]]
  }
  wire_fault {
    # a wire line that names another net than the layout's
    set list_lines [lmap line [wire_in 0] {
      expr {[string match "wire ${SPARE_PREFIX}_x07_y1_nand2_0 B *" $line] ? "wire ${SPARE_PREFIX}_x07_y1_nand2_0 B eco_spare_one" : $line}
    }]
  }
  default {
    error "unknown fault $fault"
  }
}
write_def $::env(FAULT_DEF)
if {[info exists list_lines]} {
  set channel [open $::env(FAULT_LIST) w]
  puts $channel [join $list_lines \n]
  close $channel
  puts "[llength [lsearch -all $list_lines take*]] take and [llength [lsearch -all $list_lines wire*]] wire lines written into $::env(FAULT_LIST)"
}
if {[info exists ::env(FAULT_NETLIST)]} {
  write_verilog $::env(FAULT_NETLIST)
}

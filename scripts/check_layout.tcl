# Holds a layout and the flow's settings to the floorplan and scan targets of the specification
source [file join [file dirname [info script]] .. flow settings.tcl]

# targets
set TARGET_UTILIZATION 52.0
set TARGET_ASPECT_RATIO 4.0
set TARGET_DIE_AREA 43700.0
set TARGET_CORE {407.214 101.79}
set TARGET_MACROS 9
set TARGET_CHAINS 40
set TARGET_CHAIN_LENGTH 400
set TARGET_TOP_SIGNAL_LAYER M7
set TARGET_GRID_LAYERS {M8 M9}
set TARGET_SUPPLY_PIN_LAYER M9
set TARGET_SIDES {
  south {ch_axis_*}
  north {bm_axis_*}
  west {clk rst_n test_mode scan_en scan_in* scan_out*}
}

set failures 0
proc check {name passed detail} {
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

read_lef $TECH_LEF
foreach lef [concat $SC_LEFS $MACRO_LEFS] {
  read_lef $lef
}
foreach lib $SLOW_LIB_FILES {
  read_liberty $lib
}
read_def $::env(LAYOUT_DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]

# settings against the targets
check settings/utilization [expr {$CORE_UTILIZATION == $TARGET_UTILIZATION}] "CORE_UTILIZATION $CORE_UTILIZATION"
check settings/aspect_ratio [expr {abs(1.0 / $CORE_ASPECT_RATIO - $TARGET_ASPECT_RATIO) < 1e-6}] \
  "CORE_ASPECT_RATIO $CORE_ASPECT_RATIO"
check settings/routing_layer [expr {$MAX_ROUTING_LAYER eq $TARGET_TOP_SIGNAL_LAYER}] "MAX_ROUTING_LAYER $MAX_ROUTING_LAYER"
check settings/grid_pins [expr {$GRID_PIN_LAYER eq $TARGET_SUPPLY_PIN_LAYER}] "GRID_PIN_LAYER $GRID_PIN_LAYER"
check settings/chains [expr {$SCAN_CHAINS == $TARGET_CHAINS && $SCAN_CHAIN_LENGTH_MAX <= $TARGET_CHAIN_LENGTH}] \
  "SCAN_CHAINS $SCAN_CHAINS, SCAN_CHAIN_LENGTH_MAX $SCAN_CHAIN_LENGTH_MAX"
check settings/pin_sides [expr {[dict get $TARGET_SIDES south] eq $PINS_SOUTH && [dict get $TARGET_SIDES north] eq $PINS_NORTH
                                && [lsort [dict get $TARGET_SIDES west]] eq [lsort [concat $PINS_WEST_CONTROL [lmap p $PINS_WEST_SCAN {string cat $p *}]]]}] \
  "south $PINS_SOUTH, north $PINS_NORTH, west $PINS_WEST_CONTROL $PINS_WEST_SCAN"

# outline
set die_area [expr {[$die dx] * [$die dy] / $dbu / $dbu}]
check outline/frozen [expr {abs($core_width - [lindex $TARGET_CORE 0]) < 0.001 && abs($core_height - [lindex $TARGET_CORE 1]) < 0.001}] \
  [format "core %.3f x %.3f um, frozen at %.3f x %.3f um" $core_width $core_height {*}$TARGET_CORE]
check outline/die_area [expr {$die_area <= $TARGET_DIE_AREA}] [format "%.0f um2, at most %.0f um2" $die_area $TARGET_DIE_AREA]
check outline/aspect_ratio [expr {abs($core_width / $core_height - $TARGET_ASPECT_RATIO) < 0.02}] \
  [format "core %.2f x %.2f um" $core_width $core_height]

# utilization: cells, taps and macros over the core
# Before the scan stage a flop counts at the size of its scan twin, so the figure is the starting one throughout. The
# fill and decap cells of a routed layout fill what the placement left free, so they are left out.
set scan_master [$db findMaster $SCAN_CELL]
set area 0.0
set unplaced 0
set macros {}
set cells {}
set fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(DECAP|FILLER)} [$master getName]]} {
    incr fill
    continue
  }
  if {[string match $SCAN_FLOP_PATTERN [$master getName]]} {
    set master $scan_master
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
}
set utilization [expr {100.0 * $area / ($core_width * $core_height)}]
if {$unplaced} {
  check utilization [expr {$utilization >= $TARGET_UTILIZATION - 0.5 && $utilization <= $PLACE_UTILIZATION_MAX}] \
    [format "%.2f %% before placement in the frozen outline, from %.1f %% at freeze, at most %.1f %%" $utilization \
     $TARGET_UTILIZATION $PLACE_UTILIZATION_MAX]
} else {
  check utilization [expr {$utilization >= $TARGET_UTILIZATION - 0.5 && $utilization <= $PLACE_UTILIZATION_MAX}] \
    [format "%.2f %% placed, from %.1f %% at the start, at most %.1f %%, %d fill and decap cells left out" $utilization \
     $TARGET_UTILIZATION $PLACE_UTILIZATION_MAX $fill]
}

# macro row: flush with the south core edge, MY and R0 in turn, pins facing their channel
set macros [lmap entry [lsort -integer -index 1 [lmap inst $macros {list $inst [[$inst getBBox] xMin]}]] {lindex $entry 0}]
check macros/count [expr {[llength $macros] == $TARGET_MACROS}] "[llength $macros] macros"
set row_top [$core yMin]
set previous_right [$core xMin]
for {set index 0} {$index < [llength $macros]} {incr index} {
  set inst [lindex $macros $index]
  set box [$inst getBBox]
  set name [$inst getName]
  set row_top [expr {max($row_top, [$box yMax])}]
  set orient [$inst getOrient]
  set wanted [expr {$index % 2 == 0 ? "MY" : "R0"}]
  check macros/$name/orientation [expr {$orient eq $wanted}] "$orient, wanted $wanted"
  check macros/$name/flush [expr {[$box yMin] == [$core yMin]}] \
    [format "bottom at %.3f um, core edge at %.3f um" [expr {[$box yMin] / $dbu}] [expr {[$core yMin] / $dbu}]]

  set pin_box [[$inst findITerm clk] getBBox]
  set pins_east [expr {[$box xMax] - [$pin_box xMax] < [$pin_box xMin] - [$box xMin]}]
  if {$pins_east && $index + 1 < [llength $macros]} {
    set channel [expr {([[[lindex $macros $index+1] getBBox] xMin] - [$box xMax]) / $dbu}]
  } elseif {$pins_east} {
    set channel [expr {([$core xMax] - [$box xMax]) / $dbu}]
  } else {
    set channel [expr {([$box xMin] - $previous_right) / $dbu}]
  }
  check macros/$name/channel [expr {abs($channel - $MACRO_CHANNEL) < 0.1}] \
    [format "pins on the %s edge face a channel of %.3f um" [expr {$pins_east ? "east" : "west"}] $channel]
  set previous_right [$box xMax]
}
check macros/west_edge [expr {[llength $macros] && [[[lindex $macros 0] getBBox] xMin] == [$core xMin]}] \
  "first macro flush with the west core edge"

# keep-outs: no rows or cells in the pin channels, a hard blockage over each, rows in the gaps between macro backs
set band_bottom [expr {$row_top + round($MACRO_ROWS_HALO_Y * $dbu)}]
set halo [expr {round($MACRO_ROWS_HALO_X * $dbu)}]
set gaps {}
set channels {}
for {set index 0} {$index < [llength $macros]} {incr index} {
  set box [[lindex $macros $index] getBBox]
  set next_left [expr {$index + 1 < [llength $macros] ? [[[lindex $macros $index+1] getBBox] xMin] : [$core xMax]}]
  if {[[lindex $macros $index] getOrient] eq "MY"} {
    lappend channels [list [$box xMax] $next_left]
  } else {
    lappend gaps [list [expr {[$box xMax] + $halo}] [expr {$next_left - $halo}]]
  }
}
proc in_gap {box} {
  foreach gap $::gaps {
    if {[$box xMin] >= [lindex $gap 0] && [$box xMax] <= [lindex $gap 1] && [$box yMax] <= $::row_top} {
      return 1
    }
  }
  return 0
}
set stray_rows 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] < $band_bottom && ![in_gap [$row getBBox]]} {
    incr stray_rows
  }
}
check keepouts/rows [expr {$stray_rows == 0}] \
  [format "%d rows in the macro row outside the gaps between macro backs" $stray_rows]
set intruders {}
foreach inst $cells {
  if {[$inst isPlaced] && [[$inst getBBox] yMin] < $band_bottom
      && (![in_gap [$inst getBBox]] || [[$inst getMaster] getName] ne $TAP_CELL_NAME)} {
    lappend intruders [$inst getName]
  }
}
check keepouts/cells [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells other than taps in the macro row [lrange $intruders 0 4]"
foreach channel $channels {
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= [lindex $channel 0] && [$box xMax] >= [lindex $channel 1]
        && [$box yMin] <= [$core yMin] && [$box yMax] >= $row_top} {
      set covered 1
    }
  }
  check keepouts/channel_[format %.1f [expr {[lindex $channel 0] / $dbu}]] $covered \
    [format "hard blockage over the channel from %.3f to %.3f um" [expr {[lindex $channel 0] / $dbu}] [expr {[lindex $channel 1] / $dbu}]]
}

# pins: side, centre span and layer
set die_centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side ""
  dict for {edge patterns} $TARGET_SIDES {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
      }
    }
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {![llength $boxes]} {
    check pins/$name 0 "no pin shape"
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set found [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east"
                   : [$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north" : "inside"}]
  set placed_well [expr {$found eq $side}]
  if {$side eq "south"} {
    set placed_well [expr {$placed_well && [$box xMax] >= $die_centre - $PINS_SOUTH_SPAN / 2 * $dbu
                           && [$box xMin] <= $die_centre + $PINS_SOUTH_SPAN / 2 * $dbu}]
  } elseif {$side eq "north"} {
    set placed_well [expr {$placed_well && [$box xMax] >= $die_centre - $PINS_NORTH_SPAN / 2 * $dbu
                           && [$box xMin] <= $die_centre + $PINS_NORTH_SPAN / 2 * $dbu}]
  } elseif {$side eq "west"} {
    set placed_well [expr {$placed_well && $y >= $band_bottom}]
  }
  set direction [[$box getTechLayer] getDirection]
  set layer_ok [expr {[[$box getTechLayer] getRoutingLevel] <= [[[$db getTech] findLayer $TARGET_TOP_SIGNAL_LAYER] getRoutingLevel]
                      && ($found in {west east} ? $direction eq "HORIZONTAL" : $direction eq "VERTICAL")}]
  check pins/$name [expr {$placed_well && $layer_ok}] \
    [format "%s edge at (%.2f, %.2f) um on %s, wanted %s" $found [expr {$x / $dbu}] [expr {$y / $dbu}] $layer $side]
}

# scan chains, traced from each scan input through buffers and inverters to its scan output
# A chain's last flop reaches its port through an AND gate that scan_en holds low in function.
proc repeater {master} {
  set name [$master getName]
  if {![info exists ::repeaters($name)]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    set ::repeaters($name) [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }
  return $::repeaters($name)
}
proc from_port {net port} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![repeater [$driver getMaster]]} {
      return 0
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return 0
}
proc scan_out_gate {iterm} {
  set inst [$iterm getInst]
  if {![string match AND2* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "A"} {
    return 0
  }
  return [from_port [[$inst findITerm B] getNet] $::SCAN_ENABLE_PORT]
}
proc loads {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[repeater [[$iterm getInst] getMaster]] || [scan_out_gate $iterm]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[loads [$output getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}
proc pins_named {terms pin} {
  set found {}
  foreach term $terms {
    if {[string match *dbITerm $term] && [[$term getMTerm] getName] eq $pin} {
      lappend found [$term getInst]
    }
  }
  return $found
}

# Spare flops that no change has wired in, with every input on the group's tie net and the output open, hold no
# state and are counted apart. A spare wired into the logic counts as a working flop.
proc idle_spare {inst} {
  if {![regexp "^(${::SPARE_PREFIX}_x\\d+_y\\d+)_" [$inst getName] -> group]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne "${group}_tie0")} {
      return 0
    }
    if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      return 0
    }
  }
  return 1
}
set flops {}
set spare_flops 0
foreach register [all_registers -cells -edge_triggered] {
  set inst [sta::sta_to_db_inst $register]
  if {[[$inst getMaster] isBlock]} continue
  if {[idle_spare $inst]} {
    incr spare_flops
  } else {
    lappend flops $inst
  }
}
set first_stages [pins_named [loads [[$block findBTerm $RESET_PORT] getNet]] D]
set chained {}
set chains 0
set longest 0
set scan_inputs [lsort -dictionary [lmap port [get_ports $SCAN_IN_PORT*] {get_full_name $port}]]
foreach port $scan_inputs {
  set index [string trimright [lindex [split $port {[}] 1] {]}]
  set chain {}
  set next [pins_named [loads [[$block findBTerm $port] getNet]] SI]
  set ends {}
  while {[llength $next] == 1 && [llength $chain] <= [llength $flops]} {
    set flop [lindex $next 0]
    lappend chain $flop
    set terms [loads [[$flop findITerm QN] getNet]]
    set next [pins_named $terms SI]
    set ends {}
    foreach term $terms {
      if {[string match *dbBTerm $term]} {
        lappend ends [$term getName]
      }
    }
  }
  incr chains
  set longest [expr {max($longest, [llength $chain])}]
  lappend chained {*}$chain
  set wanted "$SCAN_OUT_PORT\[$index\]"
  check scan/chain_$index [expr {[llength $chain] && [llength $chain] <= $TARGET_CHAIN_LENGTH && [llength $next] == 0
                                 && $ends eq [list $wanted] && [lindex $chain end] ni $first_stages}] \
    "[llength $chain] flops to [expr {[llength $ends] ? $ends : {no port}}], wanted $wanted"
}
check scan/chains [expr {$chains == $TARGET_CHAINS}] "$chains chains, longest $longest flops"
check scan/all_flops [expr {[llength [lsort -unique $chained]] == [llength $chained] && [llength $chained] == [llength $flops]}] \
  "[llength $chained] flops in chains of [llength $flops], spare flops: $spare_flops, in no chain"
check scan/synchronizer [expr {[llength $first_stages] == 1}] \
  "[llength $first_stages] flop samples $RESET_PORT, and no chain ends on it"
set enabled [pins_named [loads [[$block findBTerm $SCAN_ENABLE_PORT] getNet]] SE]
set unenabled 0
foreach flop $flops {
  if {$flop ni $enabled} {
    incr unenabled
  }
}
check scan/enable [expr {$unenabled == 0}] \
  "$unenabled flops whose shift enable is not $SCAN_ENABLE_PORT, spare flops: $spare_flops, with a tied enable"

# routing layers: signal wires up to the top signal layer, the mesh on M8 and M9, supply pins on M9
set top_level [[[$db getTech] findLayer $TARGET_TOP_SIGNAL_LAYER] getRoutingLevel]
set high_wires 0
set def [open $::env(LAYOUT_DEF)]
set in_nets 0
while {[gets $def line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets && [regexp {(ROUTED|NEW|FIXED|COVER) (\S+)} $line -> kind layer_name]} {
    set layer [[$db getTech] findLayer $layer_name]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      incr high_wires
    }
  }
}
close $def
check layers/signal_wires [expr {$high_wires == 0}] "$high_wires signal wire segments above $TARGET_TOP_SIGNAL_LAYER"
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  set layers {}
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          dict set layers [[$wire getTechLayer] getName] 1
        }
      }
    }
  }
  set missing {}
  foreach layer $TARGET_GRID_LAYERS {
    if {![dict exists $layers $layer]} {
      lappend missing $layer
    }
  }
  check grid/$supply [expr {$net ne "NULL" && [llength $missing] == 0}] "straps on [lsort [dict keys $layers]]"
  set pin_layers {}
  set bterm [$block findBTerm $supply]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set pin_layers [[$box getTechLayer] getName] 1
      }
    }
  }
  check grid/${supply}_pins [expr {[dict keys $pin_layers] eq [list $TARGET_SUPPLY_PIN_LAYER]}] \
    "pins on [dict keys $pin_layers]"
}

puts "check_layout: $failures failed"
exit [expr {$failures ? 1 : 0}]

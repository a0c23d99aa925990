# Spare cells of a layout against the floorplan's plan, and the spares in use against the change's list
source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $::env(CHECK_THREADS)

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
set core [$block getCoreArea]
set out $::env(CHECK_OUT)

set failures 0
proc check {name passed detail} {
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}
proc um {value} {
  return [format %.2f [expr {$value / $::dbu}]]
}
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc pin_centre {iterm} {
  return [centre [$iterm getBBox]]
}

# plan: kinds of a group with their cells and counts
set plan {}
set plan_cells 0
foreach {kind master count} $SPARE_GROUP {
  dict set plan $kind [list $master $count]
  incr plan_cells $count
}
dict set plan tielo [list $SPARE_TIE_LOW 1]
incr plan_cells

# plan: grid of groups over the band above the macro row, as the placement stage lays it out
set macros {}
set macro_top [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
  }
}
set row_height [[[$db findMaster $SPARE_TIE_LOW] getSite] getHeight]
set band_bottom [expr {$macro_top + round($MACRO_ROWS_HALO_Y * $dbu)}]
set band_bottom [expr {[$core yMin] + int(ceil(double($band_bottom - [$core yMin]) / $row_height)) * $row_height}]
set band_top [$core yMax]
set columns [expr {int(floor(double([$core dx]) / ($SPARE_PITCH * $dbu)))}]
set column_pitch [expr {double([$core dx]) / $columns}]
set grid {}
for {set row 0} {$row < [llength $SPARE_ROW_FRACTIONS]} {incr row} {
  set y [expr {$band_bottom + [lindex $SPARE_ROW_FRACTIONS $row] * ($band_top - $band_bottom)}]
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + ($column + 0.5) * $column_pitch}]
    dict set grid [format "%s_x%02d_y%d" $SPARE_PREFIX $column $row] [list $x $y]
  }
}
set row_pitch [expr {([llength $SPARE_ROW_FRACTIONS] > 1 ? [lindex $SPARE_ROW_FRACTIONS 1] - [lindex $SPARE_ROW_FRACTIONS 0] : 1.0)
                     * ($band_top - $band_bottom)}]

# spares by group and kind
set spares {}
set unnamed {}
set group_cells {}
set group_kinds {}
set wrong_masters {}
set name_pattern [format {^(%s_x\d+_y\d+)_(?:(tielo)|([a-z0-9]+)_(\d+))$} $SPARE_PREFIX]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match ${SPARE_PREFIX}_* $name]} continue
  lappend spares $inst
  if {![regexp $name_pattern $name -> group tielo kind]} {
    lappend unnamed $name
    continue
  }
  if {$tielo ne ""} {
    set kind tielo
  }
  dict lappend group_cells $group $inst
  if {![dict exists $plan $kind]} {
    lappend unnamed $name
  } elseif {[[$inst getMaster] getName] ne [lindex [dict get $plan $kind] 0]} {
    lappend wrong_masters "$name [[$inst getMaster] getName]"
  } else {
    dict incr group_kinds "$group $kind"
  }
}
set spare_names [lmap inst $spares {$inst getName}]

# spares in use, from the change's list
# A take line names a spare in use and the signal it implements, a wire line one new connection of a pin. Without
# a list every spare is idle.
set list_file [expr {[info exists ::env(SPARES_IN_USE)] ? $::env(SPARES_IN_USE) : ""}]
set taken {}
set wire_lines {}
set list_faults {}
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}
if {$list_file ne ""} {
  if {[catch {open $list_file} channel]} {
    lappend list_faults "cannot read $list_file"
  } else {
    set number 0
    while {[gets $channel line] >= 0} {
      incr number
      set fields [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
      if {![llength $fields]} continue
      switch -- [lindex $fields 0]/[llength $fields] {
        take/3 {
          lassign $fields -> name signal
          if {![regexp $name_pattern $name]} {
            lappend list_faults "line $number takes $name, which is no spare's name"
          } elseif {[$block findInst $name] eq "NULL"} {
            lappend list_faults "line $number takes $name, which the layout does not hold"
          } elseif {[dict exists $taken $name]} {
            lappend list_faults "line $number takes $name again"
          } else {
            dict set taken $name [list $signal $number]
          }
        }
        wire/4 {
          lassign $fields -> name pin net_name
          set inst [find_inst $name]
          if {$inst eq "NULL"} {
            lappend list_faults "line $number wires $name, which the layout does not hold"
          } elseif {[$inst findITerm $pin] eq "NULL"} {
            lappend list_faults "line $number wires $name/$pin, which is no pin of [[$inst getMaster] getName]"
          } else {
            lappend wire_lines [list $number $inst $pin $net_name]
          }
        }
        default {
          lappend list_faults "line $number not understood: [string trim $line]"
        }
      }
    }
    close $channel
  }
  foreach entry $wire_lines {
    lassign $entry number inst pin net_name
    if {[string match ${SPARE_PREFIX}_* [$inst getName]] && ![dict exists $taken [$inst getName]]} {
      lappend list_faults "line $number wires [$inst getName]/$pin, which no take line names"
    }
  }
  check spares/list [expr {[llength $list_faults] == 0}] \
    "[dict size $taken] take and [llength $wire_lines] wire lines read from $list_file, [llength $list_faults] faults\
    [lrange $list_faults 0 4]"
} else {
  puts "spares list: none given, so every spare counts as idle"
}
set taken_kinds {}
dict for {name entry} $taken {
  regexp $name_pattern $name -> group tielo kind
  dict incr taken_kinds [expr {$tielo ne "" ? "tielo" : $kind}]
}

# count and mix
puts [format "spares: %d cells in %d groups, plan %d groups of %d on a grid of %d columns %.2f um apart and %d rows" \
  [llength $spares] [dict size $group_cells] [dict size $grid] $plan_cells $columns [expr {$column_pitch / $dbu}] \
  [llength $SPARE_ROW_FRACTIONS]]
set short {}
dict for {kind entry} $plan {
  lassign $entry master count
  set found 0
  set groups_short {}
  dict for {group position} $grid {
    set have [expr {[dict exists $group_kinds "$group $kind"] ? [dict get $group_kinds "$group $kind"] : 0}]
    incr found $have
    if {$have < $count} {
      lappend groups_short $group
      lappend short "$group $kind $have of $count"
    }
  }
  puts [format "spares mix %-6s %-22s %4d, plan %4d (%d per group)%s%s" $kind $master $found \
    [expr {$count * [dict size $grid]}] $count [expr {[llength $groups_short] ? ", short in [lrange $groups_short 0 3]" : ""}] \
    [expr {$list_file ne "" ? ", [expr {[dict exists $taken_kinds $kind] ? [dict get $taken_kinds $kind] : 0}] in use" : ""}]]
}
check spares/count [expr {[llength $short] == 0}] \
  "[llength $short] kinds short of the plan in a group [lrange $short 0 7]"
set missing_groups [lsearch -all -inline -not -exact [lmap group [dict keys $grid] {
  expr {[dict exists $group_cells $group] ? "" : $group}}] ""]
set extra_groups [lsearch -all -inline -not -exact [lmap group [dict keys $group_cells] {
  expr {[dict exists $grid $group] ? "" : $group}}] ""]
check spares/groups [expr {[llength $missing_groups] == 0 && [llength $extra_groups] == 0}] \
  "[expr {[dict size $grid] - [llength $missing_groups]}] of [dict size $grid] grid groups present, missing\
  [expr {[llength $missing_groups] ? $missing_groups : {none}}], off the grid [expr {[llength $extra_groups] ? $extra_groups : {none}}]"
check spares/names [expr {[llength $unnamed] == 0 && [llength $wrong_masters] == 0}] \
  "[llength $unnamed] spares named outside the plan [lrange $unnamed 0 4], [llength $wrong_masters] of another cell\
  [lrange $wrong_masters 0 4]"

# each group's place
# The placement stage steps a group east past a tap, so a group stays within a few um of its grid point.
set group_centres {}
set far_groups {}
set unplaced {}
set grid_places {}
foreach group [lsort [dict keys $group_cells]] {
  set x_low Inf; set y_low Inf; set x_high -Inf; set y_high -Inf
  foreach inst [dict get $group_cells $group] {
    if {![$inst isPlaced]} {
      lappend unplaced [$inst getName]
      continue
    }
    set box [$inst getBBox]
    set x_low [expr {min($x_low, [$box xMin])}]
    set y_low [expr {min($y_low, [$box yMin])}]
    set x_high [expr {max($x_high, [$box xMax])}]
    set y_high [expr {max($y_high, [$box yMax])}]
  }
  if {$x_low == Inf} continue
  set x [expr {($x_low + $x_high) / 2.0}]
  set y [expr {($y_low + $y_high) / 2.0}]
  dict set group_centres $group [list $x $y]
  dict set grid_places $group "- -"
  if {[dict exists $grid $group]} {
    lassign [dict get $grid $group] grid_x grid_y
    dict set grid_places $group "[um $grid_x] [um $grid_y]"
    if {abs($x - $grid_x) > $column_pitch / 2 || abs($y - $grid_y) > $row_pitch / 2} {
      lappend far_groups $group
    }
  }
}
check spares/placed [expr {[llength $unplaced] == 0}] "[llength $unplaced] spares not placed [lrange $unplaced 0 4]"
check spares/grid [expr {[llength $far_groups] == 0}] \
  "[llength $far_groups] groups more than half a pitch from their grid point [lrange $far_groups 0 4]"

# macro halos, channels and gaps
# A halo is the macro grown by the rows' halo. A channel or gap is the space between two macros of the row, or
# between a macro and the core's edge, up to the band's lower edge.
set halo_x [expr {round($MACRO_ROWS_HALO_X * $dbu)}]
set halo_y [expr {round($MACRO_ROWS_HALO_Y * $dbu)}]
set halos {}
set edges {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend halos [list [$macro getName] [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  lappend edges [list [$box xMin] [$box xMax]]
}
set channels {}
set left [$core xMin]
foreach edge [lsort -integer -index 0 $edges] {
  lassign $edge macro_left macro_right
  if {$macro_left > $left} {
    lappend channels [list channel_[um $left] $left [$core yMin] $macro_left [expr {$macro_top + $halo_y}]]
  }
  set left [expr {max($left, $macro_right)}]
}
if {[llength $macros] && $left < [$core xMax]} {
  lappend channels [list channel_[um $left] $left [$core yMin] [$core xMax] [expr {$macro_top + $halo_y}]]
}
proc overlaps {box areas} {
  foreach area $areas {
    lassign $area name x_low y_low x_high y_high
    if {[$box xMin] < $x_high && [$box xMax] > $x_low && [$box yMin] < $y_high && [$box yMax] > $y_low} {
      return $name
    }
  }
  return ""
}
set in_halo {}
set in_channel {}
foreach inst $spares {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[set macro [overlaps $box $halos]] ne ""} {
    lappend in_halo "[$inst getName] at $macro"
  }
  if {[set channel [overlaps $box $channels]] ne ""} {
    lappend in_channel "[$inst getName] in $channel"
  }
}
check spares/halo [expr {[llength $macros] && [llength $in_halo] == 0}] \
  "[llength $in_halo] spares in the halo of one of [llength $macros] macros ([um $halo_x] by [um $halo_y] um) [lrange $in_halo 0 4]"
check spares/channel [expr {[llength $macros] && [llength $in_channel] == 0}] \
  "[llength $in_channel] spares in one of [llength $channels] macro channels and gaps [lrange $in_channel 0 4]"

# each spare idle, in use, or wired with no take line
# A spare is idle while every input is on its group's tie net and no output but the tie-low cell's is connected.
# A listed spare is in use when an output drives a load and an input has left the tie net, and a listed flop also
# needs its clock off the tie net. Its other inputs may stay tied, as on an AO22 taken as an AND2. A listed tie-low
# cell is in use when a cell other than a spare takes its constant from the tie net. A spare with no take line and
# a pin anywhere else fails, and so does a listed spare that is not in use.
proc loads {net driver} {
  if {$net eq "NULL"} {
    return 0
  }
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver && ([$iterm isInputSignal] || [$iterm getIoType] eq "INOUT")} {
      incr count
    }
  }
  return $count
}
proc net_name {net} {
  return [expr {$net eq "NULL" ? "none" : [$net getName]}]
}
set idle {}
set unlisted {}
set still_tied {}
set in_use {}
set inputs 0
set tie_inputs 0
set outputs 0
foreach inst $spares {
  set name [$inst getName]
  set kind ""
  set tielo ""
  if {![regexp $name_pattern $name -> group tielo kind]} {
    set group ""
  }
  set tie ${group}_tie0
  set off {}
  set logic_inputs {}
  set tied_inputs 0
  set pins_in 0
  set pins_out 0
  set driving {}
  set clock_tied 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal]} {
      incr pins_in
      incr tie_inputs [string match ${SPARE_PREFIX}_*_tie0 [net_name $net]]
      if {[net_name $net] eq $tie} {
        incr tied_inputs
        set clock_tied [expr {$clock_tied || [[$iterm getMTerm] getSigType] eq "CLOCK"}]
      } else {
        lappend off "$pin on [net_name $net]"
        lappend logic_inputs "$pin on [net_name $net]"
      }
    } elseif {$net ne "NULL"} {
      incr pins_out
      if {$tielo ne ""} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![string match ${SPARE_PREFIX}_* [[$load getInst] getName]]} {
            lappend driving "$pin drives [[$load getInst] getName]/[[$load getMTerm] getName]"
          }
        }
      } elseif {[set count [loads $net $iterm]]} {
        lappend driving "$pin drives [$net getName] ($count load[expr {$count > 1 ? "s" : ""}])"
      }
      if {!($tielo ne "" && [$net getName] eq $tie)} {
        lappend off "$pin on [$net getName]"
      }
    }
  }
  if {![dict exists $taken $name]} {
    incr inputs $pins_in
    incr outputs $pins_out
    if {[llength $off]} {
      lappend unlisted "$name ([join $off {, }])"
    } else {
      dict set idle $name 1
    }
    continue
  }
  set faults {}
  if {![llength $driving]} {
    lappend faults [expr {$tielo ne "" ? "no cell but spares on $tie" : "output drives nothing"}]
  }
  if {$tielo eq "" && ![llength $logic_inputs] && $tied_inputs} {
    lappend faults "every input on $tie"
  }
  if {$clock_tied} {
    lappend faults "clock on $tie"
  }
  foreach entry $logic_inputs {
    if {[string match "* on none" $entry]} {
      lappend faults "[lindex $entry 0] open"
    }
  }
  if {[llength $faults]} {
    lappend still_tied "$name ([join $faults {, }])"
  }
  dict set in_use $name [list [expr {$tielo ne "" ? "tielo" : $kind}] [[$inst getMaster] getName] $group \
    [lindex [dict get $taken $name] 0] $logic_inputs $tied_inputs $driving]
}
check spares/unlisted [expr {$inputs > 0 && [llength $unlisted] == 0}] \
  "[llength $unlisted] of [expr {[llength $spares] - [dict size $taken]}] spares with no take line have a pin off\
  their group's tie net, among $inputs inputs and $outputs connected outputs [lrange $unlisted 0 4]"

# spares in use by kind and group
if {$list_file ne ""} {
  set by_kind {}
  set by_group {}
  set table [open $out/in_use.tsv w]
  puts $table "spare\tkind\tcell\tgroup\tsignal\tinputs_off_tie\tinputs_tied\toutputs"
  foreach name [lsort [dict keys $in_use]] {
    lassign [dict get $in_use $name] kind master group signal logic_inputs tied_inputs driving
    dict incr by_kind $kind
    dict lappend by_group $group $kind
    puts "spares take $name: $master in $group for $signal,\
      [expr {[llength $logic_inputs] ? [join $logic_inputs {, }] : {no input off the tie net}}], $tied_inputs tied,\
      [expr {[llength $driving] ? [join $driving {, }] : {no load}}]"
    puts $table [join [list $name $kind $master $group $signal [join $logic_inputs {, }] $tied_inputs [join $driving {, }]] \t]
  }
  close $table
  puts "spares in use: [dict size $in_use] of [llength $spares], by kind\
    [expr {[dict size $by_kind] ? [join [lmap {kind count} [lsort -stride 2 $by_kind] {expr {"$kind $count"}}] {, }] : {none}}]"
  foreach group [lsort [dict keys $by_group]] {
    set kinds [dict get $by_group $group]
    set idle_count 0
    foreach inst [dict get $group_cells $group] {
      incr idle_count [dict exists $idle [$inst getName]]
    }
    puts "spares in use group $group: [llength $kinds] ([join [lsort $kinds] {, }]), $idle_count idle"
  }
  check spares/taken [expr {[llength $still_tied] == 0}] \
    "[expr {[dict size $taken] - [llength $still_tied]}] of [dict size $taken] listed spares in use,\
    [llength $still_tied] still tied [lrange $still_tied 0 4]"

  # each wire line against the layout, with or without the escapes of bus bits in the net names
  set wrong_wires {}
  foreach entry $wire_lines {
    lassign $entry number inst pin net_name
    set net [[$inst findITerm $pin] getNet]
    if {[string map {\\ ""} [net_name $net]] ne [string map {\\ ""} $net_name]} {
      lappend wrong_wires "line $number [$inst getName]/$pin on [net_name $net], not $net_name"
    }
  }
  check spares/wires [expr {[llength $wrong_wires] == 0}] \
    "[expr {[llength $wire_lines] - [llength $wrong_wires]}] of [llength $wire_lines] wire lines found in the layout\
    [lrange $wrong_wires 0 4]"
}

set tie_output ""
foreach mterm [[$db findMaster $SPARE_TIE_LOW] getMTerms] {
  if {[$mterm getIoType] eq "OUTPUT"} {
    set tie_output [$mterm getName]
  }
}
set bad_ties {}
set tie_nets {}
foreach net [$block getNets] {
  if {[string match ${SPARE_PREFIX}_*_tie0 [$net getName]]} {
    lappend tie_nets $net
  }
}
foreach group [dict keys $grid] {
  if {[$block findNet ${group}_tie0] eq "NULL"} {
    lappend bad_ties "${group}_tie0 missing"
  }
}
foreach net $tie_nets {
  set group [string range [$net getName] 0 end-5]
  set drivers {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isOutputSignal] || [$iterm getIoType] eq "INOUT"} {
      lappend drivers $name/[[$iterm getMTerm] getName]
    } elseif {![string match ${SPARE_PREFIX}_* $name] && ![dict exists $taken ${group}_tielo]} {
      lappend bad_ties "[$net getName] loads $name/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    lappend bad_ties "[$net getName] reaches port [$bterm getName]"
  }
  if {$drivers ne [list ${group}_tielo/$tie_output]} {
    lappend bad_ties "[$net getName] driven by [expr {[llength $drivers] ? $drivers : {nothing}}]"
  }
}
check spares/tie_nets [expr {[llength $tie_nets] && [llength $bad_ties] == 0}] \
  "[llength $bad_ties] faults on [llength $tie_nets] tie nets, each driven by its group's tie-low cell alone and loaded by\
  spares alone[expr {[dict size $taken_kinds] ? " or by logic where the tie-low cell is taken" : ""}] [lrange $bad_ties 0 4]"

# access to every spare input
# On a routed layout a pin counts as reached where a wire or via of its net overlaps one of its shapes on the
# same layer. A placed layout has no wires, so access is not judged there.
proc wire_boxes {net} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $boxes
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        }
      } else {
        lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $boxes
}
proc reached {iterm boxes} {
  foreach entry [$iterm getGeometries] {
    lassign $entry layer rect
    set layer_name [$layer getName]
    foreach box $boxes {
      lassign $box box_layer x_low y_low x_high y_high
      if {$box_layer eq $layer_name && $x_low < [$rect xMax] && $x_high > [$rect xMin]
          && $y_low < [$rect yMax] && $y_high > [$rect yMin]} {
        return 1
      }
    }
  }
  return 0
}
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    incr routed_nets
  }
}
if {$routed_nets} {
  set unreached {}
  set checked 0
  set spare_checked 0
  foreach net $tie_nets {
    set boxes [wire_boxes $net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr checked
      incr spare_checked [string match ${SPARE_PREFIX}_* [[$iterm getInst] getName]]
      if {![reached $iterm $boxes]} {
        lappend unreached "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  check spares/access [expr {$spare_checked == $tie_inputs && [llength $unreached] == 0}] \
    "[expr {$checked - [llength $unreached]}] of $tie_inputs tied spare inputs[expr {$checked > $spare_checked ?
    " and [expr {$checked - $spare_checked}] logic inputs" : ""}] reached by their tie net's wires\
    [expr {[llength $unreached] ? "unreached [lrange $unreached 0 4]" : ""}]"
} else {
  puts "NOT JUDGED spares/access: the layout has no signal wires, so access to the $tie_inputs tied spare inputs was not judged"
}

# whole groups
set whole {}
dict for {group position} $group_centres {
  set complete [dict exists $grid $group]
  dict for {kind entry} $plan {
    if {!([dict exists $group_kinds "$group $kind"] && [dict get $group_kinds "$group $kind"] >= [lindex $entry 1])} {
      set complete 0
    }
  }
  foreach inst [dict get $group_cells $group] {
    if {![dict exists $idle [$inst getName]]} {
      set complete 0
    }
  }
  if {$complete} {
    dict set whole $group $position
  }
}
puts "spares whole groups: [dict size $whole] of [dict size $grid]"

# largest distance from a logic cell to a whole group
set physical {^(FILLER|DECAP|TAPCELL)}
set farthest -1
set farthest_text "no logic cell or no whole group"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp $physical [$master getName]] || [string match ${SPARE_PREFIX}_* [$inst getName]]
      || ![$inst isPlaced]} continue
  lassign [centre [$inst getBBox]] x y
  set nearest Inf
  dict for {group position} $whole {
    lassign $position group_x group_y
    set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set nearest_group $group
    }
  }
  if {$nearest != Inf && $nearest > $farthest} {
    set farthest $nearest
    set farthest_text "[$inst getName] at ([um $x], [um $y]) um, to $nearest_group"
  }
}
puts "spares reach: [expr {$farthest < 0 ? "none" : "[um $farthest] um"}] from the farthest logic cell to a whole group,\
  $farthest_text"
if {$farthest < 0} {
  check spares/reach 0 $farthest_text
}

# leakage at SS with every tied input held constant, spares in use apart
# The inputs of spares in use that left the tie net take the timer's default state. Their switching is the power
# check's, at the bench's activity.
set tie_pins [get_pins -quiet -of_objects [get_nets -quiet [lmap net $tie_nets {$net getName}]]]
if {[llength $tie_pins]} {
  set_power_activity -pins $tie_pins -density 0 -duty 0
}
report_power -instances [get_cells $spare_names] -digits 6 > $out/power.rpt
set power_kinds {}
set reported 0
set dynamic 0.0
set used_reported 0
set used_leakage 0.0
set channel [open $out/power.rpt]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*([-+.eE0-9]+)\s+([-+.eE0-9]+)\s+([-+.eE0-9]+)\s+([-+.eE0-9]+)\s+(\S+)\s*$} $line -> \
         internal switching leakage total name] && [regexp $name_pattern $name -> group tielo kind]} {
    incr reported
    if {![dict exists $idle $name]} {
      incr used_reported
      set used_leakage [expr {$used_leakage + $leakage * 1e6}]
      continue
    }
    set kind [expr {$tielo ne "" ? "tielo" : $kind}]
    dict set power_kinds $kind [expr {([dict exists $power_kinds $kind] ? [dict get $power_kinds $kind] : 0.0) + $leakage * 1e6}]
    set dynamic [expr {$dynamic + ($internal + $switching) * 1e6}]
  }
}
close $channel
check spares/leakage [expr {$reported == [llength $spares] - [llength $unnamed]}] \
  "$reported of [llength $spares] spares in the power report"
set leakage_total 0.0
foreach kind [dict keys $plan] {
  set value [expr {[dict exists $power_kinds $kind] ? [dict get $power_kinds $kind] : 0.0}]
  set leakage_total [expr {$leakage_total + $value}]
  puts [format "spares leakage %-6s %.4f uW" $kind $value]
}
puts [format "spares leakage: %.4f uW at SS in %d idle spares, %.4f uW internal and switching" $leakage_total \
  [expr {$reported - $used_reported}] $dynamic]
if {$used_reported} {
  puts [format "spares leakage in use: %.4f uW at SS in %d spares taken or wired" $used_leakage $used_reported]
}

# gated clock nets: driven by a clock gate, or by a buffer or inverter below one
proc repeater {master} {
  set name [$master getName]
  if {![info exists ::repeaters($name)]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    set ::repeaters($name) [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }
  return $::repeaters($name)
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}
set gated {}
set next {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![string match ${SPARE_PREFIX}_* [$inst getName]]} {
    set net [output_net $inst]
    if {$net ne "NULL"} {
      lappend next $net
    }
  }
}
set gates [llength $next]
while {[llength $next]} {
  set net [lindex $next end]
  set next [lrange $next 0 end-1]
  if {[dict exists $gated [$net getName]]} continue
  dict set gated [$net getName] $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [repeater [$inst getMaster]] && [set below [output_net $inst]] ne "NULL"} {
      lappend next $below
    }
  }
}

# A spare flop goes on a leaf whose driver is a buffer of drive 4 or more (BUFx4f or stronger).
set clock_points {}
set strong_points {}
set leaf_drivers {}
dict for {name net} $gated {
  set driver none
  set strong 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set master [[$iterm getInst] getMaster]
      set driver "[[$iterm getInst] getName] [$master getName]"
      set strong [expr {[regexp {^BUFx(\d+)} [$master getName] -> drive] && $drive >= 4}]
    }
  }
  dict set leaf_drivers $name $driver
  foreach iterm [$net getITerms] {
    lappend clock_points [list {*}[pin_centre $iterm] $name]
    if {$strong} {
      lappend strong_points [list {*}[pin_centre $iterm] $name]
    }
  }
}

# scan chain nets: into a functional flop's scan input, from a functional flop through buffers and inverters
# A spare flop in use is a functional flop.
proc functional_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm SI] ne "NULL" && ![dict exists $::idle [$inst getName]]}]
}
proc from_flop {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[functional_flop $driver]} {
      return 1
    }
    if {![repeater [$driver getMaster]]} {
      return 0
    }
    set net NULL
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return 0
}
set chain_points {}
set chain_nets 0
foreach inst [$block getInsts] {
  if {![functional_flop $inst]} continue
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL" || ![from_flop $net] || [info exists seen([$net getName])]} continue
  set seen([$net getName]) 1
  incr chain_nets
  foreach iterm [$net getITerms] {
    lappend chain_points [list {*}[pin_centre $iterm] [$net getName]]
  }
}
puts "spares targets: [dict size $gated] gated clock nets below $gates clock gates, $chain_nets scan chain nets between functional flops"

proc nearest {x y points} {
  set best Inf
  set best_name none
  foreach point $points {
    lassign $point point_x point_y name
    set distance [expr {abs($x - $point_x) + abs($y - $point_y)}]
    if {$distance < $best} {
      set best $distance
      set best_name $name
    }
  }
  return [list $best $best_name]
}

# each idle spare flop's nearest gated clock net, nearest one on a strong driver and nearest scan chain net, at
# their nearest pin, and the nets that a flop in use is on
set flops 0
set flops_in_use 0
set clock_worst 0
set strong_worst 0
set chain_worst 0
set table [open $out/flops.tsv w]
puts $table "flop\tclock_net\tclock_driver\tclock_um\tstrong_net\tstrong_driver\tstrong_um\tchain_net\tchain_um"
foreach inst $spares {
  if {[[$inst getMaster] findMTerm SI] eq "NULL" || ![$inst isPlaced]} continue
  if {![dict exists $idle [$inst getName]]} {
    incr flops_in_use
    puts "spares flop [$inst getName]: wired in, [join [lmap pin {CLK D SE SI QN} {
      expr {"$pin on [net_name [[$inst findITerm $pin] getNet]]"}}] {, }]"
    continue
  }
  incr flops
  set clock_pin [pin_centre [$inst findITerm CLK]]
  lassign [nearest {*}$clock_pin $clock_points] clock_distance clock_net
  lassign [nearest {*}$clock_pin $strong_points] strong_distance strong_net
  lassign [nearest {*}[pin_centre [$inst findITerm SI]] $chain_points] chain_distance chain_net
  set clock_driver [expr {$clock_net eq "none" ? "none" : [dict get $leaf_drivers $clock_net]}]
  set strong_driver [expr {$strong_net eq "none" ? "none" : [dict get $leaf_drivers $strong_net]}]
  set clock_worst [expr {max($clock_worst, $clock_distance)}]
  set strong_worst [expr {max($strong_worst, $strong_distance)}]
  set chain_worst [expr {max($chain_worst, $chain_distance)}]
  puts "spares flop [$inst getName]: gated clock $clock_net ([lindex $clock_driver 1]) at [um $clock_distance] um,\
    on a strong driver $strong_net ([lindex $strong_driver 1]) at [expr {$strong_net eq "none" ? "-" : [um $strong_distance]}] um,\
    scan chain $chain_net at [um $chain_distance] um"
  puts $table [join [list [$inst getName] $clock_net [join $clock_driver /] [um $clock_distance] $strong_net \
    [join $strong_driver /] [expr {$strong_net eq "none" ? "-" : [um $strong_distance]}] $chain_net [um $chain_distance]] \t]
}
close $table
puts "spares flops: $flops[expr {$flops_in_use ? " idle, $flops_in_use in use apart" : ""}], farthest gated clock net [um $clock_worst] um,\
  farthest on a strong driver [expr {[llength $strong_points] ? "[um $strong_worst] um" : "none, no buffer of drive 4 or more drives a gated leaf"}],\
  farthest scan chain net [um $chain_worst] um"
check spares/flop_targets [expr {$flops == 0 || ([llength $clock_points] && [llength $chain_points])}] \
  "[dict size $gated] gated clock nets and $chain_nets scan chain nets found for $flops spare flops"

# port registers: a flop whose D comes from an input port, or whose output reaches an output port, through
# buffers and inverters
set port_registers {}
proc forward {net depth} {
  if {$net eq "NULL" || $depth > 64} return
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] findMTerm SI] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
      dict set ::port_registers [$inst getName] $inst
    } elseif {[repeater [$inst getMaster]]} {
      forward [output_net $inst] [expr {$depth + 1}]
    }
  }
}
proc backward {net depth} {
  if {$net eq "NULL" || $depth > 64} return
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
      dict set ::port_registers [$inst getName] $inst
    } elseif {[repeater [$inst getMaster]]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          backward [$input getNet] [expr {$depth + 1}]
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getIoType] eq "INPUT"} {
    forward [$bterm getNet] 0
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    backward [$bterm getNet] 0
  }
}
set register_points {}
dict for {name inst} $port_registers {
  lappend register_points [list {*}[centre [$inst getBBox]] $name]
}
set register_nearest Inf
set table [open $out/groups.tsv w]
puts $table "group\tcells\tx_um\ty_um\tgrid_x_um\tgrid_y_um\tport_register\tport_register_um"
foreach group [lsort [dict keys $group_centres]] {
  lassign [dict get $group_centres $group] x y
  lassign [nearest $x $y $register_points] distance register
  set register_nearest [expr {min($register_nearest, $distance)}]
  set cells [llength [dict get $group_cells $group]]
  puts "spares group $group: $cells cells, centre ([um $x], [um $y]) um, grid point ([dict get $grid_places $group]) um,\
    nearest port register $register at [um $distance] um"
  puts $table [join [list $group $cells [um $x] [um $y] {*}[dict get $grid_places $group] $register [um $distance]] \t]
}
close $table
puts "spares port registers: [dict size $port_registers], nearest to a group at\
  [expr {$register_nearest == Inf ? "none" : "[um $register_nearest] um"}]"
check spares/port_registers [expr {[dict size $port_registers] > 0}] "[dict size $port_registers] port registers found"

puts "spares: $failures failed[expr {$routed_nets ? "" : ", access not judged"}]"
exit [expr {$failures ? 1 : 0}]

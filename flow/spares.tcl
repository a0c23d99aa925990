# Spare cell groups on a grid over the logic band, sourced by the placement stage after global placement
# Every spare is placed FIXED, with its inputs on its group's tie-low net and its outputs open. The spare flops'
# clock pins are tied low too, so they take no clock power and the tree builder never sees them. A later metal-only
# change moves a spare's pins from the tie net to the logic, and a spare flop's clock pin to a gated clock net near it.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]
set site_width [[[$db findMaster $SPARE_TIE_LOW] getSite] getWidth]
set row_height [[[$db findMaster $SPARE_TIE_LOW] getSite] getHeight]

# logic band above the macro row
set macro_top [$core_box yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
  }
}
set band_bottom [expr {$macro_top + round($MACRO_ROWS_HALO_Y * $dbu)}]
set band_bottom [expr {[$core_box yMin] + int(ceil(double($band_bottom - [$core_box yMin]) / $row_height)) * $row_height}]
set band_top [$core_box yMax]

# rows by their lower edge
array set row_orient {}
foreach row [$block getRows] {
  set row_orient([[$row getBBox] yMin]) [$row getOrient]
}

# fixed cells that a group must not cover: taps, end caps and the port buffers placed so far
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc spare_clear {x_low x_high y fixed_boxes} {
  foreach box $fixed_boxes {
    lassign $box box_x_low box_y_low box_x_high box_y_high
    if {$box_y_low <= $y && $box_y_high > $y && $box_x_low < $x_high && $box_x_high > $x_low} {
      return $box_x_high
    }
  }
  return -1
}

# group contents, in two rows: the first half on the lower row
set group_masters {}
foreach {name master count} $SPARE_GROUP {
  for {set i 0} {$i < $count} {incr i} {
    lappend group_masters [list ${name}_$i [$db findMaster $master]]
  }
}
set half [expr {([llength $group_masters] + 1) / 2}]
set group_rows [list [lrange $group_masters 0 [expr {$half - 1}]] [lrange $group_masters $half end]]
set row_widths {}
foreach cells $group_rows {
  set width 0
  foreach cell $cells {
    incr width [[lindex $cell 1] getWidth]
  }
  lappend row_widths $width
}
set group_width [tcl::mathfunc::max {*}$row_widths]

# grid: whole pitches across the core, rows at the given fractions of the band
set core_width [expr {[$core_box xMax] - [$core_box xMin]}]
set columns [expr {int(floor(double($core_width) / ($SPARE_PITCH * $dbu)))}]
set column_pitch [expr {double($core_width) / $columns}]
set tie_master [$db findMaster $SPARE_TIE_LOW]
set spare_count 0
for {set row 0} {$row < [llength $SPARE_ROW_FRACTIONS]} {incr row} {
  set fraction [lindex $SPARE_ROW_FRACTIONS $row]
  set y_centre [expr {$band_bottom + $fraction * ($band_top - $band_bottom)}]
  set y_low [expr {[$core_box yMin] + int(round(double($y_centre - [$core_box yMin]) / $row_height - 1)) * $row_height}]
  for {set column 0} {$column < $columns} {incr column} {
    set group [format "%s_x%02d_y%d" $SPARE_PREFIX $column $row]
    set x_centre [expr {[$core_box xMin] + ($column + 0.5) * $column_pitch}]
    set x_low [expr {[$core_box xMin] + int(round(($x_centre - $group_width / 2.0 - [$core_box xMin]) / $site_width)) * $site_width}]

    # step east past any fixed cell in either row
    set moved 1
    while {$moved} {
      set moved 0
      foreach y [list $y_low [expr {$y_low + $row_height}]] {
        set blocker [spare_clear $x_low [expr {$x_low + $group_width}] $y $fixed_boxes]
        if {$blocker >= 0} {
          set x_low [expr {[$core_box xMin] + int(ceil(double($blocker - [$core_box xMin]) / $site_width)) * $site_width}]
          set moved 1
        }
      }
    }

    # tie-low cell, which also holds every input of the group
    set tie_net [odb::dbNet_create $block ${group}_tie0]
    set cells [list [list tielo $tie_master]]
    set placed {}
    foreach cell_row $group_rows y [list $y_low [expr {$y_low + $row_height}]] {
      set x $x_low
      if {$y == $y_low} {
        set cell_row [concat $cells $cell_row]
      }
      foreach cell $cell_row {
        lassign $cell name master
        set inst [odb::dbInst_create $block $master ${group}_$name]
        $inst setOrient $row_orient($y)
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr x [$master getWidth]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          } elseif {[$iterm isOutputSignal] && $master eq $tie_master} {
            $iterm connect $tie_net
          }
        }
        incr spare_count
      }
      lappend fixed_boxes [list $x_low $y $x [expr {$y + $row_height}]]
    }
  }
}
global_connect
puts "Spares: $spare_count cells in [expr {$columns * [llength $SPARE_ROW_FRACTIONS]}] groups, pitch\
  [format %.2f [expr {$column_pitch / $dbu}]] um by [format %.2f [expr {($band_top - $band_bottom) / $dbu / [llength $SPARE_ROW_FRACTIONS]}]] um"

# gates are kept out of every repair; the flops stay free for the tree builder
set spare_gates {}
foreach inst [$block getInsts] {
  if {[string match ${SPARE_PREFIX}_* [$inst getName]] && [[$inst getMaster] findMTerm SI] eq "NULL"} {
    lappend spare_gates [$inst getName]
  }
}
set_dont_touch [get_cells $spare_gates]
set_dont_touch [get_nets ${SPARE_PREFIX}_*_tie0]

# Floorplan: outline, macro row, taps and pins
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $NUM_CORES

read_lef $TECH_LEF
foreach lef [concat $SC_LEFS $MACRO_LEFS] {
  read_lef $lef
}
foreach lib $SLOW_LIB_FILES {
  read_liberty $lib
}
read_verilog $SYNTH_NETLIST_FILES
link_design $DESIGN_NAME
read_sdc $SDC_FILE
set_dont_use $DONT_USE_CELLS

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_master [$db findMaster $SCAN_CELL]
set site [$scan_master getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# cell and macro area, flops at the size of their scan twins
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    continue
  }
  if {[string match $SCAN_FLOP_PATTERN [$master getName]]} {
    set master $scan_master
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# outline frozen at RTL freeze
# The core was sized once, for the frozen netlist at the starting utilization, and later netlists are placed in the
# same outline, so their utilization rises with any cells they add.
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]
set core_width [expr {$CORE_SITES * $site_width}]
set core_height [expr {$CORE_ROWS * $row_height}]
set die_width [expr {$core_width + 2 * $CORE_MARGIN}]
set die_height [expr {$core_height + 2 * $CORE_MARGIN}]
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.2f um, die %.3f x %.2f um (%.0f um2),\
  %.1f%% of the core before taps" $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {$die_width * $die_height}] [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $PLACE_SITE \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $CORE_MARGIN $CORE_MARGIN [expr {$CORE_MARGIN + $core_width}] [expr {$CORE_MARGIN + $core_height}]]
source $MAKE_TRACKS

# macro row along the south edge
# Facing pairs (MY, then R0) share a pin channel, a last single macro faces a channel of its own at the east
# edge, and the width left over goes into equal gaps between the groups.
set macros [lmap name [lsort -dictionary [lmap inst $macros {$inst getName}]] {$block findInst $name}]
set groups {}
for {set i 0} {$i < [llength $macros]} {incr i 2} {
  lappend groups [lrange $macros $i [expr {$i + 1}]]
}
set row_width 0.0
foreach group $groups {
  set row_width [expr {$row_width + [llength $group] * $macro_width + $MACRO_CHANNEL}]
}
if {$row_width > $core_width} {
  error "macro row needs $row_width um, the core is $core_width um wide"
}
set gap [expr {($core_width - $row_width) / ([llength $groups] - 1)}]
puts [format "Macro row: %d macros in %d groups, channel %.2f um, gap %.2f um" \
        [llength $macros] [llength $groups] $MACRO_CHANNEL $gap]

set x $CORE_MARGIN
set y $CORE_MARGIN
foreach group $groups {
  set left_x [expr {$CORE_MARGIN + round(($x - $CORE_MARGIN) / $site_width) * $site_width}]
  place_macro -macro_name [[lindex $group 0] getName] -location [list $left_x $y] -orientation MY
  if {[llength $group] == 2} {
    set right_x [expr {$x + $macro_width + $MACRO_CHANNEL}]
    set right_x [expr {$CORE_MARGIN + round(($right_x - $CORE_MARGIN) / $site_width) * $site_width}]
    place_macro -macro_name [[lindex $group 1] getName] -location [list $right_x $y] -orientation R0
  }
  set x [expr {$x + [llength $group] * $macro_width + $MACRO_CHANNEL + $gap}]
}

# rows and keep-outs in the macro row
# Channels keep no rows and get a hard blockage, so the macros' pins and the wires that leave them find M4 free
# of cells and rail vias. The gaps between the backs of two macros keep their rows, with taps at both ends, so
# the rows still span the whole core. A hard blockage between those taps keeps the logic out of the gaps too.
set macro_top [expr {$CORE_MARGIN + $macro_height}]
set band_bottom [expr {$CORE_MARGIN + ceil(($macro_height + $MACRO_ROWS_HALO_Y) / $row_height) * $row_height}]
set gaps {}
set channels {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set box [[lindex $macros $i] getBBox]
  set next_left [expr {$i + 1 < [llength $macros] ? [[[lindex $macros $i+1] getBBox] xMin] : round(($CORE_MARGIN + $core_width) * $dbu)}]
  if {[[lindex $macros $i] getOrient] eq "MY"} {
    lappend channels [list [$box xMax] $next_left]
  } else {
    lappend gaps [list [$box xMax] $next_left]
  }
}
cut_rows -halo_width_x $MACRO_ROWS_HALO_X -halo_width_y $MACRO_ROWS_HALO_Y
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= round($band_bottom * $dbu)} continue
  set in_gap 0
  foreach gap $gaps {
    if {[$box xMin] >= [lindex $gap 0] && [$box xMax] <= [lindex $gap 1] && [$box yMax] <= round($macro_top * $dbu)} {
      set in_gap 1
    }
  }
  if {!$in_gap} {
    odb::dbRow_destroy $row
  }
}
foreach channel $channels {
  create_blockage -region [list [expr {[lindex $channel 0] / double($dbu)}] $CORE_MARGIN \
                                [expr {[lindex $channel 1] / double($dbu)}] $band_bottom]
}

tapcell -distance $TAPCELL_DISTANCE -tapcell_master $TAP_CELL_NAME -endcap_master $TAP_CELL_NAME \
  -halo_width_x $MACRO_ROWS_HALO_X -halo_width_y $MACRO_ROWS_HALO_Y

set tap_master [$db findMaster $TAP_CELL_NAME]
set gap_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < round($band_bottom * $dbu)} {
    dict set gap_rows [list [$box xMin] [$box xMax]] 1
  }
}
foreach span [dict keys $gap_rows] {
  create_blockage -region [list [expr {([lindex $span 0] + [$tap_master getWidth]) / double($dbu)}] $CORE_MARGIN \
                                [expr {([lindex $span 1] - [$tap_master getWidth]) / double($dbu)}] $band_bottom]
}

# west pins: scan pairs below and above the control pins, evenly over the logic band
set scan_pairs {}
foreach scan_in [lsort -dictionary [lmap port [get_ports $SCAN_IN_PORT*] {get_full_name $port}]] {
  lappend scan_pairs $scan_in [string map [list $SCAN_IN_PORT $SCAN_OUT_PORT] $scan_in]
}
set half [expr {[llength $scan_pairs] / 2}]
set west_pins [concat [lrange $scan_pairs 0 [expr {$half - 1}]] $PINS_WEST_CONTROL [lrange $scan_pairs $half end]]
set band_top [expr {$CORE_MARGIN + $core_height}]
set step [expr {($band_top - $band_bottom) / ([llength $west_pins] + 1)}]
set y $band_bottom
foreach name $west_pins {
  set y [expr {$y + $step}]
  place_pin -pin_name $name -layer $IO_PLACER_H -location [list 0 $y] -force_to_die_boundary
}

# channel port at the south centre, buffer-manager port at the north centre
# Each pin stands where release 1.5's abstract has it, so the chip's wiring to the block stays as it was. The pin
# placer, which the earlier releases ran here within the spans of the settings, orders the pins by the netlist, and a
# new netlist moved 37 of them.
source [file join [file dirname [info script]] pin_places.tcl]

report_design_area
file mkdir $RESULTS_DIR/floorplan
write_db $RESULTS_DIR/floorplan/$DESIGN_NAME.odb
write_def $RESULTS_DIR/floorplan/$DESIGN_NAME.def

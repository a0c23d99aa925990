# The block's abstract and netlist views read back by the router, and their pins held against each other
set lef $::env(VIEW_CHECK_LEF)
set netlist $::env(VIEW_CHECK_NETLIST)
set def $::env(VIEW_CHECK_DEF)
set out $::env(VIEW_CHECK_REPORT)
source [file join [file dirname [info script]] .. flow settings.tcl]

set report [open $out w]
proc emit {args} { puts $::report [join $args "\t"] }
emit view_check abstract

# Kit, macro and block abstracts
read_lef $TECH_LEF
foreach file [concat $SC_LEFS $MACRO_LEFS] {
  read_lef -library $file
}
read_lef -library $lef
set master [[ord::get_db] findMaster $DESIGN_NAME]
if {$master eq "NULL"} {
  error "$lef holds no macro $DESIGN_NAME"
}
if {![$master isBlock]} {
  error "$DESIGN_NAME in $lef is not of class BLOCK"
}
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $units}]
set height [expr {double([$master getHeight]) / $units}]
emit section lef
emit lef [file tail $lef] $DESIGN_NAME $width $height

# Outline of the layout that the views come from
set die {}
set file [open $def]
while {[gets $file line] >= 0} {
  if {[regexp {^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1]} {
    set die [list $x0 $y0 $x1 $y1]
    break
  }
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} continue
}
close $file
if {$die eq "" || ![info exists def_units]} {
  error "no DIEAREA or UNITS line in $def"
}
lassign $die x0 y0 x1 y1
emit die [file tail $def] [expr {double($x1 - $x0) / $def_units}] [expr {double($y1 - $y0) / $def_units}]

# Pins of the abstract: signal pins with their edge, layer and place; supply pins with their straps
emit section pins
foreach term [$master getMTerms] {
  set name [$term getName]
  set boxes {}
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      if {[$box getTechLayer] eq "NULL"} continue
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $boxes]} {
    error "pin $name of the abstract has no shape"
  }
  set type [$term getSigType]
  if {$type in {POWER GROUND}} {
    set layers [lsort -unique [lmap box $boxes { lindex $box 0 }]]
    set centres [lsort -real [lmap box $boxes { expr {([lindex $box 1] + [lindex $box 3]) / 2.0 / $units} }]]
    emit supply $name $type [join $layers ,] [llength $boxes] [lindex $centres 0] [lindex $centres end]
    continue
  }
  lassign [lindex $boxes 0] layer left bottom right top
  set x [expr {($left + $right) / 2.0 / $units}]
  set y [expr {($bottom + $top) / 2.0 / $units}]
  if {$bottom <= 0} {
    set side south
  } elseif {$top >= [$master getHeight]} {
    set side north
  } elseif {$left <= 0} {
    set side west
  } elseif {$right >= [$master getWidth]} {
    set side east
  } else {
    set side inside
  }
  emit pin $name [string tolower [$term getIoType]] $side $layer $x $y
}

# Netlist view, linked against the kit's and macro's abstracts
read_verilog $netlist
link_design $DESIGN_NAME
set block [ord::get_db_block]
emit section netlist
emit netlist [file tail $netlist] [llength [$block getInsts]] [llength [$block getBTerms]] [llength [$block getNets]]
foreach term [$block getBTerms] {
  emit port [$term getName] [string tolower [$term getIoType]]
}
emit end
close $report

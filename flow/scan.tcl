# Scan: every flop becomes its scan twin, with its shift enable on the port
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $NUM_CORES

foreach lib $SLOW_LIB_FILES {
  read_liberty $lib
}
read_db $RESULTS_DIR/floorplan/$DESIGN_NAME.odb
read_sdc $SDC_FILE

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $SCAN_CELL]
set scan_enable [[$block findBTerm $SCAN_ENABLE_PORT] getNet]

# swap the flops
# The scan twin has D, CLK and QN like the flop, so the new instance takes over its nets and its name.
set swapped 0
foreach inst [$block getInsts] {
  if {![string match $SCAN_FLOP_PATTERN [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan: $swapped flops swapped for $SCAN_CELL"

# every register must now be a scan flop
set left {}
foreach register [all_registers -cells -edge_triggered] {
  set master [get_property $register ref_name]
  if {$master ne $SCAN_CELL && ![[[$block findInst [get_full_name $register]] getMaster] isBlock]} {
    lappend left "[get_full_name $register] ($master)"
  }
}
if {[llength $left]} {
  error "registers without a scan twin: [join [lrange $left 0 9] {, }]"
}

report_design_area
file mkdir $RESULTS_DIR/scan
write_db $RESULTS_DIR/scan/$DESIGN_NAME.odb
write_def $RESULTS_DIR/scan/$DESIGN_NAME.def

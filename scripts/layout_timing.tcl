# Reads a layout at the slow corner with its clock tree and wires, for the power and clock scripts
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
read_sdc $::env(LAYOUT_SDC)
source $SET_RC_TCL
set block [ord::get_db_block]

# clock tree
# Before the tree, one gate drives hundreds of clock pins on a single net, so the clock stays ideal until buffers drive it.
set tree 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
    set tree 1
  }
}
if {$tree} {
  set_propagated_clock [all_clocks]
}

# wires
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
  write_spef $::env(CHECK_OUT)/layout.spef
  read_spef $::env(CHECK_OUT)/layout.spef
} else {
  estimate_parasitics -placement
}
puts "layout $::env(LAYOUT_DEF): clock [expr {$tree ? {propagated through its tree} : {ideal, with no tree}}],\
  wires [expr {$routed ? {extracted} : {estimated from placement}}]"

# Worst setup or hold slack of each functional port group on a routed layout, for the integration notes
# PORT_CORNER is SS (setup) or FF (hold), PORT_SPEF the parasitics of that corner. Slacks print in the
# constraints' unit, ps.
source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count 4

set process $::env(PORT_CORNER)
read_lef $TECH_LEF
foreach lef [concat $SC_LEFS $MACRO_LEFS] {
  read_lef $lef
}
foreach vt {R L SL} {
  foreach group {AO_${vt}VT_${process}_nldm_211120.lib.gz INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
                 OA_${vt}VT_${process}_nldm_211120.lib.gz SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
                 SEQ_${vt}VT_${process}_nldm_220123.lib} {
    read_liberty $LIB_DIR/asap7sc7p5t_[subst $group]
  }
}
read_liberty $LIB_DIR/$MACRO_NAME.lib
read_def $::env(LAYOUT_DEF)
read_spef $::env(PORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

set side [expr {$process eq "SS" ? "max" : "min"}]
set groups {
  ch_axis_tdata in  {ch_axis_tdata[*]}
  ch_axis_tuser in  {ch_axis_tuser[*]}
  ch_axis_tlast in  ch_axis_tlast
  ch_axis_tvalid in ch_axis_tvalid
  ch_axis_tready out ch_axis_tready
  bm_axis_tready in bm_axis_tready
  bm_axis_tdata out {bm_axis_tdata[*]}
  bm_axis_tuser out bm_axis_tuser
  bm_axis_tlast out bm_axis_tlast
  bm_axis_tvalid out bm_axis_tvalid
}
foreach {name direction pattern} $groups {
  set ports [get_ports $pattern]
  if {![llength $ports]} {
    error "no port matches $pattern"
  }
  set option [expr {$direction eq "in" ? "-from" : "-to"}]
  set paths [find_timing_paths $option $ports -path_delay $side -group_path_count 1]
  if {![llength $paths]} {
    error "no timed path at $name"
  }
  set slack [get_property [lindex $paths 0] slack]
  puts [format "port %-16s %-3s %s slack %.1f ps" $name $direction $side $slack]
}

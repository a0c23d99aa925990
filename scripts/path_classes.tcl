# Setup (SS) or hold (FF) slack of every endpoint of a routed layout, summed by path class
source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count 4

# inputs
foreach name {PATH_CORNER PATH_SPEF LAYOUT_DEF LAYOUT_SDC} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
foreach name {PATH_SPEF LAYOUT_DEF LAYOUT_SDC} {
  if {![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    error "$name: no file or an empty one at $::env($name)"
  }
}
set process $::env(PATH_CORNER)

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
read_spef $::env(PATH_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# loop registers
# The loop stages end at registers, so a clock gate inside the check array counts as a gate, not as stage D.
set loop_register {}
dict for {stage patterns} $LOOP_STAGES {
  foreach cell [get_cells -quiet $patterns] {
    if {![string match ICG* [get_property $cell ref_name]]} {
      dict set loop_register [get_full_name $cell] loop_$stage
    }
  }
}
if {![dict size $loop_register]} {
  error "no register matches LOOP_STAGES"
}

proc path_class {start end} {
  set end_name [get_full_name $end]
  set start_name [get_full_name $start]
  set end_port [expr {[llength [get_ports -quiet $end_name]] > 0}]
  set start_port [expr {[llength [get_ports -quiet $start_name]] > 0}]
  set end_pin [expr {$end_port ? "" : [get_property $end lib_pin_name]}]
  set end_cell [expr {$end_port ? "" : [get_full_name [get_cells -of_objects $end]]}]
  set end_ref [expr {$end_port ? "" : [get_property [get_cells -of_objects $end] ref_name]}]
  set start_ref [expr {$start_port ? "" : [get_property [get_cells -of_objects $start] ref_name]}]

  if {$end_pin eq "D" && [dict exists $::loop_register $end_cell]} {
    return [dict get $::loop_register $end_cell]
  }
  if {[string match ICG* $end_ref] && $end_pin eq "ENA"} {
    # clones of a gate keep its name with underscores
    return [expr {[string match *u_decode_core* $end_cell] ? "gate_loop" : "gate_other"}]
  }
  if {$end_ref eq $::MACRO_NAME} {
    return macro_in
  }
  if {$start_ref eq $::MACRO_NAME} {
    return macro_out
  }
  if {$start_port} {
    return port_in
  }
  if {$end_port} {
    return port_out
  }
  if {$end_pin eq "SI"} {
    return scan
  }
  if {[string match u_reset_sync.* [get_full_name [get_cells -of_objects $start]]]} {
    return reset
  }
  if {$end_pin eq "D"} {
    return other
  }
  error "no class for the path from $start_name to $end_name"
}

# one worst path per endpoint
set side [expr {$process eq "SS" ? "max" : "min"}]
set paths [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max 1e30]
if {![llength $paths]} {
  error "no timed endpoint"
}

set worst {}
set classes {loop_A loop_B loop_C loop_D gate_loop gate_other macro_in macro_out port_in port_out scan reset other}
foreach class $classes {
  dict set endpoints $class 0
  dict set failing $class 0
  dict set total $class 0.0
}
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set slack [get_property $path slack]
  set class [path_class $start $end]
  dict incr endpoints $class
  if {$slack < 0} {
    dict incr failing $class
    dict set total $class [expr {[dict get $total $class] + $slack}]
  }
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slack [get_full_name $start] [get_full_name $end]]
  }
}

# class lines, slacks in the constraints' unit, ps
puts "endpoints $side [llength $paths]"
foreach class $classes {
  if {![dict exists $worst $class]} {
    puts [format "class %-10s %s endpoints 0" $class $side]
    continue
  }
  lassign [dict get $worst $class] slack start end
  puts [format "class %-10s %s endpoints %d failing %d worst %.1f tns %.1f from %s to %s" $class $side \
    [dict get $endpoints $class] [dict get $failing $class] $slack [dict get $total $class] $start $end]
}

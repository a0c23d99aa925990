# Power of every instance of a layout at the slow corner for each activity, for the breakdown by unit and part
source [file join [file dirname [info script]] layout_timing.tcl]
set out $::env(CHECK_OUT)
set scene [sta::cmd_scene]

# instances with power
# Fill, tap and edge cells have no power pins and are left out.
set instances {}
set flops {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
    continue
  }
  lappend instances $inst
  if {[regexp {^(DFF|SDF)} $master]} {
    lappend flops $inst
  }
}
if {![llength $flops]} {
  error "no flops found in $::env(LAYOUT_DEF)"
}

# Every flop pin but the clock is held still in the second pass, which leaves the clock pin's own power.
set still_pins {}
foreach flop $flops {
  foreach pin [get_pins -of_objects $flop] {
    if {[get_property $pin lib_pin_name] ne "CLK"} {
      lappend still_pins $pin
    }
  }
}
puts "breakdown: [llength $instances] instances with power, [llength $flops] flops, [llength $still_pins] flop pins held\
  in the clock-pin pass"

proc read_activity {load activity} {
  read_saif -scope $::env(POWER_SCOPE) $activity
  report_activity_annotation > $::out/$load.annotation
  set text [read [set channel [open $::out/$load.annotation]]]
  close $channel
  if {![regexp {saif\s+(\d+)} $text -> annotated] || ![regexp {unannotated\s+(\d+)} $text -> unannotated]} {
    error "no annotation counts for $load"
  }
  set share [expr {100.0 * $annotated / ($annotated + $unannotated)}]
  if {$share < 95.0} {
    error [format "activity of %s covers %.1f%% of the pins, less than 95%%" $load $share]
  }
  return $share
}

# each activity, whole instances
foreach {load activity} $::env(POWER_ACTIVITY) {
  set share [read_activity $load $activity]
  report_power -digits 6 > $out/$load.rpt
  set channel [open $out/$load.instances w]
  puts $channel "instance\tmaster\tinternal\tswitching\tleakage\ttotal"
  set sum 0.0
  foreach inst $instances {
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    puts $channel [format "%s\t%s\t%.6e\t%.6e\t%.6e\t%.6e" [get_full_name $inst] [get_property $inst ref_name] \
      $internal $switching $leakage $total]
    set sum [expr {$sum + $total}]
  }
  close $channel

  # The instances must add up to the report's total.
  set text [read [set channel [open $out/$load.rpt]]]
  close $channel
  if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> reported]} {
    error "power report of $load has no total"
  }
  if {abs($sum - $reported) > 0.001 * $reported} {
    error [format "instances of %s add up to %.4f mW, the report gives %.4f mW" $load [expr {$sum * 1e3}] \
      [expr {$reported * 1e3}]]
  }
  puts [format "breakdown %-12s %.4f mW over the instances (report %.4f mW), activity on %.1f%% of pins" $load \
    [expr {$sum * 1e3}] [expr {$reported * 1e3}] $share]
}

# each activity, flop clock pins alone
foreach {load activity} $::env(POWER_ACTIVITY) {
  read_activity $load $activity
  set_power_activity -pins $still_pins -density 0 -duty 0.5
  set channel [open $out/$load.flop_clock w]
  puts $channel "instance\tinternal\tswitching\tleakage\ttotal"
  set sum 0.0
  foreach flop $flops {
    lassign [sta::instance_power $flop $scene] internal switching leakage total
    puts $channel [format "%s\t%.6e\t%.6e\t%.6e\t%.6e" [get_full_name $flop] $internal $switching $leakage $total]
    set sum [expr {$sum + $internal}]
  }
  close $channel
  puts [format "breakdown %-12s %.4f mW in flop clock pins" $load [expr {$sum * 1e3}]]
}

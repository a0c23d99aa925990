# Clock tree: trunk from the west pin to the centre of the band, balanced tree below it, then timing repair
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $NUM_CORES

source [file join [file dirname [info script]] corners.tcl]
read_db $RESULTS_DIR/place/$DESIGN_NAME.odb
read_sdc $SDC_FILE
source $SET_RC_TCL
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $RESULTS_DIR/cts
file mkdir $out

# port buffers
# Every port that switches gets a buffer of its own, which later repairs keep. After placement, a few inputs and
# outputs still met logic directly.
buffer_ports

# clock wires
# The upper clock nets are routed on M4 to M7, so they are estimated as M5, whose resistance is well under the
# platform's clock estimate.
set_wire_rc -clock -layer M5

# trunk
# The clock pin sits halfway up the west edge, level with the middle of the logic band. A line of buffers carries
# the clock east along that height to the centre of the core, from where the tree below is balanced. The trunk
# buffers are kept as placed, so the tree builder adds to the trunk but does not take it apart.
set clock_buffer BUFx12f_ASAP7_75t_R
set trunk_spacing 110.0
set clock_pin [$block findBTerm clk]
set pin_box [$clock_pin getBBox]
set trunk_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set core_box [$block getCoreArea]
set trunk_end [expr {([$core_box xMin] + [$core_box xMax]) / 2.0 / $dbu}]
set trunk_start [expr {[$core_box xMin] / double($dbu)}]
set trunk_buffers [expr {int(ceil(($trunk_end - $trunk_start) / $trunk_spacing)) + 1}]
set net [$clock_pin getNet]
for {set i 0} {$i < $trunk_buffers} {incr i} {
  set x [expr {$trunk_start + ($trunk_end - $trunk_start) * $i / ($trunk_buffers - 1)}]
  set buffer [insert_buffer -buffer_cell $clock_buffer -net [$net getName] -location [list $x $trunk_y] \
                -buffer_name clock_trunk_$i -net_name clock_trunk_$i]
  set net [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet]
}
set_dont_touch [get_cells clock_trunk_*]
detailed_placement
puts [format "Clock trunk: %d buffers from x = %.2f to %.2f um at y = %.2f um" \
        $trunk_buffers $trunk_start $trunk_end $trunk_y]

# unit gates at their registers
set CLOCK_GATE_ENABLE_MARGIN 60.0
set CLOCK_GATE_SPAN_MAX 150.0
# The gates on the trunk's last net are the unit gates. Each is kept whole and placed at the centre of the
# registers and macro gates below it, so that the tree above the gates is only the trunk and a few branches, and
# each unit's own tree starts where its registers lie. With no work pending, only that part runs. A gate whose
# registers spread wider than CLOCK_GATE_SPAN_MAX (the decode core's and the load unit's) is placed but left free, so
# that the tree builder may copy it near each cluster: kept whole, its tree crossed the band and added about 40 ps of
# insertion delay.
proc clock_leaves {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [$inst findITerm GCLK]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      set below [$output getNet]
      set macro_gate [expr {[llength [$below getITerms]] == 2}]
      foreach load [$below getITerms] {
        if {[$load isInputSignal] && ![string match fakeram* [[[$load getInst] getMaster] getName]]} {
          set macro_gate 0
        }
      }
      if {!$macro_gate} {
        lappend leaves {*}[clock_leaves $below]
        continue
      }
    }
    lappend leaves [$inst getLocation]
  }
  return $leaves
}
set band_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax])}]
  }
}
set unit_gates {}
foreach iterm [$net getITerms] {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set leaves [clock_leaves [[$inst findITerm GCLK] getNet]]
  set x 0
  set y 0
  foreach leaf $leaves {
    incr x [lindex $leaf 0]
    incr y [lindex $leaf 1]
  }
  set xs [lsort -integer [lmap leaf $leaves {lindex $leaf 0}]]
  set span [expr {([lindex $xs end] - [lindex $xs 0]) / double($dbu)}]
  set x [expr {$x / [llength $leaves]}]
  set y [expr {max($y / [llength $leaves], $band_bottom)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if {$span > $CLOCK_GATE_SPAN_MAX} {
    puts [format "Unit gate %s: registers over %.0f um, copies allowed" [$inst getName] $span]
  } else {
    $inst setDoNotTouch 1
    lappend unit_gates $inst
  }
  puts [format "Unit gate %s: %d leaves, placed at (%.1f, %.1f) um" [$inst getName] [llength $leaves] \
          [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
detailed_placement

# LVT gates
# A grade's settings may start gates whose enables arrive late as LVT (CLOCK_GATES_LVT), since an LVT gate's enable
# setup at SS is about 30 ps shorter. The tree is then balanced with the gates as they will stay, and its copies take
# the same cell. The ECO stage returns to RVT any gate that does not need it.
foreach name $CLOCK_GATES_LVT {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no clock gate $name"
  }
  set master [[$inst getMaster] getName]
  set twin [[ord::get_db] findMaster [regsub {_R$} $master _L]]
  if {$twin eq "NULL" || $twin eq [$inst getMaster]} {
    error "no LVT twin of $master for $name"
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $twin
  $inst setDoNotTouch $held
  puts "Clock gate $name: $master -> [$twin getName]"
}

# balanced tree
# A gate below a unit gate sits far above its registers in the tree, so its enable path loses the delay of the
# tree below it. CTS_ARGS lets the tree builder copy such gates near their register clusters, which gives that delay
# back to the enable paths. The smaller buffers serve the lightly loaded branches.
set cts_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
clock_tree_synthesis -buf_list $CLOCK_TREE_BUFFERS -root_buf $clock_buffer {*}$cts_args
unset_dont_touch [get_cells clock_trunk_*]
foreach inst $unit_gates {
  $inst setDoNotTouch 0
}

# constraints again on the propagated clock
# The port budgets now count from the register nearest the mean clock arrival.
set ::clock_tree_built 1
read_sdc $SDC_FILE
set_propagated_clock [all_clocks]

# clock above the unit gates
# The tree builder balances the unit gates by chains of buffers above them, which run in every cycle. Once it is
# done, the buffers above the gates are taken out and replaced by a spine along the trunk's line. The spine's own
# nets carry only the next spine buffer, the sinks that need the clock early (within CLOCK_EARLY_WINDOW of the
# earliest) and one tap buffer for the other sinks of its segment. The unit gates move onto the spine's line, and each
# sink gets back the arrival that the tree builder gave its loads through a delay chain of its own: below the gate as
# far as the enable path keeps CLOCK_GATE_ENABLE_MARGIN of slack at SS, and above it for the rest. The two reset
# synchronizer flops hang on a tap with their chains above them.
set CLOCK_SPINE_BUFFER BUFx12f_ASAP7_75t_R
set CLOCK_SPINE_SPACING 105.0
set CLOCK_EARLY_WINDOW 100.0
set CLOCK_DELAY_TOLERANCE 5.0
set CLOCK_ABOVE_CELL HB1xp67_ASAP7_75t_R
set CLOCK_BELOW_CELL BUFx2_ASAP7_75t_R
set CLOCK_CHAIN_DRIVER BUFx4f_ASAP7_75t_R
estimate_parasitics -placement
proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 [get_pins $pin]}
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "no rising clock arrival at $pin"
  }
  return $late
}
proc input_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc microns {point} {
  return [list [expr {[lindex $point 0] / double($::dbu)}] [expr {[lindex $point 1] / double($::dbu)}]]
}

# sinks of the tree above the gates
# A gate's arrival is kept at the loads of its output, so that moving the gate does not move its registers.
set upper_buffers {}
set sinks {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match BUF* $master]} {
      lappend upper_buffers $name
      lappend pending [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master]} {
      set loads [input_pins [[$inst findITerm GCLK] getNet]]
      set target [tcl::mathfunc::max {*}[lmap pin $loads {clock_arrival $pin}]]
      set path [lindex [find_timing_paths -to [get_pins $name/ENA] -path_delay max] 0]
      set budget [expr {$path eq "" ? 0.0 : max(0.0, [get_property $path slack] - $CLOCK_GATE_ENABLE_MARGIN)}]
      lappend sinks [list $name gate $target $budget [lindex $loads 0] $name/CLK]
    } else {
      set pin $name/[[$iterm getMTerm] getName]
      lappend sinks [list $name register [clock_arrival $pin] 0.0 $pin $pin]
    }
  }
}

# arrivals on global routes
# Paths between the registers of a gate and of its copies are the tightest of the tree. On placement estimates a
# gate and its copy came out within 4 ps of their targets but 10 ps apart on the routes, so they are aligned on global
# routes at the end, and every sink's target is also taken on global routes.
set copy_groups {}
foreach sink $sinks {
  set name [lindex $sink 0]
  if {[string match clone_* $name]} continue
  set copies [lsearch -all -inline -glob [lmap other $sinks {lindex $other 0}] "clone_*_[string map {. _} $name]"]
  if {[llength $copies] && [llength $copies] < 4} {
    lappend copy_groups [list $name {*}$copies]
  }
}
set route_targets [dict create]
global_route -allow_congestion
estimate_parasitics -global_routing
foreach sink $sinks {
  dict set route_targets [lindex $sink 0] [clock_arrival [lindex $sink 4]]
}
estimate_parasitics -placement
set earliest [tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink 2}]]
puts [format "Clock above the gates: %d buffers, %d sinks, earliest target %.1f ps" [llength $upper_buffers] \
        [llength $sinks] $earliest]

# spine
remove_buffers [get_cells $upper_buffers]
foreach sink $sinks {
  lassign $sink name kind
  if {$kind ne "gate"} continue
  set inst [$block findInst $name]
  $inst setLocation [lindex [$inst getLocation] 0] [expr {round($trunk_y * $dbu)}]
  $inst setPlacementStatus PLACED
}
set east [tcl::mathfunc::max {*}[lmap sink $sinks {lindex [microns [[$block findInst [lindex $sink 0]] getLocation]] 0}]]
set spine_x $trunk_start
set spine_net [$clock_pin getNet]
set segments {}
while {1} {
  set loads {}
  foreach iterm [$spine_net getITerms] {
    if {[$iterm isInputSignal] && [lindex [microns [[$iterm getInst] getLocation]] 0] >= $spine_x - 1.0} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  set buffer [insert_buffer -buffer_cell $CLOCK_SPINE_BUFFER -load_pins [get_pins $loads] \
                -location [list $spine_x $trunk_y] -buffer_name clock_spine -net_name clock_spine]
  set spine_net [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet]
  lappend segments $spine_net
  set spine_x [expr {$spine_x + $CLOCK_SPINE_SPACING}]
  if {$spine_x > $east - 0.5 * $CLOCK_SPINE_SPACING} break
}

# taps
# Every sink hangs on the last spine net, the early ones directly and the others through one tap for each segment,
# so that all unit trees share the spine. With the taps on their own segments, the unit trees shared only the first
# spine buffer, and the timer's derate on the rest of each tree cost about 13 ps between units.
# A tap is sized for its pins and the span of its sinks along the spine, at about 0.15 fF/um of wire.
set common [lindex $segments end]
set CLOCK_TAP_LOAD 24.0
set late {}
foreach net $segments {
  foreach sink $sinks {
    lassign $sink name kind target budget probe clock_input
    set iterm [[$block findInst $name] findITerm [lindex [split $clock_input /] end]]
    if {[$iterm getNet] ne $net} continue
    if {$target < $earliest + $CLOCK_EARLY_WINDOW} {
      if {$net ne $common} {
        $iterm disconnect
        $iterm connect $common
      }
    } else {
      lappend late [list [lindex [microns [[$block findInst $name] getLocation]] 0] $clock_input]
    }
  }
}

# Taps take the late sinks from west to east, each up to CLOCK_TAP_LOAD of pins and wire and CLOCK_TAP_SPAN along
# the spine. A first set of taps by place alone tells how much delay each sink still needs above its gate, once its
# enable budget is spent below it. The taps are then made again by that need, in bands of CLOCK_TAP_BAND, so that
# the sinks of a tap share the delay that all of them need, in a chain at the tap's input.
set CLOCK_TAP_SPAN 60.0
set CLOCK_TAP_BAND 60.0
proc make_taps {late} {
  global block common trunk_y CLOCK_TAP_LOAD CLOCK_TAP_SPAN
  set taps {}
  while {[llength $late]} {
    set group {}
    set capacitance 0.0
    lassign [lindex $late 0] first pin band
    while {[llength $late]} {
      lassign [lindex $late 0] x pin next_band
      set pin_capacitance [get_property [get_property [get_pins $pin] liberty_port] capacitance]
      set added [expr {$capacitance + $pin_capacitance + 0.15 * ($x - [expr {[llength $group] ? $last : $x}])}]
      if {[llength $group] && ($added > $CLOCK_TAP_LOAD || $x - $first > $CLOCK_TAP_SPAN || $next_band != $band)} break
      lappend group $pin
      set capacitance $added
      set last $x
      set late [lrange $late 1 end]
    }
    set cell [expr {$capacitance > 24.0 ? "BUFx12f_ASAP7_75t_R" : $capacitance > 6.0 ? "BUFx6f_ASAP7_75t_R" :
                    "BUFx4f_ASAP7_75t_R"}]
    set tap [insert_buffer -buffer_cell $cell -load_pins [get_pins $group] -load_pins_on_diff_nets \
               -location [list [expr {($first + $last) / 2.0}] $trunk_y] -buffer_name clock_tap -net_name clock_tap]
    set tap_input [[$block findInst [get_full_name $tap]] findITerm A]
    if {[$tap_input getNet] ne $common} {
      $tap_input disconnect
      $tap_input connect $common
    }
    lappend taps [list [get_full_name $tap] $group]
    puts [format "Clock tap %s: %d sinks from x = %.1f to %.1f um, %.1f fF" $cell [llength $group] $first $last \
            $capacitance]
  }
  return $taps
}
set taps [make_taps [lmap entry [lsort -real -index 0 $late] {list {*}$entry 0}]]
detailed_placement
estimate_parasitics -placement
set needs {}
foreach sink $sinks {
  lassign $sink name kind target budget probe clock_input
  set below [expr {$budget > 55.0 ? $budget - 30.0 : 0.0}]
  dict set needs $clock_input [expr {max(0.0, $target - [clock_arrival $probe] - $below)}]
}
remove_buffers [get_cells [lmap tap $taps {lindex $tap 0}]]
set banded {}
foreach entry $late {
  lassign $entry x pin
  lappend banded [list [expr {int([dict get $needs $pin] / $CLOCK_TAP_BAND)}] $x $pin]
}
set late {}
foreach entry [lsort -integer -index 0 [lsort -real -index 1 $banded]] {
  lappend late [list {*}[lrange $entry 1 2] [lindex $entry 0]]
}
set taps [make_taps $late]

# branches
# The taps on each side of the last spine buffer share a branch buffer, so that the last spine net carries only
# the early sinks and the two branches.
set common_x [lindex [microns [[net_driver $common] getLocation]] 0]
foreach side {west east} {
  set pins {}
  set xs {}
  foreach iterm [$common getITerms] {
    if {![$iterm isInputSignal] || ![string match clock_tap* [[$iterm getInst] getName]]} continue
    set x [lindex [microns [[$iterm getInst] getLocation]] 0]
    if {($side eq "west") != ($x < $common_x)} continue
    lappend pins "[[$iterm getInst] getName]/A"
    lappend xs $x
  }
  if {[llength $pins] < 2} continue
  set mean [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  insert_buffer -buffer_cell $CLOCK_SPINE_BUFFER -load_pins [get_pins $pins] \
    -location [list [expr {($common_x + $mean) / 2.0}] $trunk_y] -buffer_name clock_branch -net_name clock_branch
  puts [format "Clock branch %s: %d taps" $side [llength $pins]]
}

# targets on global routes
# The chains are matched on placement estimates, on which the long nets of the spine, branches and taps err by
# other amounts than the tree builder's nets did, up to 55 ps between sinks. Each sink's target is therefore its
# arrival on global routes before the change, less the error of the placement estimate along its new path, read
# once on global routes here. The short nets of the chains add little to that error.
detailed_placement
global_route -allow_congestion
estimate_parasitics -global_routing
set route_arrivals [dict create]
foreach sink $sinks {
  dict set route_arrivals [lindex $sink 0] [clock_arrival [lindex $sink 4]]
}
estimate_parasitics -placement
set sinks [lmap sink $sinks {
  set name [lindex $sink 0]
  set error [expr {[dict get $route_arrivals $name] - [clock_arrival [lindex $sink 4]]}]
  lreplace $sink 2 2 [expr {[dict get $route_targets $name] - $error}]
}]

# shared delay at the taps
detailed_placement
estimate_parasitics -placement
foreach sink $sinks {
  lassign $sink name kind target budget probe clock_input
  set below [expr {$budget > 55.0 ? $budget - 30.0 : 0.0}]
  dict set needs $clock_input [expr {max(0.0, $target - [clock_arrival $probe] - $below)}]
}

# A sink that its tap makes late hangs on the tap's input net instead.
set kept {}
foreach tap $taps {
  lassign $tap name group
  set input_net [[[$block findInst $name] findITerm A] getNet]
  set stays {}
  foreach pin $group {
    set sink [lsearch -exact -inline -index 5 $sinks $pin]
    if {[lindex $sink 2] - [clock_arrival [lindex $sink 4]] < -2.0 * $CLOCK_DELAY_TOLERANCE} {
      set iterm [[$block findInst [lindex $sink 0]] findITerm [lindex [split $pin /] end]]
      $iterm disconnect
      $iterm connect $input_net
      puts "Clock sink [lindex $sink 0]: moved from its tap to the tap's input"
    } else {
      lappend stays $pin
    }
  }
  if {[llength $stays]} {
    lappend kept [list $name $stays]
  } else {
    remove_buffers [get_cells $name]
  }
}
set taps $kept
estimate_parasitics -placement
foreach sink $sinks {
  lassign $sink name kind target budget probe clock_input
  set below [expr {$budget > 55.0 ? $budget - 30.0 : 0.0}]
  dict set needs $clock_input [expr {max(0.0, $target - [clock_arrival $probe] - $below)}]
}

set shared_cells 0
foreach tap $taps {
  lassign $tap name group
  set shared [expr {min(1e9, [tcl::mathfunc::min {*}[lmap pin $group {dict get $needs $pin}]]) - 10.0}]
  estimate_parasitics -placement
  set start [clock_arrival $name/A]
  set input $name/A
  set cells 0
  while {[clock_arrival $name/A] - $start < $shared - 25.0 && $cells < 12} {
    set added [insert_buffer -buffer_cell $CLOCK_ABOVE_CELL -load_pins [get_pins $input] \
                 -location [microns [[$block findInst $name] getLocation]] -buffer_name clock_chain -net_name clock_chain]
    set input [get_full_name $added]/A
    incr cells
    estimate_parasitics -placement
  }
  incr shared_cells $cells
  if {$cells} {
    puts [format "Clock tap %s: %d cells shared by %d sinks, %.1f ps" $name $cells [llength $group] \
            [expr {[clock_arrival $name/A] - $start}]]
  }
}

detailed_placement
puts [format "Clock spine: %d buffers and %d taps from x = %.2f um at y = %.2f um" [llength $segments] [llength $taps] \
        $trunk_start $trunk_y]

# delay chains
# Each step puts one delay cell, below the gate while its budget lasts and above it after, and a cell that
# overshoots by more than the tolerance is taken out again. Above the gates, where the chain runs in every cycle,
# the cells are hold buffers, which take a third of a BUFx2's power for their delay, and a BUFx2 where less is
# left. A chain below a gate ends in a buffer that drives the gate's former load.
set chain_cells 0
set nominal [dict create $CLOCK_ABOVE_CELL 38.0 $CLOCK_BELOW_CELL 25.0]
# The registers that hang on the spine, the reset synchronizer's two flops, count among the port registers of the
# clock check, whose spread about the mean arrival is held to 5% of the period, while a unit gate's registers follow
# the tree builder's balance below it. Their chains may therefore end in a finer step, BUFx2's LVT twin: with the two
# cells above alone, the first flop was left 19.8 ps short of its target (run S1 of runs/skew-01.rst).
set CLOCK_FINE_CELL BUFx2_ASAP7_75t_L
dict set nominal $CLOCK_FINE_CELL 18.0
foreach sink $sinks {
  lassign $sink name kind target budget probe clock_input
  set location [microns [[$block findInst $name] getLocation]]
  set below_first ""
  set below_delay 0.0
  set cells 0
  estimate_parasitics -placement
  set missing [expr {$target - [clock_arrival $probe]}]
  while {$missing >= $CLOCK_DELAY_TOLERANCE && $cells < 12} {
    set below [expr {$kind eq "gate" &&
                     $below_delay + [dict get $nominal $CLOCK_BELOW_CELL] + ($below_first eq "" ? 30.0 : 0.0) <= $budget}]
    set candidates [expr {$below ? [list $CLOCK_BELOW_CELL] : $kind eq "register" ?
                          [list $CLOCK_ABOVE_CELL $CLOCK_BELOW_CELL $CLOCK_FINE_CELL] : [list $CLOCK_ABOVE_CELL $CLOCK_BELOW_CELL]}]
    set added ""
    foreach cell $candidates {
      if {[dict get $nominal $cell] > $missing + $CLOCK_DELAY_TOLERANCE} continue
      if {$below} {
        if {$below_first eq ""} {
          set driver [insert_buffer -buffer_cell $CLOCK_CHAIN_DRIVER \
                        -net [[[[$block findInst $name] findITerm GCLK] getNet] getName] -location $location \
                        -buffer_name clock_chain -net_name clock_chain]
          set below_first [get_full_name $driver]
          set below_delay 30.0
          incr cells
        }
        set added [insert_buffer -buffer_cell $cell -load_pins [get_pins $below_first/A] -location $location \
                     -buffer_name clock_chain -net_name clock_chain]
      } else {
        set added [insert_buffer -buffer_cell $cell -load_pins [get_pins $clock_input] -location $location \
                     -buffer_name clock_chain -net_name clock_chain]
      }
      estimate_parasitics -placement
      set after [expr {$target - [clock_arrival $probe]}]
      if {$after >= -$CLOCK_DELAY_TOLERANCE} break
      remove_buffers $added
      set added ""
    }
    estimate_parasitics -placement
    if {$added eq ""} {
      set missing [expr {$target - [clock_arrival $probe]}]
      break
    }
    incr cells
    if {$below} {
      set below_first [get_full_name $added]
    } else {
      set clock_input [get_full_name $added]/A
    }
    if {$below} {
      set below_delay [expr {$below_delay + ($missing - $after)}]
    }
    set missing $after
  }
  incr chain_cells $cells
  puts [format "Clock sink %s: %d cells, %.0f ps below the gate, %.1f ps left of %.1f ps, budget %.1f ps" \
          $name $cells $below_delay $missing $target $budget]
}
detailed_placement

# copies of one gate
# A gate and its copies take the thresholds that bring their arrivals on global routes closest to each other, as
# their targets place them, and then closest to those targets.
foreach group $copy_groups {
  set members [lmap name $group {lsearch -exact -inline -index 0 $sinks $name}]
  set bases [lmap name $group {regsub {_ASAP7_75t_[RL]$} [[[$block findInst $name] getMaster] getName] {_ASAP7_75t_}}]
  set best {}
  for {set choice 0} {$choice < (1 << [llength $group])} {incr choice} {
    foreach name $group base $bases index [lsearch -all $group *] {
      replace_cell [get_cells $name] $base[expr {($choice >> $index) & 1 ? "L" : "R"}]
    }
    global_route -allow_congestion
    estimate_parasitics -global_routing
    set errors [lmap member $members {
      expr {[dict get $route_targets [lindex $member 0]] - [clock_arrival [lindex $member 4]]}}]
    set spread [expr {[tcl::mathfunc::max {*}$errors] - [tcl::mathfunc::min {*}$errors]}]
    set score [expr {$spread + 0.5 * abs([tcl::mathop::+ {*}$errors] / [llength $errors])}]
    if {$best eq {} || $score < [lindex $best 0]} {
      set best [list $score $choice $errors]
    }
  }
  foreach name $group base $bases index [lsearch -all $group *] {
    replace_cell [get_cells $name] $base[expr {([lindex $best 1] >> $index) & 1 ? "L" : "R"}]
  }
  puts [format "Clock gate %s and %d copies on global routes: %s ps from their targets" [lindex $group 0] \
          [expr {[llength $group] - 1}] [join [lmap error [lindex $best 2] {format %.1f $error}] ", "]]
}
estimate_parasitics -placement
puts "Clock above the gates: $chain_cells cells in delay chains"

# repair at the slow and fast corners
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
# REPAIR_DESIGN_ARGS can take the nets of ports under case analysis into the repair. scan_en is held in
# function, but it drives every scan flop and clock gate and needs its buffer tree all the same.
set repair_design_args [expr {[info exists ::env(REPAIR_DESIGN_ARGS)] ? $::env(REPAIR_DESIGN_ARGS) : ""}]
repair_design {*}$repair_design_args
repair_timing -setup -skip_pin_swap
repair_timing -hold
detailed_placement
check_placement

write_db $out/$DESIGN_NAME.odb
write_def $out/$DESIGN_NAME.def

# reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_cts -out_file $out/cts.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

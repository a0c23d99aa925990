# Metal-only ECO: spares taken and rewired as the mapping in eco/ says, with only the changed nets routed again
# The script runs twice. The route step works in a scratch session read from the final DEF, where every other net is
# made special with its shapes as special wires, so that the router sees them as fixed and cannot move them. The
# finish step makes the same edits on the final database, copies the new wiring of the changed nets into it and
# writes the ECO's layout.
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $NUM_CORES

set step $::env(ECO_METAL_STEP)
set stage $::env(ECO_METAL_STAGE)
set mapping_file $::env(ECO_METAL_MAPPING)
file mkdir $stage

# design
if {$step eq "route"} {
  read_lef $TECH_LEF
  foreach lef [concat $SC_LEFS $MACRO_LEFS] {
    read_lef $lef
  }
  read_def $::env(ECO_METAL_DEF)
} elseif {$step eq "finish"} {
  read_db $::env(ECO_METAL_ODB)
} else {
  error "ECO_METAL_STEP is $step, not route or finish"
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# mapping
set takes {}
set moves {}
set channel [open $mapping_file]
set line_number 0
while {[gets $channel line] >= 0} {
  incr line_number
  set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
  if {![llength $words]} continue
  set where "$mapping_file:$line_number"
  switch -- [lindex $words 0] {
    take {
      if {[llength $words] != 3} { error "$where: a take line names a spare and the signal it builds: $line" }
      lappend takes [list $where {*}[lrange $words 1 end]]
    }
    wire {
      if {[llength $words] != 4} { error "$where: a wire line names an instance, a pin and a net: $line" }
      lappend moves [list $where {*}[lrange $words 1 end]]
    }
    default {
      error "$where: neither a take nor a wire line: $line"
    }
  }
}
close $channel
if {![llength $takes]} { error "$mapping_file takes no spare" }

# The mapping may write a bus index plainly, where the database keeps it escaped.
proc find_instance {name where} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$::block findInst $candidate]
    if {$inst ne "NULL"} { return $inst }
  }
  error "$where: no instance $name"
}
proc supply_pin {iterm} {
  return [expr {[$iterm getSigType] in {POWER GROUND}}]
}

# spares taken
# A spare must still be free: every input on its group's tie net and every output open. Its dont_touch and its tie
# net's are cleared, since the database refuses to move a pin of a dont_touch cell.
set spare_pattern "^${SPARE_PREFIX}_x\[0-9\]+_y\[0-9\]+_"
set taken [dict create]
foreach take $takes {
  lassign $take where name signal
  set inst [find_instance $name $where]
  set name [$inst getName]
  if {![regexp $spare_pattern $name]} { error "$where: $name is not a spare" }
  if {[dict exists $taken $name]} { error "$where: spare $name is taken twice" }
  foreach iterm [$inst getITerms] {
    if {[supply_pin $iterm]} continue
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || ![string match ${SPARE_PREFIX}_*_tie0 [$net getName]]} {
        error "$where: spare $name is not free, its pin $pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
      }
      $net setDoNotTouch 0
    } elseif {$net ne "NULL"} {
      error "$where: spare $name is not free, its output $pin drives [$net getName]"
    }
  }
  $inst setDoNotTouch 0
  dict set taken $name $signal
}

# pins moved
# Every net that gains or loses a pin is a changed net. Only nets named eco_* may be created.
set changed [dict create]
set lost [dict create]
set moved [dict create]
foreach move $moves {
  lassign $move where inst_name pin net_name
  set inst [find_instance $inst_name $where]
  set name [$inst getName]
  if {[regexp $spare_pattern $name] && ![dict exists $taken $name]} {
    error "$where: spare $name is wired but not taken"
  }
  if {[$inst isDoNotTouch]} { error "$where: $name is dont_touch" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "$where: $name ([[$inst getMaster] getName]) has no pin $pin" }
  if {[supply_pin $iterm]} { error "$where: $name/$pin is a supply pin" }
  if {[dict exists $moved $name/$pin]} { error "$where: $name/$pin is wired twice" }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match eco_* $net_name]} { error "$where: no net $net_name" }
    set net [odb::dbNet_create $block $net_name]
  }
  if {[$net isSpecial]} { error "$where: $net_name is a supply net" }
  if {[$net isDoNotTouch]} { error "$where: net $net_name is dont_touch" }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old getName] eq $net_name} { error "$where: $name/$pin is already on $net_name" }
    if {[$old isDoNotTouch]} { error "$where: $name/$pin is on [$old getName], which is dont_touch" }
    $iterm disconnect
    dict set changed [$old getName] $old
    dict set lost [$old getName] 1
  }
  $iterm connect $net
  dict set changed $net_name $net
  dict set moved $name/$pin [list [expr {$old eq "NULL" ? "" : [$old getName]}] $net_name]
}

# Each changed net keeps one driver, and loads only with one.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$iterm getIoType]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list PIN [$bterm getName] [$bterm getIoType]]
  }
  return [lsort $pins]
}
dict for {net_name net} $changed {
  set drivers 0
  set loads 0
  foreach pin [net_pins $net] {
    lassign $pin owner - direction
    if {($owner ne "PIN" && $direction eq "OUTPUT") || ($owner eq "PIN" && $direction eq "INPUT")} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers > 1} { error "net $net_name has $drivers drivers after the change" }
  if {$loads && !$drivers} { error "net $net_name has $loads loads and no driver after the change" }
}
puts "eco-metal: [dict size $taken] spares taken, [dict size $moved] pins moved, [dict size $changed] changed nets"
set channel [open $stage/nets.txt w]
puts $channel [join [lsort [dict keys $changed]] \n]
close $channel

# wiring of a net as a list of the wire's steps, and back
proc wire_steps {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set steps {}
  while {1} {
    set op [$decoder next]
    switch -- $op \
      $::odb::dbWireDecoder_END_DECODE {
        break
      } $::odb::dbWireDecoder_PATH {
        lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      } $::odb::dbWireDecoder_JUNCTION {
        lappend steps [list junction [$decoder getJunctionValue] [$decoder getWireType]]
      } $::odb::dbWireDecoder_RULE {
        set rule [$decoder getRule]
        lappend steps [list rule [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]]
      } $::odb::dbWireDecoder_POINT {
        lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
      } $::odb::dbWireDecoder_POINT_EXT {
        lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
      } $::odb::dbWireDecoder_TECH_VIA {
        lappend steps [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]]
      } $::odb::dbWireDecoder_VIA {
        lappend steps [list via [$decoder getJunctionId] [[$decoder getVia] getName]]
      } $::odb::dbWireDecoder_RECT {
        lappend steps [list rect {*}[$decoder getRect]]
      } $::odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        lappend steps [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      } $::odb::dbWireDecoder_BTERM {
        lappend steps [list bterm [[$decoder getBTerm] getName]]
      } default {
        error "net [$net getName]: wire step $op is not handled"
      }
  }
  return $steps
}
proc build_wire {net steps} {
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set ids [dict create]
  set path {}
  # A path waits for the rule that may follow it.
  foreach item [concat $steps {{end}}] {
    set kind [lindex $item 0]
    if {$kind eq "rule"} {
      lassign $item - rule_name layer_name
      set rule [[$::block findNonDefaultRule $rule_name] getLayerRule [$::tech findLayer $layer_name]]
      lappend path $rule
      continue
    }
    if {[llength $path]} {
      lassign $path path_kind start type rule
      set start [expr {$path_kind eq "path" ? [$::tech findLayer $start] : [dict get $ids $start]}]
      if {$rule eq ""} {
        $encoder newPath $start $type
      } else {
        $encoder newPath $start $type $rule
      }
      set path {}
    }
    switch -- $kind {
      path - junction {
        set path $item
      }
      point {
        lassign $item - id x y ext
        dict set ids $id [expr {$ext eq "" ? [$encoder addPoint $x $y] : [$encoder addPoint $x $y $ext]}]
      }
      tech_via {
        dict set ids [lindex $item 1] [$encoder addTechVia [$::tech findVia [lindex $item 2]]]
      }
      via {
        dict set ids [lindex $item 1] [$encoder addVia [$::block findVia [lindex $item 2]]]
      }
      rect {
        $encoder addRect {*}[lrange $item 1 end]
      }
      iterm {
        $encoder addITerm [[$::block findInst [lindex $item 1]] findITerm [lindex $item 2]]
      }
      bterm {
        $encoder addBTerm [$::block findBTerm [lindex $item 1]]
      }
      end {
      }
      default {
        error "net [$net getName]: wire step $kind is not handled"
      }
    }
  }
  $encoder end
}

# A net that lost a pin is routed anew from its pins, since its old wire would still touch that pin, now on another
# net. A net that only gained pins keeps its wire, clock leaves included, and the router adds the branches to the
# new pins. The finish step takes every changed net's whole wire from the route step.
set length_before 0
dict for {net_name net} $changed {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr length_before [$wire getLength]
  if {$step eq "finish" || [dict exists $lost $net_name]} {
    odb::dbWire_destroy $wire
  }
}

if {$step eq "route"} {
  file delete $stage/wires.tcl $stage/routed.def

  # held nets
  # Each net outside the change becomes special, with every shape of its wire, vias included, as a special wire at
  # exactly its place. Special wires carry no non-default rule, though, and the router would then keep only the
  # default spacing from a clock net with a wider one. Those nets stay ordinary nets, and their wires are compared
  # after routing.
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set held 0
  set held_shapes 0
  set ruled [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    if {[$net getNonDefaultRule] ne "NULL"} {
      dict set ruled [$net getName] [wire_steps $net]
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set special [odb::dbSWire_create $net ROUTED]
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          set box [$via getBBox]
          odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr held_shapes
      }
      odb::dbWire_destroy $wire
    }
    $net setSpecial
    foreach iterm [$net getITerms] {
      $iterm setSpecial
    }
    incr held
  }
  puts "eco-metal: $held nets held as special wiring, $held_shapes shapes, [dict size $ruled] nets with a rule held as they are"

  # routing of the changed nets alone
  set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock M4-$MAX_ROUTING_LAYER
  global_route -congestion_report_file $stage/congestion.rpt -verbose
  set route_args [expr {[info exists ::env(DETAILED_ROUTE_ARGS)] ? $::env(DETAILED_ROUTE_ARGS) : ""}]
  detailed_route -output_drc $stage/route_drc.rpt -droute_end_iter 64 -verbose 1 {*}$route_args
  set channel [open $stage/route_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
  puts "eco-metal: router markers $markers"
  if {$markers} { error "the router left $markers markers on the changed nets" }
  set moved_ruled [lmap net_name [dict keys $ruled] {
    expr {[wire_steps [$block findNet $net_name]] eq [dict get $ruled $net_name] ? [continue] : $net_name}
  }]
  if {[llength $moved_ruled]} { error "the router moved [llength $moved_ruled] nets with a rule: [lrange $moved_ruled 0 9]" }

  # the new wiring, and the pins that each changed net holds, for the finish step
  set length_after 0
  set channel [open $stage/wires.tcl w]
  dict for {net_name net} $changed {
    if {[$net getWire] ne "NULL"} { incr length_after [[$net getWire] getLength] }
    puts $channel [list $net_name [net_pins $net] [wire_steps $net]]
  }
  close $channel
  write_def $stage/routed.def
} else {
  # wiring of the route step
  set channel [open $stage/wires.tcl]
  set routed [dict create]
  while {[gets $channel line] >= 0} {
    lassign $line net_name pins steps
    if {![dict exists $changed $net_name]} { error "the route step routed $net_name, which this change leaves as it is" }
    if {$pins ne [net_pins [dict get $changed $net_name]]} {
      error "net $net_name holds other pins in the route step than here"
    }
    dict set routed $net_name $steps
  }
  close $channel
  if {[dict size $routed] != [dict size $changed]} {
    error "the route step routed [dict size $routed] nets, and this change has [dict size $changed]"
  }
  set length_after 0
  dict for {net_name steps} $routed {
    if {[llength $steps]} {
      build_wire [dict get $changed $net_name] $steps
      incr length_after [[[dict get $changed $net_name] getWire] getLength]
    }
  }

  # final checks
  set faults [check_wiring]
  check_antennas -report_file $stage/antenna.rpt
  set antenna_nets [ant::antenna_violation_count]
  drt::check_drc -output_file $stage/drc.rpt
  set channel [open $stage/drc.rpt]
  set markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
  puts "eco-metal: final checks: $faults wiring faults, $antenna_nets antenna nets, $markers markers"
  if {$faults || $antenna_nets || $markers} {
    error "the changed layout has $faults wiring faults, $antenna_nets antenna nets and $markers markers"
  }

  set out $::env(ECO_METAL_OUT)
  file mkdir $out
  write_db $out/$DESIGN_NAME.odb
  write_def $out/$DESIGN_NAME.def
  write_verilog $out/$DESIGN_NAME.v
}

# report
set dbu [$block getDbUnitsPerMicron]
set report [open $stage/$step.rpt w]
dict for {name signal} $taken {
  puts $report "take $name [[[$block findInst $name] getMaster] getName] $signal"
}
dict for {pin nets} $moved {
  puts $report "wire $pin [lindex $nets 0] -> [lindex $nets 1]"
}
dict for {net_name net} $changed {
  puts $report "net $net_name [llength [$net getITerms]] pins"
}
close $report
puts "eco-metal: nets routed again: [join [lsort [dict keys $changed]]]"
puts [format "eco-metal: %s step, %d nets routed again, wire %.1f um before and %.1f um after, %.1f um added" $step \
  [dict size $changed] [expr {$length_before / double($dbu)}] [expr {$length_after / double($dbu)}] \
  [expr {($length_after - $length_before) / double($dbu)}]]

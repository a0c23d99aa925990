# Reports of the routing and skew stages

# Worst setup path of the two kinds of path whose ends share the least of the clock above the unit gates: the slot
# macros' read data into the drain, and loop stage B, which runs from the decode core's gate to its copy
proc report_clock_families {file tag} {
  set channel [open $file a]
  foreach {family from to} {
    "slot macros to the drain's read data" {ref_name == fakeram7_64x256} {u_bit_store.drain_read_data*}
    "loop stage B, metric state to metric steps" {name =~ u_decode_core.u_flip_unit.r1_*} {u_decode_core.u_flip_unit.r2_*}
  } {
    set path [lindex [find_timing_paths -from [get_cells -filter $from *] -to [get_cells $to] -path_delay max] 0]
    puts $channel [format "%s: %s, setup %.1f ps, %s -> %s" $tag $family [get_property $path slack] \
                     [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  close $channel
}

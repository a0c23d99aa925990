# Reports shared by the layout stages

# Worst setup path into each stage of the check-update loop, the stages named by their end registers
proc report_loop_stages {file} {
  close [open $file w]
  dict for {stage patterns} $::LOOP_STAGES {
    set ends [get_cells -quiet $patterns]
    set channel [open $file a]
    puts $channel "Loop stage $stage: [llength $ends] cells end it"
    close $channel
    if {[llength $ends]} {
      report_checks -path_delay max -to $ends -fields {fanout capacitance} -digits 1 >> $file
    }
  }
}

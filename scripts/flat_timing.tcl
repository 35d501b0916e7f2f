# Flat timing of the top with its partition instances, one mode and corner (sta)

proc read_parasitics {spef args} {
  # A SPEF of a flat layout may use '|' as its divider, since '/' is then part of names
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef {*}$args $spef
  sta::set_path_divider /
}

# Libraries and netlists
# The kit's Liberty has timing groups on output pins, which the reader skips.
suppress_msg 1212
foreach library $::env(FLAT_LIBRARIES) {
  read_liberty $library
}
read_verilog $::env(FLAT_BLOCK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)

set instances [get_cells $::env(FLAT_INSTANCES)]
if {[llength $instances] != [llength $::env(FLAT_INSTANCES)]} {
  error "expected instances $::env(FLAT_INSTANCES), found [llength $instances]"
}
foreach instance $instances {
  if {![get_property $instance is_hierarchical]} {
    error "[get_full_name $instance] is linked to a Liberty cell, not to the partition's netlist"
  }
}

# Parasitics
# The partition's SPEF is read once for each instance, below its path.
read_parasitics $::env(FLAT_TOP_SPEF)
foreach instance $::env(FLAT_INSTANCES) {
  read_parasitics $::env(FLAT_BLOCK_SPEF) -path $instance
}

# Constraints
# The tree counts as built, because the SDC measures its port budgets from
# the propagated tree. The top's SDC derates only its own SRAM, so the
# partitions' SRAMs, with the same typical-only views, are derated here.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
foreach macro $::env(FLAT_TYPICAL_MACROS) {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Annotation
# As in sign-off, only loaded nets count. An output left open, such as a
# dummy load of the clock tree, has no net, and a net with a driver alone
# (a tree buffer whose clock gates were moved) has nothing to annotate.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation]
    || ![regexp {Found \d+ partially unannotated drivers} $annotation]} {
  error "unreadable annotation report: $annotation"
}
set unannotated 0
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [sta::find_pin $name]
  if {$pin ne "NULL" && ![$pin is_top_level_port] && [$pin net] eq "NULL"} continue
  if {$pin ne "NULL" && ![$pin is_top_level_port]} {
    set net [$pin net]
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {![llength $loads]} continue
  }
  puts "unannotated: $name"
  incr unannotated
}

# Slack
set report $::env(FLAT_REPORT)
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_tns -digits 1 >> $report

# Every failing endpoint, with its start, for grouping by cause
set summary [file rootname $report].summary
report_checks -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0 -format summary > $summary
report_checks -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max 0 -format summary >> $summary

# Paths across the hierarchy
# A path through a partition's data pins crosses it, into the partitions or
# out of them. A path group with -through took sta over 15 minutes, so each
# direction is filtered once, for setup at the slow corner and for hold at
# the fast one.
set inputs {}
set outputs {}
foreach instance $::env(FLAT_INSTANCES) {
  foreach pin [get_pins $instance/*] {
    if {[lindex [split [get_full_name $pin] /] end] in {clk ring_clk}} continue
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
}
set crossings [file rootname $report].crossings
close [open $crossings w]
foreach {name pins} [list into_partitions $inputs out_of_partitions $outputs] {
  foreach delay $::env(FLAT_CROSS_DELAYS) {
    set paths [find_timing_paths -path_delay $delay -through $pins -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      error "no $delay path $name"
    }
    set worst [get_property [lindex $paths 0] slack]
    foreach path $paths {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    puts [format "FLAT cross_%s_%s_ns %.4f" $delay $name [expr {[sta::time_ui_sta $worst] * 1e9}]]
    report_checks -path_delay $delay -through $pins -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $crossings
  }
}

set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
puts "FLAT unannotated $unannotated"
puts [format "FLAT setup_ns %.4f" $setup]
puts [format "FLAT hold_ns %.4f" $hold]

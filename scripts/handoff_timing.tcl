# Port budgets and clocks at the port registers, one level, mode and corner (sta)

proc read_parasitics {spef} {
  # A SPEF of a flat layout may use '|' as its divider, since '/' is then part of names
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}

# Libraries, netlist and parasitics
# The kit's Liberty has timing groups on output pins, which the reader skips.
suppress_msg 1212
foreach library $::env(HANDOFF_LIBRARIES) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
read_parasitics $::env(HANDOFF_SPEF)

# Constraints
# The tree counts as built, as in sign-off, so the port budgets count from
# the mean arrival at the registers.
set ::clock_tree_built 1
foreach sdc $::env(HANDOFF_SDC) {
  read_sdc $sdc
}

# Port groups, a name and its patterns on each line
set groups {}
set stream [open $::env(HANDOFF_GROUPS)]
while {[gets $stream line] >= 0} {
  if {[string trim $line] eq ""} continue
  lappend groups [lindex $line 0] [lrange $line 1 end]
}
close $stream

set budgets [open $::env(HANDOFF_OUT)/port_slack.tsv w]
set clocks [open $::env(HANDOFF_OUT)/port_registers.tsv w]
set unit "# time unit [sta::unit_scale time] s"
puts $budgets $unit
puts $budgets "group\tcheck\tslack\tstartpoint\tendpoint"
puts $clocks $unit
puts $clocks "group\tpin\tclock\tarrival"

foreach {group patterns} $groups {
  set ports [get_ports $patterns]
  if {[llength $ports] == 0} {
    error "port group $group matches no port: $patterns"
  }
  set inputs [get_ports -quiet $patterns -filter "direction == input"]
  set outputs [get_ports -quiet $patterns -filter "direction == output"]

  # Worst setup and hold paths
  foreach {check delay} {setup max hold min} {
    set ends {}
    if {[llength $inputs]} {
      lappend ends {*}[find_timing_paths -from $inputs -path_delay $delay -group_path_count 1 -sort_by_slack]
    }
    if {[llength $outputs]} {
      lappend ends {*}[find_timing_paths -to $outputs -path_delay $delay -group_path_count 1 -sort_by_slack]
    }
    set worst {}
    foreach end $ends {
      if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
        set worst $end
      }
    }
    if {$worst eq ""} {
      puts $budgets "$group\t$check\tunconstrained\t\t"
      continue
    }
    set start [get_full_name [get_property $worst startpoint]]
    set end [get_full_name [get_property $worst endpoint]]
    puts $budgets "$group\t$check\t[get_property $worst slack]\t$start\t$end"
    set report $::env(HANDOFF_OUT)/port_paths_$check.rpt
    if {[llength $inputs]} {
      report_checks -from $inputs -path_delay $delay -fields {slew cap fanout} -digits 4 >> $report
    }
    if {[llength $outputs]} {
      report_checks -to $outputs -path_delay $delay -fields {slew cap fanout} -digits 4 >> $report
    }
  }

  # Registers next to the ports
  # These are the capture register of the worst path from each input and the
  # launch register of the worst path to each output. A macro's clock pin
  # stands for its registers.
  set pins {}
  set starts {}
  if {[llength $inputs]} {
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      # An unclocked end, such as a bounded reset path into logic, has no
      # clock pin to ask for.
      set clock [get_property $path endpoint_clock]
      if {$clock in {"" NULL}} continue
      set pin [get_property $path endpoint_clock_pin]
      if {$pin ni {"" NULL}} {
        lappend pins [list $pin [get_name $clock]]
      }
    }
  }
  if {[llength $outputs]} {
    foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      set start [get_property $path startpoint]
      set clock [get_property $path startpoint_clock]
      # A top-level port's pin is named without a hierarchy divider
      set name [get_full_name $start]
      if {$clock ni {"" NULL} && [string first / $name] >= 0} {
        lappend starts [list $name [get_name $clock]]
      }
    }
  }

  # Other queries free the path ends, so the launch registers' clock pins
  # are looked up only once the paths have been read.
  foreach entry $starts {
    lassign $entry start clock
    foreach pin [get_pins -quiet -of_objects [get_cells -of_objects [get_pins $start]] -filter "is_register_clock == 1"] {
      foreach pin_clock [get_property $pin clocks] {
        if {[get_name $pin_clock] eq $clock} {
          lappend pins [list $pin $clock]
        }
      }
    }
  }
  foreach entry [lsort -unique $pins] {
    lassign $entry pin clock
    puts $clocks "$group\t[get_full_name $pin]\t$clock\t[get_property $pin arrival_max_rise]"
  }
}
close $budgets
close $clocks

# Mean late arrival of each clock, SRAMs and partitions aside
set sums {}
foreach pin [all_registers -clock_pins] {
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  if {[get_property [get_cells -of_objects $pin] ref_name] in $::env(HANDOFF_BLOCKS)} continue
  set arrival [get_property $pin arrival_max_rise]
  foreach clock [get_property $pin clocks] {
    dict update sums [get_name $clock] entry {
      lassign [expr {[info exists entry] ? $entry : {0 0.0}}] count total
      set entry [list [incr count] [expr {$total + $arrival}]]
    }
  }
}
set means [open $::env(HANDOFF_OUT)/clock_means.tsv w]
puts $means $unit
puts $means "clock\tregisters\tmean"
dict for {clock entry} $sums {
  lassign $entry count total
  puts $means "$clock\t$count\t[expr {$total / $count}]"
}
close $means
puts "HANDOFF TIMING DONE"

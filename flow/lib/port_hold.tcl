# Hold of the port paths with the top's margin
#
# Flat timing of the top loses about 25 ps of hold on a partition's port
# paths that the partition's own timing does not see. The derate takes 5% of
# the top's clock branches on either side of a port path, which share only
# the trunk, and an input delay counted from a reference pin gets no
# reconvergence credit. On run "link_checker 04:33", rx_data[126] into
# u_rx.beat_data[126] held by 31.2 ps alone and by 3.0 ps in the flat timing
# of run "holme_lbc 06:37", and ring_in_data[3] into access_write_data[3] by
# 24.1 and 2.1 ps. So the endpoints of the input ports' paths, and the
# outputs, are repaired to their own margin, with the hold check of
# every other endpoint set aside for that round. An exception from every
# register to every register took OpenSTA over ten minutes to unset. The
# scan ports count too: left out in run "link_checker 16:46", scan_in[1]
# into its chain's first register held by 6.4 ps alone and 1.1 ps flat. The
# enables and resets are left out, since shift mode and the reset
# synchronisers time them.
proc repair_port_hold {margin} {
  set test_inputs {scan_en test_mode rst_n ring_rst_n}
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {![llength [lmap pattern $test_inputs {expr {[string match $pattern $name] ? 1 : [continue]}}]]} {
      lappend inputs $port
    }
  }
  set kept {}
  foreach pin [sta::get_fanout -from $inputs -endpoints_only] {
    dict set kept [get_full_name $pin] 1
  }
  foreach port [all_outputs] {
    dict set kept [get_full_name $port] 1
  }
  repair_hold_at $kept $margin "Port hold"
}

# Hold of the paths across the hierarchy at the top
#
# The partitions' timing views read hold 11 to 13 ps better than flat timing
# on the paths that cross a partition's edge: ring_in_data[10] into u_link0
# held by 17.4 ps on the views and 6.2 ps flat, log_data[39] of u_link3 into
# its receiver by 26.0 and 13.3 ps (run "holme_lbc 00:59"). The flat clock
# path into a partition takes the 5% derate down to its leaf, which the view
# holds as a fixed hold time, and a partition's leaves spread about its mean.
# So the endpoints at the partitions' data pins, and those that the
# partitions' outputs reach, are repaired to their own margin. The test
# controls and resets are left out, as in the partition's own port round,
# and so are the scan ports: their paths pass straight from the top's ports,
# and three hold buffers on each broke their setup at SS by 16 ps (run
# "holme_lbc 07:06"), where flat timing held them by 16.7 ps without the
# round in release 1.1.
proc repair_crossing_hold {master margin} {
  set inputs {}
  set outputs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[[$iterm getMTerm] getName] in {scan_en test_mode rst_n ring_rst_n}} continue
      if {[string match scan_* [[$iterm getMTerm] getName]]} continue
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[$iterm isInputSignal]} {
        lappend inputs $pin
      } elseif {[$iterm isOutputSignal]} {
        lappend outputs $pin
      }
    }
  }
  set kept {}
  foreach pin $inputs {
    dict set kept [get_full_name $pin] 1
  }
  foreach pin [sta::get_fanout -from $outputs -endpoints_only] {
    dict set kept [get_full_name $pin] 1
  }
  repair_hold_at $kept $margin "Crossing hold"
}

# Hold repair of some endpoints, with every other hold check set aside
proc repair_hold_at {kept margin label} {
  # A macro's output pins are endpoints to sta but no place for an exception
  set others {}
  foreach pin [sta::endpoints] {
    if {[dict exists $kept [get_full_name $pin]]} continue
    if {[get_property $pin direction] eq "output" && ![$pin is_top_level_port]} continue
    lappend others $pin
  }
  set_false_path -hold -to $others
  puts "$label: [dict size $kept] endpoints, worst\
    [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps before the round to $margin ps"
  repair_timing -hold -hold_margin $margin
  puts "$label: worst [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps after it"
  unset_path_exceptions -hold -to $others
}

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
  set others [lmap pin [sta::endpoints] {expr {[dict exists $kept [get_full_name $pin]] ? [continue] : $pin}}]
  set_false_path -hold -to $others
  puts "Port hold: [dict size $kept] port path endpoints, worst\
    [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps before the round to $margin ps"
  repair_timing -hold -hold_margin $margin
  puts "Port hold: worst port path [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps after it"
  unset_path_exceptions -hold -to $others
}

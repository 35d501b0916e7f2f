# Scan chains stitched by location after global placement
#
# SCAN_CHAINS names the chains of each clock domain by their scan port bits,
# for example "clk:0-7 ring_clk:8". A register whose output feeds only the D
# pin of the next register (a synchroniser's first stage, a delay line) is
# kept just ahead of it in its chain, so that no chain ends on a
# synchroniser's first stage and no first stage feeds anything else. Chains
# hold one clock domain each, with falling-edge registers first, so no lockup
# latch is needed.

set block [ord::get_db_block]

source $::env(FLOW_LIB)/scan_common.tcl

# A buffer between a scan port and its chain, placed at the port
# Stitching joins a port to a net that may also feed logic (a chain's last
# register) or reach a register straight from the pin, and every switching
# port needs a buffer of its own.
proc buffer_scan_port {bterm} {
  set block [$bterm getBlock]
  set name [$bterm getName]
  set net [$bterm getNet]
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  set pins [$net getITerms]
  set buffer [expr {[llength $pins] == 1 ? [[lindex $pins 0] getInst] : ""}]
  if {$buffer ne "" && [string match BUF* [[$buffer getMaster] getName]]} {
    set other [[$buffer findITerm [expr {$output ? "A" : "Y"}]] getNet]
    if {$output || [llength [$other getBTerms]] == 0} {
      return
    }
  }
  regexp {\[(\d+)\]} $name -> bit
  set kind [lindex [split $name "\["] 0]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] ${kind}_buffer_$bit]
  set port_net [odb::dbNet_create $block ${kind}_port_$bit]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm [expr {$output ? "Y" : "A"}]] connect $port_net
  [$buffer findITerm [expr {$output ? "A" : "Y"}]] connect $net
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - 1000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Registers by clock domain and edge
set registers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [clock_source [$inst findITerm CLK]] port inverted
  dict set domain $inst [list $port $inverted]
  dict lappend registers $port $inst
}

foreach chain_spec $::env(SCAN_CHAINS) {
  lassign [split $chain_spec :] port bits
  if {![dict exists $registers $port]} {
    error "no scan register is clocked by $port"
  }
  lassign [split $bits -] first last
  if {$last eq ""} {
    set last $first
  }
  dict set chain_bits $port [lsort -integer [list $first $last]]
}
foreach port [dict keys $registers] {
  if {![dict exists $chain_bits $port]} {
    error "[llength [dict get $registers $port]] registers on $port have no chain"
  }
}

# Segments of registers that must stay together
set next {}
set previous {}
foreach inst [dict keys $domain] {
  set load [only_register_load [[$inst findITerm QN] getNet]]
  if {$load eq "" || $load eq $inst || [dict get $domain $load] ne [dict get $domain $inst]} continue
  dict set next $inst $load
  dict set previous $load $inst
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set created 0

set band_height [expr {5 * [$block getDbUnitsPerMicron]}]
dict for {port members} $registers {
  set groups {}
  set visited {}
  set heads [lmap inst $members {expr {[dict exists $previous $inst] ? [continue] : $inst}}]
  # Registers left over after the heads lie on closed rings; any one of them starts its ring.
  set leftover $members
  foreach start [concat $heads $leftover] {
    if {[dict exists $visited $start]} continue
    set segment {}
    set inst $start
    while {$inst ne "" && ![dict exists $visited $inst]} {
      dict set visited $inst 1
      lappend segment $inst
      set inst [expr {[dict exists $next $inst] ? [dict get $next $inst] : ""}]
    }
    set head [lindex $segment 0]
    lassign [$head getLocation] x y
    set falling [lindex [dict get $domain $head] 1]
    dict lappend groups [list $falling [[[$head findITerm CLK] getNet] getName]] [list $segment $x $y]
  }

  # Order of the registers
  # Registers behind one clock gate or on the free clock net stay together,
  # so that neighbours in a chain mostly share a branch of the tree and few
  # shift paths need hold buffers. Falling-edge groups come first, the others
  # from north to south by their centre, and each group runs in a serpentine
  # over 5 um bands.
  set ranked {}
  dict for {key group} $groups {
    set centre [expr {[tcl::mathop::+ {*}[lmap segment $group {lindex $segment 2}]] / double([llength $group])}]
    lappend ranked [list $key [lindex $key 0] $centre]
  }
  set ordered {}
  foreach entry [lsort -integer -decreasing -index 1 [lsort -real -decreasing -index 2 $ranked]] {
    set keyed {}
    foreach segment [dict get $groups [lindex $entry 0]] {
      lassign $segment chained x y
      set band [expr {$y / $band_height}]
      lappend keyed [list $chained $band [expr {$band % 2 ? -$x : $x}]]
    }
    foreach segment [lsort -integer -decreasing -index 1 [lsort -integer -index 2 $keyed]] {
      lappend ordered [lindex $segment 0]
    }
  }
  # A segment stays whole, so chains differ in length by a segment at most.
  lassign [dict get $chain_bits $port] first last
  set count [expr {$last - $first + 1}]
  set target [expr {double([llength $members]) / $count}]
  set chains [lrepeat $count {}]
  set filled 0
  foreach segment $ordered {
    set index [expr {min($count - 1, int($filled / $target))}]
    lset chains $index [concat [lindex $chains $index] $segment]
    incr filled [llength $segment]
  }

  for {set index 0} {$index < $count} {incr index} {
    set bit [expr {$first + $index}]
    set order [lindex $chains $index]
    if {![llength $order]} {
      error "scan chain $bit on $port is empty"
    }

    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain${bit}_[incr created]"]
        $output connect $net
      }
    }
    set tail [lindex $order end]
    if {[only_register_load $net] ne ""} {
      error "scan chain $bit ends on [$tail getName], which feeds a single register"
    }

    # The chain's end takes over scan_out from the RTL's constant, behind the
    # port buffer if the flow has already added one
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    set tied [$scan_out getNet]
    set load $scan_out
    set tie ""
    for {set depth 0} {$depth < 4 && $tied ne "NULL"} {incr depth} {
      set driver [lindex [lmap pin [$tied getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
      if {$driver eq ""} break
      set cell [$driver getInst]
      if {[string match TIE* [[$cell getMaster] getName]]} {
        set tie $cell
        break
      }
      set load [lindex [lmap pin [$cell getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0]
      set tied [$load getNet]
    }
    if {$tie eq ""} {
      error "scan_out\[$bit\] is not driven by a constant"
    }
    if {$load eq $scan_out} {
      $scan_out connect $net
    } else {
      $load disconnect
      $load connect $net
    }
    if {[llength [$tied getITerms]] == 1 && ![llength [$tied getBTerms]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tied
    }
    buffer_scan_port [$block findBTerm "scan_in\[$bit\]"]
    buffer_scan_port $scan_out
    puts $report "chain $bit $port [llength $order] [[lindex $order 0] getName] [$tail getName]"
  }
}
close $report
puts "Scan: chains stitched, see $::env(REPORTS_DIR)/scan_chains.rpt"

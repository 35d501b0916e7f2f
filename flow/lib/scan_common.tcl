# Scan chain helpers shared by stitching and ordering

# Clock port and edge of a clock pin, through clock gates, buffers and inverters
proc clock_source {iterm} {
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      error "[[$iterm getInst] getName] has an open clock pin"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set drivers [lmap pin [$net getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
    if {[llength $drivers] != 1} {
      error "clock net [$net getName] has [llength $drivers] drivers"
    }
    set inst [[lindex $drivers 0] getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    if {[llength $inputs] != 1} {
      error "clock of [[$iterm getInst] getName] passes through $master [$inst getName]"
    }
    if {[string match INV* $master] || [string match CKINV* $master]} {
      set inverted [expr {!$inverted}]
    }
    set net [[lindex $inputs 0] getNet]
  }
  error "clock of [[$iterm getInst] getName] is deeper than 32 cells"
}

# The register whose D pin is the only load of a net, through single-load buffers and inverters
# Once chains are stitched, skip_scan leaves the scan inputs that a net also
# reaches out of the count.
proc only_register_load {net {skip_scan 0}} {
  for {set depth 0} {$depth < 4} {incr depth} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return ""
    }
    set loads [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    if {$skip_scan} {
      set loads [lmap pin $loads {expr {[[$pin getMTerm] getName] eq "SI" ? [continue] : $pin}}]
    }
    if {[llength $loads] != 1} {
      return ""
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [expr {[[$load getMTerm] getName] eq "D" ? $inst : ""}]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return ""
    }
    set net [[$inst findITerm Y] getNet]
  }
  return ""
}

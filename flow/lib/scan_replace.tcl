# Scan flops in place of the plain ones, before any placement
#
# Synthesis maps every register to DFFHQN (DFFHQx4 is barred), and each one
# becomes the SDFH of the same drive and flavour. SE joins scan_en here and SI
# stays open until the chains are stitched after global placement. Instance
# names are kept, so the netlist still names the RTL's registers.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
set test_mode [[$block findBTerm test_mode] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_([LRS]+)$} $master_name -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Inferred clock gates
# Yosys ties SE of the gates it infers low. In test mode every gate must
# pass the clock, so SE joins test_mode and the tie cell goes.
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable_pin [$inst findITerm SE]
  set net [$enable_pin getNet]
  if {$net eq "NULL"} {
    $enable_pin connect $test_mode
    incr opened
    continue
  }
  set tie [lindex [lmap iterm [$net getITerms] {
    expr {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]] ? [$iterm getInst] : [continue]}
  }] 0]
  if {$tie eq ""} continue
  $enable_pin disconnect
  $enable_pin connect $test_mode
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
  incr opened
}

puts "Scan: $swapped flops replaced, $opened clock gates opened by test_mode"

# A final database with seven spare faults, for the spare-cell check's case:
# a spare left movable, a resized spare, a spare whose output drives a net,
# a firm spare moved by 20 um, a whole cluster removed, a spare that is no
# longer dont_touch and a spare without its ground

read_db $::env(SPARE_CASE_IN)
set block [ord::get_db_block]
set db [ord::get_db]

# The flow makes these dont_touch, which would refuse the edits
foreach name {spare_00_nand2x1_1 spare_01_invx2_1 spare_02_bufx4_1 spare_03_nor2x1_1 spare_05_xor2x1_1} {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch false
  }
}
[$block findNet spare_02_tie_low] setDoNotTouch false

[$block findInst spare_00_nand2x1_1] setPlacementStatus PLACED
[$block findInst spare_01_invx2_1] swapMaster [$db findMaster INVx3_ASAP7_75t_R]
[[$block findInst spare_02_bufx4_1] findITerm Y] connect [$block findNet spare_02_tie_low]

set moved [$block findInst spare_03_nor2x1_1]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 20 * [$block getDbUnitsPerMicron]}] $y
$moved setPlacementStatus FIRM

foreach net {spare_04_tie_low spare_04_tie_high} {
  [$block findNet $net] setDoNotTouch false
}
foreach inst [$block getInsts] {
  if {[string match spare_04_* [$inst getName]]} {
    $inst setDoNotTouch false
    odb::dbInst_destroy $inst
  }
}

[$block findInst spare_06_invx2_1] setDoNotTouch false
[[$block findInst spare_06_invx2_1] findITerm VSS] disconnect

write_db $::env(SPARE_CASE_OUT)

# A final database with three spare faults, for the spare-cell check's case:
# a spare left movable, a resized spare and a spare whose output drives a net

read_db $::env(SPARE_CASE_IN)
set block [ord::get_db_block]
set db [ord::get_db]

# The flow makes these dont_touch, which would refuse the edits
foreach name {spare_00_nand2x1_1 spare_01_invx2_1 spare_02_bufx4_1} {
  [$block findInst $name] setDoNotTouch false
}
[$block findNet spare_02_tie_low] setDoNotTouch false

[$block findInst spare_00_nand2x1_1] setPlacementStatus PLACED
[$block findInst spare_01_invx2_1] swapMaster [$db findMaster INVx3_ASAP7_75t_R]
[[$block findInst spare_02_bufx4_1] findITerm Y] connect [$block findNet spare_02_tie_low]

write_db $::env(SPARE_CASE_OUT)

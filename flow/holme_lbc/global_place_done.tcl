# holme_lbc after global placement

source $::env(FLOW_LIB)/global_place_done.tcl

# Strip fence off
# The detailed placer keeps every cell that is not in a region's group out of
# that region, whatever its type, so the port, repair, clock and hold buffers
# that join no group could not stand in the strip (DPL-0036 on 242 of them).
# Global placement has put the top's logic in the strip by now, and
# legalisation moves it only locally.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  set region [$group getRegion]
  puts "Strip fence: [llength [$group getInsts]] cells in [$group getName], fence removed"
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}

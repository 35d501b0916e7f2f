# After global placement

# Pin strips off
# They have spread the cells by now. The detailed placer takes any placement
# blockage, partial ones too, as a hole in the rows and would reject the end
# caps and taps inside the strips. The spare clusters keep out of them.
set ::spare_keepouts {}
foreach blockage [[ord::get_db_block] getBlockages] {
  set box [$blockage getBBox]
  lappend ::spare_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

source $::env(FLOW_LIB)/scan_stitch.tcl

# Supplies of the buffers that placement added
global_connect

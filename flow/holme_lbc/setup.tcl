# holme_lbc physical plan, read by the floorplan and pin scripts
#
# The die follows from the partition's size and the margins in config.mk
# (TOP_PLAN).

# Pin strips of the strip SRAMs, as in the partition
set ::plan(pin_strip) 4.0
set ::plan(pin_strip_density) 60

# Logic between neighbouring strip SRAMs (um)
set ::plan(sram_gap) 20.0

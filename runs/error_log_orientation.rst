=====================
Error log orientation
=====================

The first run of the current RTL placed the 256x128 error log turned a quarter (R90), centred along the south edge with
its pins facing north toward the record selector and counters. Its 84 um side then ran along the south edge under the
logic. Placement and the clock stage went through with setup slack of +0.41 ps and hold slack of +14.7 ps estimated on
placement parasitics and the SRAMs' typical-only views. The run stopped in global route, at the pin access step:

.. code-block:: text

    DRT-0073: No access point for u_log.u_sram.u_macro/rd_out[0]

Cause
=====

The SRAM's signal pins are 24 nm squares on M4, one every 48 nm along one vertical edge of the macro. M4 runs
horizontally, so in an upright macro each pin lies on an M4 track of its own, and a wire leaves it straight out of the
edge. A quarter turn lays the pin edge horizontal. The pins then form a row along the M4 direction, all within the same
24 nm band, and an M4 wire could only leave a pin along the edge, through its neighbours. The router found no legal way
onto ``rd_out[0]`` and stopped there.

Fix
===

The log now stands upright in the south-west corner, mirrored (MY) so that its pins face east, toward the record
selector and counters. Its pin strip moved to the east side with it. The log fills the west edge from the south up to
85.1 um, so the receive pins were limited to the west edge above it and its 5 um strip, from 90.1 um to the north
corner, 73 um for 258 pins. The grid of the partition lost its second SRAM grid for turned macros, and the floorplan
check now fails any SRAM in a quarter-turned orientation.

A run after the fix ("link_checker 14:20") placed the log as planned and passed pin access and global route:

.. code-block:: text

    Macro u_log.u_sram.u_macro at 1.018 1.08, MY, pins east
    #macroGenAp            = 1843
    #macroValidPlanarAp    = 1042
    #macroValidViaAp       = 267
    #macroNoAp             = 0
    Total          2150499        628706           29.24%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 448689 um

=========================  ======================================  ======================================
                           first run of the current RTL            link_checker 14:20
=========================  ======================================  ======================================
error log                  R90, south edge centre, pins north      MY, south-west corner, pins east
receive pins               whole west edge                         west edge from 90.1 um up
macro pins without access  ``rd_out[0]``, run stopped              none
global route overflow      not reached                             0
=========================  ======================================  ======================================

Not checked
===========

The run "link_checker 14:20" was stopped during the timing repair after global route, so detailed routing, DRC and the
timing with the log upright have not been seen yet. The receive pins now share 73 um of edge, one pin every 0.57 um on
each of M4 and M6, and the paths from them to the input register have not been timed on routed wires.

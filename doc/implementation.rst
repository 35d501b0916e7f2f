=========================
Holme-LBC implementation
=========================

The partition ``link_checker`` is hardened once in ASAP7 and placed four times in the top level ``holme_lbc``, in one
north-south column above a strip that holds the top's own logic and SRAMs. Data crosses every partition from west to
east. Receive beats enter on the west edge, and the transmit and corrected beats leave on the east, because the receive
and transmit SerDes sit on opposite sides of the die. The control ring runs from north to south through the column, and
each partition's flit records leave on its south edge toward the strip.

The flow is OpenROAD-flow-scripts, driven by the project's Makefile, with a small library of Tcl scripts for the steps
that differ from the stock flow: macro and pin placement, scan, the SRAM clock pins and the clock stage. The
power grid is described in :doc:`power`, and the ports and their budgets in :doc:`interface`.

Partition floorplan
===================

Outline
-------

The outline follows from the synthesised area at 53% starting utilisation and a height of 1.3 times the width. The ORFS
synthesis of the current RTL gives 42,711 cells and 10,476 um\ :sup:`2`. The three SRAMs take 4,411 um\ :sup:`2` of that
by their Liberty views, which leaves 6,066 um\ :sup:`2` of standard cells. The floorplan counts the SRAMs by their LEF
outlines instead:

=====================  =====  ==============  ==================
macro                  count  outline (um)    area (um\ :sup:`2`)
=====================  =====  ==============  ==================
``fakeram7_64x256``    2      33.25 x 46.80   3,112.2
``fakeram_256x128``    1      16.72 x 84.00   1,404.5
=====================  =====  ==============  ==================

So the core must hold 6,066 + 4,517 = 10,582 um\ :sup:`2`, and at 53% it has 10,582 / 0.53 = 19,966 um\ :sup:`2`. With
``H = 1.3 W`` the width is ``sqrt(19,966 / 1.3) = 123.9 um`` and the height 161.1 um. A 1 um margin on each side,
snapped to the rows and sites, gives a die of 125.93 by 163.11 um. The netlist of run "link_checker 07:40", with two
records per beat, gave 127.0 by 164.5 um in the same way, so the outline has moved by little more than a micron since
then.

The cell count is well above the planned 24,000. The counters, the two flit generators, the CRC check and the error
locator take 54% of it, and the three-way compare 6.6% (the size table of :doc:`spec`). The choice of one record per beat is in the run record *First synthesis*.

Macros
------

================  ===================================  ==============================================================
macro             place                                reason
================  ===================================  ==============================================================
raw-beat bank 0   centre, flush with the north edge,   between the receive logic on the west and the correction and
                  pins facing east                     compare logic on the east, which reads the banks
raw-beat bank 1   centre, under bank 0, pins facing    as bank 0, the two banks forming one stack
                  east
error log         south-west corner, upright, pins     next to the record selector and counters, which sit east of it
                  facing east
================  ===================================  ==============================================================

The stack of banks is 2 x 46.8 = 93.6 um tall in a core of 161.1 um, and 33.25 um wide in 123.9 um, so about 45 um of
rows remain on each side of it for the receive path and the compare. The macro script
(``flow/link_checker/floorplan.tcl``) finds each SRAM by its master and tries the orientations until its signal pins
face the wanted side.

The error log stands upright. A quarter turn would lay its 84 um side along the south edge, but it also puts the SRAM's
M4 pins in a row along a horizontal edge, across the M4 tracks, where the router finds no access point for them. The run
record *Error log orientation* has the failure and the fix. Standing in the corner, the log fills the west edge from the
south up to 85.1 um, so the receive pins start above it.

Halos and pin strips
--------------------

Each SRAM has a 1 um keep-out on every side (``MACRO_ROWS_HALO_X`` and ``MACRO_ROWS_HALO_Y``), made by cutting the rows
around it. Outside the keep-out, along the pin edge, a strip 5 um wide is held to 60% density by a partial placement
blockage. It keeps room for the hold buffers on the SRAM inputs, which otherwise crowd the pins. The strips only steer
global placement and are removed after it, because the detailed placer takes any blockage as a hole in the rows.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 34 6 7 8 45

   * - ports
     - pins
     - edge
     - layers
     - place
   * - ``rx_data``, ``rx_valid``, ``rx_start``
     - 258
     - west
     - M4, M6
     - from 90.1 um, above the log and its strip, to the north corner
   * - ``tx_*``, ``cor_*``
     - 549
     - east
     - M4, M6
     - the whole edge
   * - ``ring_in_*``, ``scan_*``, ``test_mode``, ``rst_n``, ``ring_rst_n``
     - 39
     - north
     - M5
     - the whole edge
   * - ``clk``, ``ring_clk``
     - 2
     - north
     - M5
     - middle third, under the top's clock taps
   * - ``log_*``, ``ring_out_*``
     - 83
     - south
     - M5
     - the whole edge

The east edge is the crowded one. Its 549 pins share 161 um of edge on two layers, so each layer carries one pin every
0.59 um, about 12 M4 tracks (48 nm) or 9 M6 tracks (64 nm). The receive pins have 73 um of edge above the log for 258
pins, one every 0.57 um on each layer. The pin script is ``flow/link_checker/pins.tcl``, and the sides are listed in
``flow/link_checker/setup.tcl``.

Top floorplan
=============

The four partitions stand in one column, ``u_link0`` in the north and ``u_link3`` in the south, all in R0, so that every
receive side faces the west die edge. Below the column, a strip along the south edge holds the top's own logic and its
three 256x64 SRAMs. The margins on the west, east and north, and the channels between partitions, are about 10 um. They
carry the buffers of the ``log_`` wires, the ring hops, the scan connections and the clock taps. The north margin gives
room for the clock tap, port buffers and north pins of ``u_link0``.

.. figure:: img/holme_lbc.png

   The routed top of the release rebuild, run "holme_lbc 06:37" (146.34 by 743.58 um), with the M8 and M9 mesh over the
   four partitions and the strip along the south edge.

Size
----

The die follows from the partition's outline and margins of about 10 um. The figures below were derived once, from the
partition of run "link_checker 16:32", and are fixed as ``TOP_PLAN`` in ``flow/holme_lbc/config.mk``, so that no later
change to the partition can move the outline. The floorplan stops with an error if a partition no longer fits the column
with channels of at most 12 um. The die of 108,815 um\ :sup:`2` lies within the specification's 110,000. Every
partition corner must lie on the top's rows and on the tracks of every layer that
its pins use, or the partition's M6 pins sit half a track off the top's M6 tracks and every one of them needs a jog.
That puts the corners on steps of 8.64 um in y (rows of 0.27 um, M4 tracks of 0.048 um and M6 tracks of 0.064 um) and
1.728 um in x (sites, M3, M5 and M7). The column pitch is the largest multiple of 8.64 um that keeps the channel within
12 um. For the partition of 125.93 by 163.11 um:

==========================  ==================================================  =========
figure                      derivation                                          result
==========================  ==================================================  =========
column x (west margin)      10 um, rounded up to 1.728 um                       10.368 um
south edge of ``u_link3``   50 um strip, rounded up to 8.64 um                  51.84 um
column pitch                163.11 + 12 um, rounded down to 8.64 um             172.80 um
channel                     172.80 - 163.11                                     9.69 um
die width                   10.368 + 125.93 + 10 um east margin, rounded up     146.34 um
die height                  51.84 + 3 x 172.80 + 163.11 + 10 um, rounded up     743.58 um
north margin                743.58 - (51.84 + 3 x 172.80 + 163.11)              10.23 um
==========================  ==================================================  =========

The channels come out at 9.69 um, inside the 12 um that a plain channel may take. The strip has 50.76 um of rows above
the core edge at 1.08 um, which takes the 42 um tall SRAMs with their halos.

Strip
-----

The three SRAMs stand upright and flush with the south edge in the east part of the strip, each with its pins facing
west across 20 um of logic for its read-modify-write or write path. The log receivers and the merge sit west of them,
under the partitions' ``log_`` pins. A fence keeps every cell of the top's own logic in the strip during global
placement, so that the ``log_`` buses run the whole way south as buffered wires and every ``log_`` register sits beside
the merge. A blockage of zero density over each SRAM and its keep-out stops global placement from spreading the fenced
cells over the SRAMs. Both are removed after global placement (``flow/holme_lbc/global_place_done.tcl``), because the
detailed placer would keep every cell outside the fence's group, such as the port, repair, clock and hold buffers, out
of the strip. By then the top's logic stands in the strip, and legalisation moves it only locally.

Pins
----

Each link's receive pins lie on the west die edge beside its partition, and its transmit and corrected pins on the east
edge beside it, so the port buffers stay short. Pins on the west and east edges use M4 and M6, and those on the north
and south M5 and M7. The scan ports of link ``k`` enter the channel above it, inputs on the east and outputs on the
west. ``ring_in_*`` enters on the north edge and ``ring_out_*`` leaves on the south. The clocks, resets, test controls
and the top's own chains enter on the south edge, in the gap between strip SRAMs nearest the column of the partitions'
``clk`` pins, where the clock spine starts. The script is ``flow/holme_lbc/pins.tcl``.

Routing layers
==============

==========  ============  ==========  ===========================================================
level       signals       clocks      supply
==========  ============  ==========  ===========================================================
partition   M2 to M6      M4 to M6    rails on M1 and M2, straps on M5 and M6, supply pins on M6
top         M2 to M7      M4 to M7    M7 straps onto the partitions' M6 pins, M8 and M9 power only
==========  ============  ==========  ===========================================================

M1 carries only the cells' own pins and the rails. The grid of each level is described in :doc:`power`.

At the top, the long north-south nets (``log_`` and ``log_ready``, the ring hops, scan, resets and ``test_mode``) must
cross the partitions on M7, with their repeaters in the channels. OpenROAD's global router, given M7 as its top layer,
takes the whole area of a hard macro as blocked on M7, although the partition's abstract obstructs only M1 to M6 and the
M7 straps take about a third of the tracks. Every M7 gcell over the column read full before a net was routed, so these
nets ran in the 10 um margins on M3 to M5. Given M8 and M9 as well, the router leaves M7 over the partitions free. The
top's global routing therefore runs on M2 to M9 with no capacity on M8 and M9
(``flow/holme_lbc/global_route_start.tcl``), and detailed routing is held to M7 again
(``flow/holme_lbc/detail_route_start.tcl``). The run record *Top closure* has the figures.

Free M7 alone does not bring the ``log_`` buses over the column. Timing-driven placement and repair buffer a net by
its length, and legalisation pushes every buffer that lands on a partition into the nearest margin, where the wire then
runs on M3 (40 slew misses on ``log_data`` in run "holme_lbc F8"). After global placement, each net between a
partition's south edge and the strip therefore loses those buffers and gets one repeater in every channel that it
crosses and one at the strip's top rows (``flow/holme_lbc/global_place_done.tcl``). A partition's ``log_`` pins lie
within about 20 um of its south edge, and the same pins of the partitions above cross the same channels, so all
repeaters of one net stand in a column of their own, spread evenly over the middle 76 um of the partition's width in
the order of the pins. Each hop between two repeaters then crosses exactly one partition, straight, on M7, and the net
turns only in the channel below its pin and in the strip. For ``u_link0`` that is three hops of 172.8 um. Hops whose
ends stood at different x, or within 15 um of a partition's edge, went round by the margins on M3, because the router
takes the gcells along a partition's edge, which the abstract only half covers, for the lower layers. The hops are
kept from repair, and the short ends at the pin and in the strip are not. The 30 ``log_data`` bits that the top reads,
``log_valid`` and ``log_ready`` of ``u_link0`` to ``u_link2`` take 288 repeaters. ``u_link3`` stands on the strip and
needs none.

Over the column M7 is the only routing layer, and its straps take about a third of it, so global routing gives M7 no
further margin (the layer adjustment is 0 on M7 and 25% on M2 to M6).

Clock trees
===========

Partition
---------

The partition's ``clk`` and ``ring_clk`` trees are built by the flow's tree builder from ``BUFx12_ASAP7_75t_L`` buffers,
with clock wires on M4 and above. The tree's wires are estimated with M5's resistance, since the platform's default of
51 ohm/um would make the tree deeper than it needs to be.

The SRAM clock pins are taken off their nets before the tree is built (``flow/lib/sram_clock_detach.tcl``). Left on
the net, the builder would give the SRAMs a macro tree of their own, clocked well before or after the registers around
them, and every path into and out of the raw-beat banks would lose that difference. Once the tree exists, each SRAM
gets a branch of two buffers of its own: the first beside the driver of a net of the register tree, so that the long
wire loads only the new buffer, and the second beside the SRAM's clock pin. The net is chosen by its arrival, so that
the SRAM is clocked 10 ps before the mean of the registers, which keeps the hold of its data pins. The branch is timed
once built and built again from another net while it misses by more than 10 ps. On the nearest leaf, as in run
"link_checker 16:32", bank 0 was clocked 78 ps after the registers that write it at FF, and five of its data pins
missed hold by up to 4.9 ps after routing.

The port budgets count from the mean clock arrival at the level's registers. Once the tree exists, the clock script
(``flow/link_checker/clock.tcl``) reads the constraints again so that the budgets count from the built tree, prints the
mean insertion of ``clk`` at the slow and fast corners, and reports the earliest and latest register of each port group
against the mean at both corners. Registers more than 30 ps late get a two-buffer branch of their own from a higher net
of their branch, which leaves 20 ps of the 50 ps limit for routing. The script then repairs setup and hold at both
corners with 15 ps of hold margin. The run record *Partition clock stage* compares the ways of moving the late
registers that were tried. In run "link_checker 23:37" the clock stage printed:

=============  =====================  =====================
port group     before the branches    after (SS, ps)
=============  =====================  =====================
west (258)     +6.1 to +28.3          +6.0 to +28.2
east (554)     -10.6 to +49.9         -10.6 to +30.5
south (69)     +2.2 to +6.7           +2.1 to +6.7
=============  =====================  =====================

The top planned for about 300 ps of insertion at SS inside the partition. The tree builder has no insertion target, and
the built trees came out at 348 ps at SS and 209 ps at FF on placement parasitics (clock stage of run "link_checker
16:32"), and at 334 ps at SS and 202 ps at FF in that run's sign-off, on extracted parasitics. The views carry the
routed figure of each corner in ``link_checker_<corner>.clock`` (312 ps at SS and 195 ps at FF for the views that the
top was built on), and the top reads its partition insertion from there. Early views written from a database without
a tree carry 300 ps (``EARLY_INSERTION``).

Top
---

``clk`` and ``ring_clk`` enter on the south edge. The partitions' ``clk`` and ``ring_clk`` pins are held off the tree
builder (``flow/holme_lbc/clock_start.tcl``), which builds only the top's own register trees. The clock script
(``flow/holme_lbc/clock.tcl``) then builds one spine for each clock by hand, ``clk`` in the east margin and ``ring_clk``
in the west. A trunk runs from the port along the strip's top rows and north in the margin, with a buffer at least every
60 um, to a root at the column's mid-height. From the root a tree of equal branches reaches one tap beside each
partition's clock pin, in the channel above the partition. All four pins of one clock thus see the same cells and wire
lengths at every corner. In each margin the trunk, the halves, the branches and the top registers' return path keep
to lanes of their own, 2.1 um apart. With every spine buffer on the margin's centre line, the router put these nets on
neighbouring M5 tracks, and the coupling slowed the south half, which runs beside the trunk and the return path: in run
"holme_lbc F8" the south pair of ``clk`` pins arrived 43 ps after the north pair once routed (613 against 570 ps at SS),
with equal wire lengths and buffers on both sides.

The top's registers are clocked at the partitions' leaf arrival, that is the arrival at a partition's clock pin plus
its insertion from the views, at both corners. The port budgets then hold at both levels, because the partition's
budgets are the top's, tightened by the top's port buffers and wires (50 ps on the west and east edges). Each clock's
register tree returns down its margin from a net of the spine's trunk, so that the trunk is common to the top's and
the partitions' registers (``flow/holme_lbc/clock.tcl``). The stage picks that net by arrival: the latest one from
which the top's registers are not late at SS. Delay cells then make up the shortfall, and the one that drives the
register tree takes whichever ``BUFx`` size and flavour leaves the smaller offset at the worse corner, with at most
60 ps of output slew at SS. The stage stops when either corner ends more than ``CLOCK_BALANCE_LIMIT`` (5 ps) off, or
when a view's ``.clock`` file is missing. ``ring_clk``'s insertion in the partition is 141 ps at SS against 334 ps for
``clk``, so its registers join one buffer short of the root. After routing, ``clock_report.tcl`` writes the offsets at
both corners and the delay cells to ``clock_balance.rpt``. In the trial run "holme_lbc 15:51", on the views of
release 1.0, ``clk`` took one ``BUFx5`` (R) and ended at +3.0 ps (SS) and -2.7 ps (FF), and ``ring_clk`` took none and
ended at +3.0 and +0.7 ps. Routed, the offsets were +4.3 and -2.9 ps for ``clk`` and +1.1 and -3.3 ps for ``ring_clk``.

Balance alone does not give the paths across the partition's edge their hold at flat timing. The derate takes 5% of
the top's clock branches on each side of such a path, which share only the trunk, and an input delay counted from a
reference pin gets no reconvergence credit, so flat timing reads 22 to 28 ps less hold on them than the partition's own
timing does. In release 1.0, ``rx_data[126]`` into ``u_rx.beat_data[126]`` held by 31.2 ps in the partition and by
3.0 ps flat. The partition therefore repairs the paths of its functional ports to 45 ps in its clock stage and again
in its ECO (``flow/lib/port_hold.tcl``, ``PORT_HOLD_MARGIN``), the flow's 15 ps and that loss. In run
"link_checker 16:46" the clock stage put 964 buffers on 1,038 port path endpoints for this.

=============================  ===============  ===============  ================================================
figure at SS, run "F14"        ``clk``          ``ring_clk``     source
=============================  ===============  ===============  ================================================
partition pins, placement      652.4 to 654.5   651.5 to 651.6   clock stage, placement parasitics
partition pins, global route   660.9 to 663.2   667.1 to 667.6   global route parasitics
partition pins, routed         539.6 to 544.0   552.6 to 556.1   the flow's extracted parasitics
partition insertion            312.3            139.1            the views' ``link_checker_slow.clock``
top registers, routed          853.9 (mean)     698.4 (mean)     sign-off
=============================  ===============  ===============  ================================================

So the partitions' leaves arrive at about 854 ps for ``clk`` and 694 ps for ``ring_clk``, against the top registers'
853.9 and 698.4 ps.

Up to run "holme_lbc F6", ``ring_clk``'s partition pins hung on the tree builder's macro tree through the margins, and
the four registers that drive ``log_ready`` took their clock about 90 ps ahead of the mean, because that wire ran the
height of the column in the west margin. With the wire on M7 over the column and its repeaters in the channels, the
path to ``u_link0`` has 159 ps of setup slack at global route without the early clock (run "holme_lbc F10"), so the
registers are back on their own tree. The top's SRAM clock
pins are handled as in the partition.

Scan
====

Every flip-flop becomes a scan flop after floorplanning (``flow/lib/scan_replace.tcl``). Synthesis maps registers to
``DFFHQN`` only, and each one is swapped for the ``SDFH`` of the same drive and flavour under its own name. The scan
enable joins ``scan_en``, and the test enable of every clock gate joins ``test_mode``. In its own timing the partition's
flow leaves ``scan_en`` and ``test_mode`` free (``FLOW_TEST_FREE``) rather than at 0, so that their nets get buffer
trees and the shift paths get hold repair. Their setup checks at the core clock are dropped there, since both change
only between shift and capture, and the shift mode times them. Sign-off and the views hold both at 0 in the functional
mode.

The chains are stitched by location after global placement (``flow/lib/scan_stitch.tcl``):

=========  ============  ======  ==============
level      clock         chains  scan port bits
=========  ============  ======  ==============
partition  ``clk``       8       0 to 7
partition  ``ring_clk``  1       8
top        ``clk``       2       36 and 37
top        ``ring_clk``  1       38
=========  ============  ======  ==============

At the top, bits ``9k`` to ``9k+8`` of the scan ports pass straight to the chains of ``u_link k``, so the macro has 39
chains in all.

Registers behind one clock gate, or on the free clock net, stay together. The groups are ordered from north to south,
each runs in a serpentine over 5 um bands, and the registers are dealt out so that the chains of one domain differ in
length by one segment at most.

Once the tree is built, each chain is ordered again by clock leaf (``flow/lib/scan_order.tcl``, in the clock stage of
both levels). A chain keeps its registers, but those on one leaf net now follow each other, and the leaves follow the
clock tree down from the port, the children of each buffer from later to earlier mean arrival. A hop within a leaf
holds by about 15 ps at the fast corner without a buffer (clock-to-output 29 ps, scan input hold time 6 ps,
uncertainty 8 ps), and a hop between leaves loses about 8 ps of that to the derate on the branches below their common
buffer, which the tree order keeps short. On release 1.1's placements, the shift-hop repair of the clock stage took 42
buffers for 22 hops in the partition and 24 for 10 at the top with the tree order, against 141 for 119 and 113 for 99
with an order by distance and arrival (run record *Release 1.2 development runs*). The chain's first and last segments stay at its ends,
since they are the scan ports' registers, and a synchroniser's first stage stays just ahead of its second. Buffers
that only carried the old chain are removed. The order and the chains' lengths at placement (Manhattan distance
between the cells) are written to ``scan_order.rpt``, and the new ends to ``scan_chains.rpt``. The decision and its
paths are in *Shift hops* below. A register whose output feeds only the D pin of the next register, such as the first stage of a
synchroniser or a delay line, is kept just ahead of that register. No chain can therefore end on a synchroniser's first
stage, and the stitch stops with an error if one would.

A chain never changes clock, since each holds the registers of one domain, and within a chain the falling-edge registers
come first. So no lockup latch is needed, and none is inserted. The chains' lengths and end registers are written to
``scan_chains.rpt`` in each level's reports.

Spare cells
===========

Both levels carry spare cells for metal-only changes after tape-out. They are placed as clusters, and each cluster is
one row segment of 15 cells and two ties, one site apart, 8.8 um long:

==================  =====  ==========================================================================
cell                count  reason
==================  =====  ==========================================================================
``NAND2x1``         2      the most common two-input gates of both netlists after the buffers
``NOR2x1``          2
``INVx2``           2      also the select inverter of the mux below
``BUFx4``           1      a repeater or a delay on a new wire
``AOI21x1``         1
``OAI21x1``         1
``AO21x1``          1      the most common complex gate of both netlists
``AO22x1``          1      a two-input mux with the inverter, since the kit has no mux cell
``XOR2x1``          1
``XNOR2x1``         1      the second most common cell of the partition (the CRC and compare trees)
``DFFHQNx1``        1      a register without reset
``DFFASRHQNx1``     1      a register with asynchronous set and reset
``TIELOx1``         1      holds every input of the cluster low
``TIEHIx1``         1      holds the set and reset pins of ``DFFASRHQNx1`` inactive
==================  =====  ==========================================================================

All are the regular-Vt flavour, which most of both netlists uses, at a drive that carries a few tens of microns of M2
to M4. The outputs are left open. A spare register's clock and data pins are tied low, so it belongs to no clock tree
and to no timing path, and it is a plain ``DFFHQN`` rather than a scan flop, so it is in no chain.

The clusters are placed after global placement and scan stitching (``flow/lib/spare_cells.tcl``), so that the stitch
never sees them. Each cluster is aimed at a point of a regular grid and goes into the nearest free row segment within
half a pitch of it. A segment is free when it is clear of the macros and partitions by 2 um, of every fixed or firm
cell (taps and end caps), and of every placement blockage, the SRAM pin strips included. A
grid point with no room in reach, such as one over an SRAM, gets no cluster. Every spare is FIRM, so that
legalisation places the logic around it and no later stage moves it. The gates, the ties and both tie nets are
dont_touch, which keeps them out of resizing, buffering and every repair. The registers are not, because a dont_touch
register stops the tree builder (ODB-0370). With constant clock and data they are never on a path that repair could
change, and the spare-cell check below finds any that was resized.

==========  =========================================  ========  =============  ================================
level       grid                                       clusters  spare cells    farthest row point from a spare
==========  =========================================  ========  =============  ================================
partition   20 um over the core                        36        540            27.6 um
top         36 um over the strip, and both ends of     12        180            55 um in the strip and channels,
            each channel and of the north margin                                125 um beside the partitions
==========  =========================================  ========  =============  ================================

The figures are from the placement of run "link_checker 16:46" and from a trial placement of the top on the database
of run "holme_lbc 04:53". The 540 spares of the partition are 1.3% of its 42,711 synthesised cells and 1.1% of its
51,000 routed ones. The 180 of the top are 1.8% of its 9,741 synthesised cells. The count follows from the pitch. At
20 um the farthest point of any row is about 28 um from a cluster, which a ``x1`` gate drives with little slew, and a
cluster covers about 400 um\ :sup:`2` of rows, enough for a local fix of a few gates and a register. The top's logic
sits almost all in the strip, and its channels hold the ``log_`` repeaters and the clock taps, so its clusters are
sparser. The channel clusters stand 15 um inside the partitions' edges, clear of the repeaters' columns, which begin
25 um inside them. The repeaters are not fixed, so this rests on the positions alone (5.7 um apart in the trial). The
east and west margins beside the partitions are left to the clock spines, whose buffers stand on fixed lanes, so a
change there reaches a spare in the nearest channel, up to 125 um away, through a ``BUFx4``.

Registers whose clock pin a tie cell holds are spares to the project's own checks: the CI check's list of unclocked
registers, the floorplan check's count of plain registers and the scan shift simulation leave them out and count them
apart. Sign-off's ``constrained`` check does not count a clock pin that a constant holds.

The check ``make check-spares`` (``scripts/spare_report.py``) reads each level's final database and writes
``spare_cells.rpt`` beside the flow's reports: the count by type, each cluster's corner, and for each type the
farthest distance from any point of the rows to the nearest spare of that type. The placement writes each spare's master,
position and orientation to ``spare_plan.txt``, and the check fails when a planned spare is missing, moved or of
another master, when a cluster lacks a configured cell, when a spare is not FIRM, has an open supply pin, drives a net
or has an input off its own cluster's tie, when a gate or tie is no longer dont_touch, and when a tie net reaches
outside its cluster. It holds the distances to no bound. ``make check-spares-case`` damages seven spares in a copy of
the partition's database, one fault each, and passes only when the check reports all seven.

Power and area recovery
=======================

Release 1.1 met every limit, and the figures below are its cost. They come from its databases (runs "link_checker
22:08" and "holme_lbc 00:59") by ``make cell-purpose`` and ``scripts/power_groups.py``, and the run record *Release 1.1
baseline* has them in full. Power is taken at the typical corner on the routed netlist, with the SRAMs at the
specification's 14 mW for the partition's three, so every power figure is an estimate.

==========================================  ================  ==================
release 1.1                                 ``link_checker``  ``holme_lbc``
==========================================  ================  ==================
placed cells (taps and end caps aside)      53,335            14,689
hold buffers, all                           9,158             936
hold buffers on scan hops                   2,876             271
scan flops                                  7,016             2,139
SLVT share of cells                         8.21%             5.78%
power over the workload run                 42.5 mW           21.8 mW, own cells
power over the line-rate window             50.0 mW           not run
power with idle flits only                  37.4 mW           not run
==========================================  ================  ==================

At the peak workload the partition's clock tree takes 5.6 mW, its registers 7.8 mW and the scan-hop hold buffers
0.44 mW with the inputs they drive. With idle flits only, the tree and the registers still take 10.4 mW, because
2,542 registers have no clock gate and 1,084 of them hold the same value every cycle. Leakage at the typical
corner is 0.08 mW of standard cells, 62% of it in the SLVT cells.

Levers and targets
------------------

=================================  ==============================================  =====================================
lever                              flow step                                       target for release 1.2
=================================  ==============================================  =====================================
chains ordered by leaf, down the   clock stage of both levels, after the tree      scan-hop hold buffers at most a tenth
clock tree                         (``scan_order.tcl``)                            of release 1.1's: 287 in the
                                                                                   partition, 27 at the top
shift hops repaired apart          clock stage and global routing of both levels   every routed hop holds by 5 ps at
                                   (``scan_hold.tcl``, ``SCAN_HOLD_MARGIN``)       the fast corner in sign-off
Vt swap on the routed slack        ECO of both levels, after its repairs           SLVT share under 7% in the partition
                                   (``power_recovery.tcl``)                        and 5% at the top, setup at least
                                                                                   +20 ps at the slow corner
hold of the partition              partition ECO, ``ECO_HOLD_MARGIN`` of 7 ps      at least 5 ps at the fast corner in
                                                                                   sign-off
paths across a partition's edge    top clock stage and ECO, 30 ps                  at least 15 ps at the fast corner in
                                   (``repair_crossing_hold``)                      flat timing, in each direction
slew                               ECO repair on extracted wires at both levels    worst routed slew at least 3% under
                                   with the 15% margin, and ``BUFx6f`` for the     0.32 ns (0.310 ns) at each level
                                   top's slow channel hops
clock gates in the RTL             none                                            no change, see below
=================================  ==============================================  =====================================

Each lever is judged at the workload and with idle flits only, against release 1.1's figures. In the flow, functional
and port paths keep their 15 ps and 45 ps of hold margin. The ECO repairs every path on the routed database to 7 ps,
the partition's port paths to 45 ps and the top's paths across the partitions' edges to 30 ps. The Vt swap holds
spares, ties, port buffers, channel repeaters and every cell that drives a clock net, and leaves registers free. It
swaps SLVT cells to LVT, which keeps footprint, pins and extracted wires, and swaps back any whose output slack falls
under 20 ps or whose loads' slew passes the 15% margin. Sizing down by ``repair_timing -recover_power`` was dropped:
the repair after it built the edited nets' trees from the global routes and stopped on RSZ-0074 at both levels.

The partition's development run "link_checker 06:08" starts from release 1.1's placement and decides the shift-hop
margin, the ECO's hold margin and the Vt swap, with the chains in the order by distance and arrival that came
first (commit f5bedca). The order down the clock tree was judged on the clock stage of both levels afterwards. The
top's trial runs from "holme_lbc 05:35", on release 1.1's partition views, decide the top's clock balance at
placement and global routing. A top run on the new partition's views then decides the round across the partitions'
edges and the repeaters. Release 1.2 is a clean rebuild of the result.

Shift hops
----------

A scan flop's shift hop runs from its ``QN`` to the next flop's ``SI`` and has no logic. At the fast corner the launch
flop's clock-to-output is about 29 ps, the ``SI`` hold time about 6 ps and the hold uncertainty 8 ps, so a hop whose
two flops share a leaf holds by about 15 ps, which the flow's 15 ps repair margin leaves no room above. Any skew
against the hop then took a buffer. Of release 1.1's 7,016 hops, the routed slack without their hold buffers was
below 5 ps on 1,137, 5 to 15 ps on 1,131, and 15 ps or more on the rest. Three hops that took buffers:

==========================================================  ======  =======  ======  =======  ======================
hop (release 1.1, routed, fast corner)                      launch  capture  skew    buffers  slack
==========================================================  ======  =======  ======  =======  ======================
``u_selector.raw_q[212]`` into ``result_raw[214]``          183.5   253.7    70.2    6        19.5 ps (-53.7 without)
``u_rx.u_crc.status_seed[14]`` into ``flit_seed[14]``       200.1   228.1    28.0    1        18.7 ps (4.4 without)
``cor_flags[28]`` into ``result_raw[219]``                  217.3   254.6    37.3    1        11.8 ps (-3.3 without)
==========================================================  ======  =======  ======  =======  ======================

In the first, the launch flop sits behind ``u_selector``'s capture clock gate and the capture flop on a leaf of the
register tree whose buffer takes 74 ps to it. Stitched by location before the tree existed, neighbours in a
chain sat on different leaves and different gates.

Two changes follow. The chains are ordered by leaf down the clock tree, which removes most of the skew. And
the repair treats the shift hops apart: each repair of the flow first runs with the scan inputs' checks disabled, at
the flow's margins, and then repairs hold again at ``SCAN_HOLD_MARGIN`` of 10 ps, which only the shift hops can still
miss. The 10 ps are the 5 ps that every routed hop must keep at the fast corner in sign-off, and 5 ps for the gap
between the flow's estimate and the routed hop. On release 1.1 that gap, the hop's slack after the clock stage on
placement parasitics less its routed slack, was 0.1 ps at the median, 5.8 ps at the 99th percentile and 32.5 ps at
most, where routing moved a launch flop's clock by up to 47 ps. The ECO repairs what routing took beyond that on the
extracted wires, to its 7 ps, of which its reroute takes up to 1.5 ps.

Release 1.1's repair at a 20 ps margin stopped with RSZ-0060 after 9,382 buffers. Its worst endpoint was the shift hop
into ``result_raw[253]``, on the register tree's late leaf, at 3 ps of slack for 900 iterations (run record
*Release 1.1 baseline*).

Clock gates
-----------

The registers that hold their value with idle flits are pipeline registers of the correction and compare path
(``u_rx.mask``, ``u_rx.group_value``, ``result_class``, ``cor_flags``), the error counters' increments and the record
path (``log_data``, ``record_data``, ``u_log.port_data``). Idle flits are valid beats, so each of these loads on every
beat, and a gate would need an enable that depends on the data, such as an error located in this beat or the one
before. Together they take about 1.3 mW of the partition's 37.4 mW with idle flits, and no gate can take all of it.
The RTL therefore stays as frozen in release 1.2, and the list stands in the baseline record for a later change.

Flow
====

Each block has its settings and its own floorplan, pin, grid, clock and ECO scripts under ``flow/<block>/``, and both
share the library in ``flow/lib/``:

===========  ==========================================================================================================
stage        what the project adds to the stock stage
===========  ==========================================================================================================
synthesis    a flat Yosys run (``synth.tcl``), with the clock gate wrapper mapped to one ICG each, registers that share
             an enable behind inferred ICGs (8 registers at least), and every register on ``DFFHQN``
floorplan    fixed outline (``DIE_AREA`` and ``CORE_AREA`` in the partition, ``TOP_PLAN`` at the top), macros and pin
             strips (``floorplan.tcl``),
             grid (``pdn.tcl``), scan swap
placement    pin sides (``pins.tcl``), global placement at density 0.62 in the partition and 0.55 at the top (where
             signal nets are held to 48 pins from here on, ``FLOW_MAX_FANOUT``), then the
             strips removed (at the top also the fence and SRAM blockages), the chains stitched with a buffer at
             every scan port, at the top the
             channel repeaters, and new buffers joined to the supplies (``global_place_done.tcl``)
clock        SRAM clock pins held off, tree built, constraints read again, SRAM clocks and late port registers on
             branches of their own (partition) or pins attached and spines (top), chains ordered by leaf and
             arrival (``scan_order.tcl``), repair at both corners with the shift hops apart (``scan_hold.tcl``),
             then the partition's port paths or the top's paths across the partitions' edges to their own hold
             margin (``port_hold.tcl``) (``clock.tcl``)
route        global and detailed routing as in the stock flow, on the layers given above (at the top, global
             routing up to M9 with no capacity on M8 and M9), the repair after global routing with the shift hops
             apart
final        fill, parasitic extraction and the final database, then the input scan ports' nets renamed after
             their ports (``port_net_names.tcl``), since the netlist writer joins an input port only to a net of its
             own name
ECO          partition: late port registers, slew and timing repaired at both corners on the routed database with its
             extracted parasitics and the flow's ``DONT_USE_CELLS`` barred, the port paths' hold round, the Vt swap
             (``power_recovery.tcl``), every signal net and each changed clock net routed again (``eco.tcl``),
             then a slew round on the new wires, where a net with a pin within 5% of the limit takes an LVT
             driver and RVT buffers behind it, which keeps every wire (``eco_slew.tcl``), and the final report
             and GDS made again from ``6_1_fill.odb``; top: slew and capacitance repaired on
             the extracted wires with the flow's 15% margins, setup to 5 ps, hold to 7 ps and the paths across the
             partitions' edges to 30 ps, slow channel hops to ``BUFx6f``, the Vt swap, routed and finished in the
             same way
===========  ==========================================================================================================

The settings are ``flow/link_checker/config.mk`` and ``flow/holme_lbc/config.mk``. Synthesis maps at the slow corner,
and every later stage repairs both corners, with margins of 15% on slew and capacitance at both levels. The top reads the partition as a hard macro through its views, so the
partition is finished first. Until it is, the top can be built on early views written from the partition's newest
database.

Make targets
============

Every partition run uses 8 threads and every top run 6 (``NUM_CORES`` and ``TOP_CORES`` in the Makefile), so that
runs repeat exactly. The release rebuild repeated the figures of the runs before it exactly.

=====================================  ===============================================================================
target                                 does
=====================================  ===============================================================================
``<block>-<stage>``                    one stage of ``link_checker`` or ``holme_lbc`` (``synth``, ``floorplan``,
                                       ``place``, ``cts``, ``route``, ``final``), with the stages before it
``link_checker-eco``                   the ECO round on the partition's routed database
``<block>-views``, ``views``           the hand-off views of :doc:`integration`
``<block>-clean``, ``clean-flow``      removes one block's or both blocks' build
``test``                               what CI runs: the model's tests, the lock, the benches with coverage and
                                       mutants, the partition through placement with its checks, and the early
                                       checks of both levels
``ci-flow``                            the partition through placement, the checks on its globally placed database,
                                       and the floorplan and scan targets on the legal placement
``link_checker-check``                 the floorplan and scan targets alone, on an existing placement
``link_checker-early-views``           early views of the partition from its newest database
``holme_lbc-early-<stage>``            a stage of the top on those early views
``holme_lbc-early-check``              sign-off's early check of the top on its newest netlist or database
``signoff``                            every level from a clean checkout to GDS and views, sign-off on each level in
                                       order, then the project's own checks
``checks``                             the project's own checks: four-state reset simulation of RTL and netlists,
                                       scan shift through every chain, SLVT share, flat timing, and IR drop at each
                                       instance
=====================================  ===============================================================================

A stage follows files, not scripts, so after a change to a flow script the block must be cleaned before it is built
again. It follows dates too, so the views replace their copies only where the content differs.

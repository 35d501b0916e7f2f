==========
Power grid
==========

Supply enters Holme-LBC from the package's bump array on M9. It spreads through the top's M9 and M8 mesh, comes down
the top's M7 straps onto the M6 straps of the four ``link_checker`` partitions, and reaches the cells through each
partition's M5 straps and its M1 and M2 rails. The top's own cells in the south strip, the channels and the margins hang
from the same M7 straps through a copy of the partition's lower grid. Both rails, ``VDD`` and ``VSS``, are built the same
way at every level.

The specification holds the static drop to 3% per rail at 1.25 times the power of the peak workload. This page derives
the straps from that power, shares the drop between the two levels, and gives the feed points that sign-off's ``ir``
check uses at each level and the check that adds the two levels' drops at the four instances.

Grid
====

pdngen places the first strap of a set with its centre at the core's lower left corner plus ``-offset``, and starts
with the ground net unless told otherwise. The positions below are the ones read back from the floorplan databases of
both levels.

Partition
---------

=====  ===========  ============  =========================  ===============================================
layer  direction    width (um)    pitch of each rail (um)    use
=====  ===========  ============  =========================  ===============================================
M1     horizontal   0.018         0.54                       rails under the rows
M2     horizontal   0.018         0.54                       rails, doubled over M1
M5     vertical     0.120         5.4 (2.7 over SRAMs)       joins the rails and the SRAMs' M4 supply bars
M6     horizontal   0.288         5.4                        the block's supply pins
=====  ===========  ============  =========================  ===============================================

Each M6 pair has ``VSS`` with its centre at 0.513 um above the core's south edge and ``VDD`` 0.384 um above that, so
that the 30 straps of each rail lie at the same place in every instance.

Top
---

=====  ===========  ============  =========================  ===============================================
layer  direction    width (um)    pitch of each rail (um)    use
=====  ===========  ============  =========================  ===============================================
M7     vertical     0.544         5.4                        lands on the partitions' M6 pins and the top's own M6
M8     horizontal   2.0           ``VDD`` five straps each   four under every bump row, the rest between rows
                                  50, ``VSS`` seven
M9     vertical     2.0           as M8                      as M8, by column; M9 is the package's landing layer
=====  ===========  ============  =========================  ===============================================

The M7 straps have ``VSS`` at x = 2.08 + 5.4k um and ``VDD`` 1.024 um east of it, over the whole core. The M8 and M9
mesh repeats every 50 um with twelve straps at a 4.1 um pitch, which leaves the 2 um that pdngen keeps between them.
Under a bump column at x = 25 + 50i um, four straps lie under the 16 um pad, ``VDD`` at 17.08 to 19.08 and 25.28 to
27.28 um and ``VSS`` at 21.18 to 23.18 and 29.38 to 31.38 um, offset by 50i, so both rails pass under every pad. The
other eight give ``VSS`` five (4.78, 12.98, 33.48, 41.68 and 49.88 um, west edges) and ``VDD`` three (8.88, 37.58 and
45.78 um). The M8 straps repeat the same offsets in y. M1, M2, M5 and M6 copy the partition's grid for the top's own
cells, and over the strip's SRAMs M5 runs at half the pitch (2.7 um), with vias down to the SRAMs' M4 supply bars and up
to M6, as in the partition.

An M9 strap ends with the last M8 strap of its net. ``VDD`` ends at y = 739.58 um and ``VSS`` at 735.48 um, so the
pads of the top row (y = 725 um) have strap under their whole height, and so do those of the bottom row.

Sizing from the peak power
==========================

Power
-----

The peak workload runs all four links at line rate with a correctable error in every interleave of every flit. The
partition bench's ``workload`` run does that for 2,000 cycles, between a set-up and a read-back that draw less. The
bench prints the ends of that window (``peak_from_ns``, ``peak_to_ns``), and sign-off's power check, and the IR check
with it, take their activity from the window alone on the final netlist. The top's power comes from the same window of
the top bench's ``workload`` run. The SRAMs have typical-only views, so every figure on this page is an estimate.

==================================  =========  ============================================================================
part                                mW         source
==================================  =========  ============================================================================
partition cells                     26.71      sign-off's power check on the partition's final database, TT, run
                                               "link_checker 07:31"
(of which the clock tree)           5.75
partition SRAMs                     22.68      the same check: each SRAM's Liberty power (8.68 mW for the three) plus the
                                               specification's estimate (5, 5 and 4 mW), which the check adds to it
partition total                     49.39      ``power_mw`` of that run
top's own cells                     6.7        sign-off's power check on the top, run "holme_lbc 09:27"
top's SRAMs                         17.4       Liberty's 2.8 mW and the specification's 3 mW for each of three 256x64
die total                           221.7      ``power_mw`` of the top's run: four partitions and the top's own
==================================  =========  ============================================================================

Sign-off counts the SRAMs' Liberty power and the specification's figure together, so the SRAMs stand at 1.6 times the
specification's estimate. That figure is kept, since it is what the check judges. At the typical corner's 0.70 V the
partition draws 71 mA and the die 317 mA. Over the partition's core of 19,900 um2 with 4,500 um2 of SRAM, the cells draw
2.48 uA/um2. The die averages 2.04 W/mm2, and a partition 2.40 W/mm2. The step estimates below were worked at 42.6 mW,
the partition's power over the whole workload run, and grow with the power, by 16% at the peak.

Partition
---------

The cells' current runs along the rails to the nearest M5 strap, up to M6 and along M6 to the next crossing with the
top's M7. Each step is a uniformly loaded segment fed at both ends, whose largest drop is i r L^2 / 8. With the kit's
sheet resistances (M1 1.27, M2 0.83, M5 0.46, M6 0.38 ohm/sq) and via cuts (V2 and V3 17.2, V4 and V5 11.8 ohm):

=========================================  =========  ===============
step                                       drop (mV)  share of 0.70 V
=========================================  =========  ===============
M1 and M2 rails, 5.4 um between M5 straps  0.10       0.015%
rail to M5 via stack                       0.11       0.016%
M5, 5.4 um between M6 straps               0.14       0.020%
M5 to M6 vias (two cuts)                   0.32       0.046%
M6, 5.4 um between M7 crossings            0.05       0.007%
sum                                        0.72       0.10%
=========================================  =========  ===============

Sign-off's figure on the final database (see Results) is four to five times this sum, with the worst cells at clock
buffers, which draw much more than the average over their few microns of rail. It is still within the share, so the
partition's straps are not set by the drop. Their widths leave M5 and M6 for signals (the straps take 4.4% of M5 and
10.7% of M6), and the M6 pitch equals the top's M7 pitch so that every M6 strap is fed every 5.4 um. Were M6 fed only
under the bumps, 50 um apart, its own drop would be 4.1 mV, more than half of the partition's share.

Top
---

The top's M7 straps carry a partition's current north and south to the M8 straps of their net. At 0.40 ohm/sq and
0.544 um wide, a span of 45.5 um between two M8 straps drops 3.0 mV (0.44%). M8 and M9 are drawn at the layer's largest
width of 2 um. With four straps of each rail in every 50 um, as under the pads alone, the mesh would have 2.5 ohm/sq for
each rail and direction, and about 3.3 ohm/sq would remain in the north-south axis. Each bump of a rail serves 5,000 um2
(the rails alternate), and a uniformly loaded sheet of 3.3 ohm/sq fed at a pad of 5 to 8 um radius drops 9 to 12 mV
to the edge of that area at the partitions' density. With the M7 spans this is 12 to 15 mV, or 1.7 to 2.2%, against a
share of 1.6%. The top's mesh is the tight part of the grid. Its drop follows the bump array and the M8 and M9 straps,
whose pitch the package fixes and whose width the layer limits, so the one free choice is the number of straps. Twelve
in every 50 um fill the layer as far as pdngen's spacing allows. ``VSS`` gets seven of them (1.43 ohm/sq) and ``VDD``
five (2.0 ohm/sq), because the east end of the strip, with two of the three SRAMs, lies 50 um from the nearest ``VSS``
bump. The array starts with ``VDD`` in the south-west corner.

IR budget
=========

At 1.25 times the peak workload's power the limit is 3%, so at the peak workload's power, which sign-off analyses, the
two levels together may drop 2.4%. The drops add, because the partition's cells see the top's drop at their feed points plus their
own. The share follows the estimates above:

=========  =====  ====================================================================================
level      share  runs from
=========  =====  ====================================================================================
partition  0.8%   the crossings of the top's M7 straps over its M6 straps to its cells
top        1.6%   the bumps to those crossings, and to the top's own cells
=========  =====  ====================================================================================

Both shares stand as ``ir_drop_pct`` in the levels' limits. The partition's share includes the drop along its M6 straps
between two M7 straps, because the partition is fed only at the crossings (:doc:`design_review`, item 13).

Feed points
===========

Sign-off feeds a net at its ``power.sources`` points. ``scripts/power_sources.py`` writes them into the ``[power]``
settings of both levels (``make power-sources``) from the newest database of each level. Without a top database it takes
the top's straps from its grid script and floorplan settings instead (``--definitions``). Both give the same points.
``make check-power-sources`` compares the settings with the final databases and fails if they differ.

Partition
---------

A feed point is the centre of each crossing of a top M7 strap over a partition M6 strap of the same net, in the
partition's frame, on M6. All four partitions sit unrotated at x = 10.368 um, and the crossings' y follow the partition's
own M6 straps, so the four instances have the same 690 crossings for each rail. The script checks this, and checks in a
top database that each crossing holds an M6 to M7 via. It fails on a rotated or unplaced instance, on an instance whose
crossings differ from the others, and on a crossing without a via.

Top
---

The bumps form an array of 3 by 15 on the die of 146.34 by 743.58 um (23 ``VDD`` and 22 ``VSS``). Each bump's pad holds
points on the M9 straps of its own rail, at most 2 um apart along each strap. That is 16 points a pad, 368 for ``VDD`` and 352 for
``VSS``. A single point at each bump
centre would load the thin M9 far more than the pad does.

Drop at the four instances
==========================

Each instance sits at a different offset to the bump array, so sign-off's run at each level does not show the total.
``scripts/ir_instances.py`` (``make check-ir-instances``) reads both runs' voltage maps and adds, for every instance
and rail, the top's drop at the instance's feed points to the partition's own drop. It holds the sum, scaled by 1.25, to
3% of the supply.

A cell's voltage in the partition is a weighted mean of its feed points' voltages, with weights that add up to one, less
its own drop. The worst feed point plus the worst own drop therefore bounds the total from above, and that bound is what
the script judges. It also prints the sum with the nearest feed point, as the likely figure.

Where the top's map has nodes at the feed points, the script takes the drop at each one and fails if a feed point has no
node within 0.5 um. An instance placed off the column fails there. Where the top's analysis draws the whole partition's
current at one node, as the analysis below does, the drop at that node stands for every feed point. That node takes
all 61 mA of a partition at one place, so it reads higher than the crossings would with the current spread over all of
them.

The script fails on a missing or unreadable map, report or DEF, on a voltage outside the supply, on a rotated instance,
and on runs whose drop figures refer to another supply than 0.70 V. ``make check-ir-instances-case`` runs it on the
small case in ``tests/cases/ir_instances``: it passes with the column as placed, and must fail when ``u_link2`` is moved
2.7 um east, half an M7 pitch:

.. code-block:: text

   FAIL: u_link2 VDD: the top has no node at the feed point (3.536, 1.977) of the partition; the nearest lies 2.70 um away

Results
=======

The partition's figures come from sign-off's ``ir`` check on its final database, run "link_checker 07:31", and the
top's from the same check on run "holme_lbc 09:27", with this page's feed points, at the peak workload's power (49.39 mW
for a partition, 221.7 mW for the die). Sign-off draws each partition's own power through the top's grid, at one node
near the partition's centre. All figures are estimates, since the SRAMs have typical-only views.

==============================================  ========  ========  ==================================================
figure                                          VDD       VSS       run
==============================================  ========  ========  ==================================================
partition, worst cell                           3.59 mV   3.39 mV   sign-off, "link_checker 07:31" (limit 0.8%)
                                                0.51%     0.48%
top, worst node                                 9.76 mV   9.88 mV   sign-off, "holme_lbc 09:27" (limit 1.6%)
                                                1.39%     1.41%
top, at the partitions' nodes                   5.5 to    7.1 to    same run
                                                7.2 mV    8.6 mV
total at the instances, scaled by 1.25          1.63 to   1.88 to   ``scripts/ir_instances.py`` on runs 09:27 and
                                                1.92%     2.14%     07:31: passes (limit 3%)
==============================================  ========  ========  ==================================================

The worst nodes of both rails lie in the strip. ``VSS`` is worst at ``u_history``, at the strip's east end, 50 um from
the nearest ``VSS`` bump. ``VDD`` is worst at a buffer of the top's register tree at (73.4, 34.8) um, about 50 um from
each of the three nearest ``VDD`` bumps. The run record *Top closure* gives the trial of the strap sets.

The sum at the instances is largest for ``u_link3`` on ``VSS``:

========  ===============  ================  ==============================
instance  top at its node  partition, worst  sum at 1.25 x power
========  ===============  ================  ==============================
u_link0   6.24 / 7.49 mV   3.59 / 3.39 mV    1.76 / 1.94% (VDD / VSS)
u_link1   7.16 / 7.11 mV   3.59 / 3.39 mV    1.92 / 1.88%
u_link2   5.71 / 7.71 mV   3.59 / 3.39 mV    1.66 / 1.98%
u_link3   5.52 / 8.60 mV   3.59 / 3.39 mV    1.63 / 2.14%
========  ===============  ================  ==============================

Open
====

* Sign-off spreads a partition's current from one node near its centre, as OpenROAD's own analysis does, so the top's
  figure at the partitions includes the spreading from that node, and the instance sums are upper bounds.

=================================================
Spare cells, port hold and the two-corner balance
=================================================

These runs brought spare cells into both levels, balanced the top's registers against the partitions' leaves at both
corners, and gave the partition's port paths the hold that the top's clock branches take from them in flat timing.
All were made from a build folder that held the synthesised netlists of release 1.0 (the RTL is unchanged), with the
commits named below.

Runs
====

``link_checker 15:16`` (commit f866744) placed the first spare clusters and was stopped in its ECO. A review of the
plan found that ``global_connect`` skips dont_touch cells (ODB-0383), so the 540 gates and ties of the spares had no
supply, and that the spare registers, whose clocks are tied low, failed three of the project's checks (review rows 24
to 27 in the design review). The supplies are now joined before the cells are made dont_touch, and the checks count
a register with a tied clock as a spare.

``link_checker 16:46`` (commits 6e2a4bc and 66a5169) placed the spares again and, from its clock stage on, repaired
the port paths to 45 ps of hold (``flow/lib/port_hold.tcl``). Its clock stage was first started at 17:05 with an
exception from every register to every register, which OpenSTA took over ten minutes to unset at 28 GB. It was
stopped, and the round now sets aside the hold check of every endpoint that no functional port reaches::

    Port hold: 1038 port path endpoints, worst 15.0 ps before the round to 45 ps
    [INFO RSZ-0032] Inserted 964 hold buffers.
    Port hold: worst port path 45.0 ps after it

In the ECO the round added 20 more (worst 23.2 ps before it), and the ECO's slack on its own new wires was::

    ECO slack: slow worst setup 58.9 ps, worst hold 15.7 ps on the new wires
    ECO slack: fast worst setup 246.0 ps, worst hold 5.9 ps on the new wires

``holme_lbc 15:51`` was a trial of the top's flow on the views of release 1.0 (run "link_checker 04:33"), run to GDS
in a folder of its own to try the spares, the two-corner balance and the routed clock report before the partition was
ready. Its spares had no supply, as above, so it was not signed off.

``holme_lbc 19:38`` (commit 77bc20d) is the top on the views of run "link_checker 16:46".

Sign-off of the partition
=========================

``signoff run signoff/link_checker.toml`` on run "link_checker 16:46" passed every check but two::

    FAIL  electrical   11 of 13 items passed, 266 s
            fail slew/func/SS: 2 pins over; worst input51/A 0.3338 ns (at most 0.32), hold14702/Y 0.3321 ns (at most 0.32)
    FAIL  record       16 of 18 items passed, 0 s
            fail cell_area_um2: 7521.5, recorded as 7364.1 (within 147)
            fail wire_length_um: 3.7247e+05, recorded as 3.6402e+05 (within 7.28e+03)

``hold14702`` is an ``HB4xp67`` that the ECO's port round put on ``ring_in_data[2]``, ahead of the port buffer
``input51``. The ECO repaired slew before that round and not after it, so the ECO now runs ``repair_design`` once
more at its end (commit 1340172). No run has used that ECO yet. The record check compares with the figures of
release 1.0, which the spares and the port round have moved, and the release 1.1 rebuild records them anew. Both
stand in ``signoff/pending``.

==========================  ====================  ====================
figure, partition           release 1.0 (04:33)   run 16:46
==========================  ====================  ====================
setup slack, SS             +46.6 ps              +61.6 ps
hold slack, FF              +5.1 ps               +6.4 ps
cell area                   7,364.1 um2           7,521.5 um2
placed cells                50,945                52,693
IR drop, worst rail         0.62%                 0.71% (estimate)
clock slew                  37.3 ps               35.1 ps
port skew                   38.2 ps               37.7 ps
spare clusters              none                  36 (540 cells, 72 ties)
farthest row point          not applicable        27.6 um from a spare of each type
DRC, LVS, router markers    pass, pass, 0         pass, pass, 0
==========================  ====================  ====================

The top
=======

The clock stage balanced both clocks within the 5 ps limit at both corners, on placement parasitics::

    Clock spine: clk top registers joined at clock_spine_trunk_net5447, -1.4 ps at slow and 0.2 ps at fast from the
      partitions' leaf arrival (980.0 and 612.0 ps), delay cells clock_register_delay5504:BUFx12f_ASAP7_75t_R
    Clock spine: ring_clk top registers joined at ring_spine_trunk_net5475, 2.8 ps at slow and 0.9 ps at fast from the
      partitions' leaf arrival (804.4 and 507.5 ps), delay cells

Routed, ``clk`` moved by about 6 ps at both corners (``clock_balance.rpt``), past the stage's limit, which the stage
cannot see::

    Clock balance routed: clk top registers 852.0 ps at slow, -6.7 ps from the leaves (858.7); top registers 530.7 ps at fast, -6.1 ps from the leaves (536.8)
    Clock balance routed: ring_clk top registers 688.6 ps at slow, -0.9 ps from the leaves (689.5); top registers 434.1 ps at fast, -4.6 ps from the leaves (438.7)

Sign-off passed every check but ``levels``, which needs the partition's run to pass, and ``record``, which still holds
release 1.0's figures; both stand in ``signoff/pending``. The own checks all passed (run record *Own checks*), the
whole-chip netlist simulation and the BIST fault runs among them, but the flat hold at FF is +1.1 ps, short of the
flow's 15 ps, on ``scan_in`` paths that the port round left out.

===========================  ====================  ====================
figure, top                  release 1.0 (06:37)   run 19:38
===========================  ====================  ====================
setup slack, SS              +60.1 ps              +54.9 ps
hold slack, FF               +11.9 ps              +8.4 ps
flat setup, func SS          +37.8 ps              +16.7 ps
flat hold, FF (clk)          +3.0 ps               +1.1 ps
flat hold, FF (ring_clk)     +2.1 ps               +7.6 ps
cell area (own)              1,973.9 um2           1,932.8 um2
placed cells (own)           15,298                14,581
IR drop, worst rail          1.48%                 1.38% (estimate)
clock slew                   38.4 ps               38.1 ps
port skew                    16.0 ps               14.2 ps
spare clusters               none                  12 (180 cells, 24 ties)
DRC, LVS, router markers     pass, pass, 0         pass, pass, 0
===========================  ====================  ====================

Spare-cell reports
==================

``make check-spares`` passed on both final databases, every spare where the placement put it. Excerpts of
``spare_cells.rpt``::

    Spare cells of link_checker in build/link_checker/results/asap7/link_checker/base/6_final.odb
    36 clusters, 612 cells
    type            count  farthest um  at
    NAND2x1            72         26.9  (45.0, 121.6)
    XNOR2x1            36         24.4  (80.6, 121.6)
    DFFASRHQNx1        36         26.6  (80.6, 121.6)
    TIEHIx1            36         27.6  (80.6, 121.6)
    56405 row points every 1.0 um; farthest from a spare of any type 27.6 um

    Spare cells of holme_lbc in build/holme_lbc/results/asap7/holme_lbc/base/6_final.odb
    12 clusters, 204 cells
    type            count  farthest um  at                     not beside link_checker  at
    NAND2x1            24        124.6  (144.3, 121.9)                            54.4  (144.3, 51.7)
    DFFHQNx1           12        119.6  (1.1, 126.2)                              52.1  (75.1, 742.4)
    76026 row points every 1.0 um; farthest from a spare of any type 124.6 um

The clusters are marked in ``doc/img/link_checker_spares.png`` and ``doc/img/holme_lbc_spares.png``.

What is left
============

* The partition's two slew pins: the ECO's new ``repair_design`` (commit 1340172) has not run.
* The flat hold of the cross-level paths: the port round now takes the scan ports, and no run has used it. The ECO's
  round judges the wires from before its own routing, which moved ``ring_in_data[10]`` from over 45 ps to 28.9 ps in
  the partition, and a round on the ECO's new wires is not written.
* The routed ``clk`` offset of about 6 ps at both corners, which the clock stage, on placement parasitics, does not
  foresee.
* Release 1.1, the clean rebuild with both levels at SIGNOFF PASS.


Release 1.1 (run record *Release 1.1*) took these up: the ECO's second ``repair_design`` stopped with RSZ-0074 and was
replaced by barring the flow's ``DONT_USE_CELLS`` in the ECO, which left no slew pin; the scan ports' flat hold is no
longer among the worst paths; the routed ``clk`` offset came to -1.9 and -3.9 ps. The cross-level ring input into
``u_link0`` still holds by only +6.2 ps at FF in flat timing.

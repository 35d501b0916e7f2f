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

``holme_lbc 19:38`` (commit 1340172's flow for the top, which is that of 66a5169) is the top on the views of run
"link_checker 16:46".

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

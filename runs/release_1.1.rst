===========
Release 1.1
===========

Release 1.1 is a clean rebuild of both levels from a fresh clone, into an empty build folder on a link under
``/var/cache``, with eight threads for the partition and six for the top, on a machine whose build cache was empty.
It adds spare cells to both levels, balances the top's registers to the partitions at both corners, repairs the
partition's port paths to 45 ps of hold for flat timing, and brings the whole-chip netlist simulation and the BIST
fault runs (*Spare cells, port hold and the two-corner balance*, *Own checks*). The rebuild stopped twice on faults
in steps that no earlier run had used. Each was fixed at its cause in a commit of its own, the clone was brought
forward, and the build went on from the stage that changed. The runs are "link_checker 22:08" and
"holme_lbc 00:59" (its flow started at 00:59; the message of commit db1af3e names it by the make's start, 23:49).

Rebuild
=======

========  ==========================================  =========================================================
start     step (commit)                               result
========  ==========================================  =========================================================
22:08     ``make signoff SIGNOFF_FLAGS=--record``     partition through route and its first final report in
          (7ae1e57)                                   66 min; the ECO stopped at 23:20 with RSZ-0074
23:49     the same, resumed (ed7753a)                 ECO (70 min), views, top to GDS and views, partition
                                                      ``SIGNOFF PASS``; top ``FAIL`` on ``electrical``
                                                      (44 slew pins)
02:49     ``make holme_lbc-views`` (b804445)          top ECO, final report, GDS and views
02:50     ``signoff run --record``, partition         ``SIGNOFF PASS``, 27 checks
          (b804445)
03:35     ``signoff run --record``, top (b804445)     ``SIGNOFF PASS``, 28 checks, in 32 min
03:35     the own checks (b804445), flat timing and   all pass; flat timing and the instance IR after the
          the instance IR from 04:07                  top's record
04:03     ``signoff run --release``, partition        ``SIGNOFF PASS``, 29 checks, in 17 min
          (904cf01)
04:07     ``signoff run --release``, top (db1af3e)    ``SIGNOFF PASS``, 30 checks, in 34 min
========  ==========================================  =========================================================

The lock check reads the specification's limits beside the clone. They were not beside it for the record runs,
where the check was not applicable, and were put there for the release runs, where it passed. The release runs end::

    SIGNOFF PASS link_checker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS holme_lbc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The first stop came from the second ``repair_design`` that commit 1340172 had put at the end of the partition ECO's
timing rounds, after the port hold round. With the edited nets' parasitics invalid, it built the tree of every net
from the global routes and stopped on an unchanged net whose route reached one of its two pins::

    Port hold: worst port path 35.7 ps after it
    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_65026_/Y' and net '_30775_' at grid (92625, 24795): found route to 1 pins, expected 2

The second ``repair_design`` was there for the two slew pins of run "link_checker 16:46", which sat behind an
``HB4xp67`` delay cell of the ECO's port round. The cause of those was that the ECO never barred the flow's
``DONT_USE_CELLS``, which every stage script of the flow bars for itself, so the ECO's repairs took the weak
``HB*xp67`` cells. Commit ed7753a bars them in ``flow/lib/eco_load.tcl`` and drops the second ``repair_design``. The
port round then reached its full margin, where it had stopped at 35.7 ps with the delay cells::

    Port hold: 1056 port path endpoints, worst 15.7 ps before the round to 45 ps
    [INFO RSZ-0032] Inserted 51 hold buffers.
    Port hold: worst port path 45.0 ps after it

and on the ECO's own new wires::

    ECO slack: slow worst setup 36.4 ps, worst hold 21.3 ps on the new wires
    ECO slack: fast worst setup 237.9 ps, worst hold 3.9 ps on the new wires

The partition's sign-off then passed every check, ``electrical`` included (worst slew 0.309 ns at SS).

The second stop was the top's ``electrical`` check: 44 pins over the 0.32 ns slew limit at SS, up to 0.363 ns. The
flow repairs slew with a 15% margin on global-route estimates, and the routed wires were slower than that: a
``BUFx10`` placement buffer in ``g_receiver`` driving 96 logic pins (0.341 ns at SS, 0.351 ns at FF) and an 85 um
scan hop from ``g_receiver[2].u_receiver.g_entry[0].entry[48]`` to ``g_entry[2].entry[18]`` (0.363 ns). Release 1.0
had met the same kind of pins (run "holme_lbc 02:19"), which the margins then cured. Commit b804445 gives the top an
ECO stage on its routed database, as the partition has: slew and capacitance repaired on the extracted wires with
the flow's margins, then setup and hold to 5 ps, every signal net routed again, and the final report, GDS, port net
names, clock report and views made again. On a copy of the database it put 11 buffers on 8 nets, and the release
clone's run did the same::

    [INFO RSZ-0034] Found 8 slew violations.
    [INFO RSZ-0038] Inserted 11 buffers in 8 nets.

The partition's record run was repeated at b804445 (its inputs are unchanged since ed7753a), because its first record
had been discarded from the clone's working tree when the clone was brought forward. Its figures equal the first's.

Results
=======

=================================  ===================================  ===================================
figure                             ``link_checker`` (22:08)             ``holme_lbc`` (00:59)
=================================  ===================================  ===================================
stage reached                      GDS, ECO, views, sign-off            GDS, ECO, views, sign-off
setup WNS, SS                      +61.9 ps func, +37.8 ps shift        +51.7 ps func, +445.9 ps shift
hold WNS, SS                       +21.3 ps                             +29.5 ps
hold WNS, FF                       +3.9 ps                              +7.4 ps
clock at port registers            35.2 ps                              14.4 ps
clock slew                         37.3 ps                              38.0 ps
worst slew (limit 0.32 ns)         0.309 ns at SS                       0.317 ns at SS
IR drop VDD / VSS (estimate)       0.56 / 0.70% (share 0.8%)            1.37 / 1.39% (share 1.6%)
router markers, DRC, LVS           0, pass, pass                        0, pass, pass
synthesised cells                  42,708                               9,734 own
placed cells                       53,335                               14,689 own
cell area                          7,567.7 um2                          1,944.7 um2
wire length                        375,151 um                           160,166 um
power at TT (estimate)             42.5 mW                              192.0 mW with the four partitions
spare cells                        36 clusters: 540 spares, 72 ties     12 clusters: 180 spares, 24 ties
=================================  ===================================  ===================================

The partition's worst hold at FF is inside ``u_rx`` (``u_locator`` into ``group_value[30]``), and the top's on a scan
hop between two receiver entries. Every spare type of the partition is within 27.6 um of every point of its rows
(``make check-spares``), and the top's within 54 um outside the side margins. The top's routed clock offsets from the
partitions' leaves (``clock_balance.rpt``) are -1.9 ps (SS) and -3.9 ps (FF) for ``clk`` and -0.4 and -4.0 ps for
``ring_clk``, with one ``BUFx8`` (L) as the delay cell; at the clock stage they were +0.9 and +1.0 ps, and +2.7 and
+1.0 ps.

Own checks
==========

All pass on the release runs: four-state simulation of the RTL and both final netlists, scan shift through 9 and 39
chains (312 spare registers left out), SLVT share 8.21% and 5.78%, channels 9.691 um, spare cells against the
placement's plan on both levels, BIST with planted faults (58 runs, every fault failed on the ring for its own macro),
the whole-chip netlist simulation (36 runs, latency 14 cycles on every link, BIST 15 of 15 macros), IR at the four
instances (VDD 1.55 to 1.80%, VSS 1.97 to 2.20% at 1.25 times the power, estimate) and flat timing.

Flat timing by path group (``scripts/flat_timing.py``):

==============  ==================  ==================  ==================  ==================
mode, corner    setup ``clk``       setup ``ring_clk``  hold ``clk``        hold ``ring_clk``
==============  ==================  ==================  ==================  ==================
func, SS        +19.1 ps            +4,399.9 ps         +21.3 ps            +25.9 ps
func, FF        +239.8 ps           +4,777.4 ps         +3.9 ps             +6.2 ps
==============  ==================  ==================  ==================  ==================

Shift mode reads +18.8 ps of setup at SS and the same hold. The worst ``clk`` hold at FF, +3.9 ps, is the partition's
own path inside ``u_rx`` in all four instances, as in the partition's sign-off, and the next, +5.9 ps, is also inside
a partition. The scan inputs, at +1.1 ps in run "holme_lbc 19:38", are no longer among the worst, since the port round
now takes the scan ports. The cross-level paths at FF still hold by less than the flow's 15 ps: the top's ring input
into ``u_link0`` reads +6.2 ps (``ring_in_data[10]`` into ``access_write_data[10]``) and +7.4 ps (into
``access_write_data[26]``)::

                        0.0    0.0   clock ring_clk (rise edge)
                      410.7  410.7   clock network delay (propagated)
                        0.0  410.7 v input external delay
     1    1.1    7.1    1.0  411.7 v ring_in_data[10] (in)
     1   14.7   40.8   16.9  428.6 v input9/Y (BUFx2_ASAP7_75t_L)
     4    4.3   15.4   44.1  472.7 v u_link0/input44/Y (BUFx2_ASAP7_75t_L)
     1    0.7    4.5   17.7  490.4 v u_link0/_55378_/Y (OA21x2_ASAP7_75t_R)
                             490.4   data arrival time
                      471.6  471.6   clock network delay (propagated)
                        8.0  479.6   clock uncertainty
                        4.6  484.2   library hold time
                               6.2   slack (MET)

The input delay counts from the top's reference pin at 410.7 ps, 25 ps ahead of the top's own ``ring_clk`` registers
(435.8 ps at FF in ``clock_balance.rpt``), and the capturing register in ``u_link0``, the northmost partition, is
clocked at 471.6 ps, 32 ps after the partitions' mean leaf (439.8 ps). The path carries the two port buffers and no
hold cell. The partition's port round gave it 45 ps against the partition's own reference before its ECO routed
again, and the top's hold repair, which reads the partition through its view, added nothing. Review row 22 found the
same shape in run "holme_lbc 02:19" (``ring_in_data[3]``, reference at 412.9 ps, capture at 475.7 ps). A fix would
give the top's ring inputs into ``u_link0`` their own hold margin at the top, or count the spread of the partitions'
leaves into the partition's port margin; neither is made in this release, and the path is listed as open below.

Netlist exit criteria
=====================

As in release 1.0, sign-off's ``gatesim`` check ran each level's bench on its synthesised and final netlists from
four starts, and passed at both levels. The whole-chip netlist simulation (``make check-chip-netlist``) runs the top
bench on the top's final netlist with the partition's final netlist in all four places::

    u_link0: latency 14 cycles over 426 flits, 2000 corrected beats in 2000 cycles
    BIST: 15 of 15 macros pass
    CHIP NETLIST PASS 36 runs on 6_final.v and four instances of 6_final.v

The runs use unit delays; timing rests on static timing alone. The SRAM models and timing views are typical only.

Hand-off package
================

``make handoff`` in the rebuilt clone, at commit 874e749 (``HANDOFF_RUNS`` names the two runs at b804445), wrote the
package from the two record runs and their final databases and views::

    link_checker: run 'link_checker 22:08' at b804445d8f01, sign-off verdict PASS, modes func, shift
    holme_lbc: run 'holme_lbc 00:59' at b804445d8f01, sign-off verdict PASS, modes func, shift
    12 sta sessions, 2 at once
    157 files, 547.5 MB, in /var/cache/release11/src/build/handoff; manifest /var/cache/release11/src/build/handoff/manifest.tsv
    HANDOFF DONE

Its own ``sta`` reports agree with sign-off within 0.7 ps on the worst port paths at SS: ``cor_data[227]`` of the
partition +107.0 ps in both, ``scan_out[5]`` of the top +66.2 against +66.8 ps, and ``rx_data[182]`` into
``u_link0`` +52.4 against +51.7 ps. ``make handoff-case`` was not run again; the package script has not changed since
release 1.0, where it failed that case as it must.

Open
====

* The cross-level hold at FF is +6.2 ps, on the top's ring input into ``u_link0`` (above), short of the flow's
  15 ps. The partition's ECO judges its port round on the wires from before its own routing.
* The partition's worst hold at FF, +3.9 ps, is inside ``u_rx``; the ECO's hold margin is 5 ps and its own
  extraction read the same 3.9 ps.
* The top's worst slew after its ECO is 0.317 ns at SS on a channel repeater's input, against 0.32.

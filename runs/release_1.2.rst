===========
Release 1.2
===========

Release 1.2 is a clean rebuild of both levels from a fresh clone, into an empty build folder on a link under
``/var/cache``, with eight threads for the partition's flow and six for the top's (``NUM_CORES``, ``TOP_CORES``). It
recovers power and area at their causes and closes the margins that release 1.1 left open (implementation notes,
*Power and area recovery*): scan chains ordered down the clock tree and shift hops repaired apart, a Vt swap after the
ECO's repairs, a hold margin of 7 ps in the ECO, a hold round across the partitions' edges at the top, and slew repaired
on the extracted wires. Every figure is compared with the record *Release 1.1 baseline*, read from release 1.1's
databases with the same scripts. The runs are "link_checker 14:02" and "holme_lbc 16:19", named by the start of their
flow.

Rebuild
=======

The clone was made at commit ded5247 and ``make signoff SIGNOFF_FLAGS=--record`` started at 14:02. Two commits were
brought into the clone while it ran, each before the step that reads what it changed:

* f4ff9de empties ``signoff/pending`` before any sign-off run, since its rows described the development runs and a row
  under which nothing fails must go.
* 3eb8a22 made the top's ECO split signal nets of more than 48 pins before its slew repair. It was brought in while
  the top was in detailed routing, before its ECO. A development run of the top from its clock stage at ded5247 on the
  development partition's views (run "holme_lbc 14:03", four threads) had passed sign-off's timing and failed
  ``electrical`` on 8 pins at FF, up to 0.3215 ns against 0.32, on one 117-pin placement buffer net in the receivers.
  Extracted from that run's routed database before its ECO, the same pins read 0.264 ns at FF, under the ECO's 15%
  margin; the ECO routes every signal net again, and the rerouted net read 0.322 ns. On that database the split put
  55 buffers on 48 nets and moved the flow's worst setup from +21.7 to +18.8 ps before the repair. In the rebuild it
  broke the top (below), and commit 49bd04d takes it out again.

The partition's sign-off runs were started by hand as soon as its views were written, beside the top's flow, so that
the release does not wait for the top. They are the commands of ``make signoff``, with four threads for the partition's
runs and eight for the top's. The make was stopped once it had written the top's views, before its sign-off loop would
have repeated the partition's record run; the last lines of the top's views recipe (copying the GDS and the changed
views, and the stamp) were run by hand with the same commands.

========  ==================================================  ==================================================
start     step (commit)                                       result
========  ==================================================  ==================================================
14:02     ``make signoff SIGNOFF_FLAGS=--record`` (ded5247)   partition through route in 70 min, its ECO from
                                                              about 15:15 to 16:12, views at 16:19
16:19     the same make, top from synthesis (flow at          through route and its first final report at 17:15,
          f4ff9de, ECO at 3eb8a22)                            ECO 17:15 to 17:58, views at 18:06
16:22     ``signoff run --record``, partition (f4ff9de)       ``SIGNOFF PASS``, 28 checks, in 24 min
16:50     ``signoff run --release``, partition (9eb4b75,      ``SIGNOFF PASS``, 29 checks, in 27 min
          the record committed)
18:18     ``signoff run --record``, top (9eb4b75)             ``FAIL`` on ``electrical`` and ``slack`` (below)
========  ==================================================  ==================================================

The release run of the partition ends::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS link_checker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The whole lock, ``tb/`` included, lay beside the clone for every sign-off run, and ``lock`` passed in each.

The top's record run failed::

    FAIL  electrical   9 of 13 items passed, 138 s
            fail slew/func/SS: 1382 pins over; worst g_receiver[2].u_receiver.input_errored[3]$_DFF_P_/SE 0.4274 ns (at most 0.32), ...
            fail slew/func/TT: 23 pins over; ...
    FAIL  slack        35 of 36 items passed, 138 s
            fail setup/func/SS: -0.047066 ns (at least 0), reg_address[1]$_DFFE_PP_/QN to reg_read_data[23]$_SDFFE_PN0P_/D; 25 of 5686 endpoints miss, by 0.5906 ns in all

Both come from the ECO's fanout split of commit 3eb8a22. Its ``repair_design`` found 51 nets over 48 pins and 5 slew
misses, and put 64 buffers on 56 nets. The new nets had no parasitics in the ECO, which reads the routed database's
extraction and estimates nothing (``EST-0027``, wire load models), so the repair chose ``BUFx2`` cells and judged their
nets ideal; the ECO's own report read +6.6 ps of setup after it. Routed, ``fanout6298`` (``BUFx2``) drives 48 scan
enable pins in ``g_receiver[2]`` at 0.427 ns, and the worst setup path passes two ``BUFx2`` buffers that each drive 48
pins at 42 fF::

        48   42.1778    0.2742    0.1187    1.2622 ^ fanout6283/Y (BUFx2_ASAP7_75t_L)
        48   41.1552    0.2630    0.1656    1.4279 ^ fanout6282/Y (BUFx2_ASAP7_75t_L)
                                           -0.0471   slack (VIOLATED)

The split has been taken out (49bd04d). The 117-pin net that it was for is a placement buffer net; it needs its
fanout bounded where every net has parasitics, at placement or at global route, which means a new top run from that
stage. The run's verdict was ``SIGNOFF FAIL holme_lbc: 27 passed; failed: slack, electrical``; every other check
passed, DRC, LVS, gate-level simulation, IR (1.38% VDD, 1.39% VSS), clocks and levels among them. Hold read +32.3 ps
at SS and +9.8 ps at FF.

Own checks on the partition
===========================

The own checks that read the partition alone were run by hand on its 1.2 final netlist and database with the
Makefile's commands, and pass::

    SCAN PASS link_checker 9 chains
    FIGURE slvt_share_pct_link_checker 0.04
    XSTATE PASS link_checker netlist
    PASS: 36 spare clusters   (farthest row point from a spare of any type 27.6 um)

The scan check shifts through the chains in the order down the clock tree, which this rebuild is the first full run
of. The checks that read the top, flat timing, IR at the instances, channels, the whole-chip netlist simulation and
the BIST fault runs, wait for a top that passes.

Partition results
=================

====================================  ================================  ================================
figure                                release 1.1 (22:08)               release 1.2 (14:02)
====================================  ================================  ================================
setup WNS at SS                       +61.9 ps func, +37.8 ps shift     +39.2 ps func, +46.6 ps shift
hold WNS at SS / FF                   +21.3 / +3.9 ps                   +26.6 / +7.1 ps
worst slew at SS / FF (limit 0.32)    0.309 ns at SS                    0.268 / 0.267 ns
IR drop VSS / VDD (share 0.8%)        0.70 / 0.56%                      0.69 / 0.55% (estimate)
placed cells, taps aside              53,335                            50,045
cell area                             7,567.7 um2                       7,328.3 um2
wire length                           375,151 um                        370,765 um
power at TT, workload                 42.54 mW                          42.10 mW (estimate)
====================================  ================================  ================================

The worst hold at FF, +7.1 ps, is the shift hop from ``u_rx.u_crc.status_number[11]`` into ``flit_number[14]``'s scan
input, above the ECO's 7 ps at sign-off; in release 1.1 it was a functional path inside ``u_rx`` at +3.9 ps. The worst
setup at SS is ``counter_read_address[4]`` into ``u_counters.snapshot_high[8]``.

Cells by purpose (``scripts/cell_purpose.py`` on the final database):

===============================  =====================  =====================
purpose                          release 1.1            release 1.2
===============================  =====================  =====================
synthesised logic                39,210 / 6,321.5       35,082 / 5,801.9
spares and ties                  617 / 76.9             617 / 76.9
repair and port buffers          2,831 / 232.8          2,800 / 230.1
clock tree                       1,519 / 268.7          1,256 / 249.7
hold buffers, functional         3,593 / 261.9          3,132 / 228.3
hold buffers, scan hop           2,876 / 209.7          43 / 3.1
hold buffers, port               2,636 / 192.3          2,608 / 190.2
ECO cells                        53 / 3.9               4,507 / 548.1
**placed cells / um2**           **53,335 / 7,567.7**   **50,045 / 7,328.3**
===============================  =====================  =====================

Release 1.1's synthesised logic and clock tree are counted here as ``cell_purpose`` counts them on each database; the
baseline record splits the same cells into registers, clock gates and combinational cells; taps and end caps (2,745)
are left out, as there. In release 1.2 a cell that the ECO's Vt swap or repair resized counts as an ECO cell: 4,397
swapped cells, 20 resized and 3 added by repair, and 87 hold buffers (84 on port paths, 3 functional). The ECO row
therefore grows while the synthesised logic and the clock tree shrink by the swapped cells.

Of the 4,397 swapped cells, 263 are dummy-load inverters of the clock tree (``clkload*``, 286 in all). The swap holds
every cell that drives a clock net, as the plan says, but a dummy load only loads one, so it was swapped; the plan's
brief was to leave clock cells alone. Sign-off's clock checks pass (clock slew, port skew and the port registers'
clock). The release keeps the flow that built it; the swap's list is listed under *Open*.

The target of 287 scan-hop hold buffers (a tenth of release 1.1's) is met with 43: 28 of the 7,007 scan hops carry a
buffer, at most 5 on one hop. All hold buffers together are 5,870 (9,158), 0.84 a scan flop (1.31).

Power by group
--------------

``scripts/power_groups.py`` on the final netlist at TT, SRAMs at the specification's power beside their Liberty figure
(estimates). Idle is ``tests/activity/link_checker_idle_tb.sv`` over 4,000 cycles, the workload sign-off's whole run
of the bench's ``+test=workload``, and the peak its 2,000 line-rate cycles.

=============================  ==============  ==============  ==============
partition, mW (1.1 / 1.2)      idle            workload        peak
=============================  ==============  ==============  ==============
clock tree                     5.17 / 5.11     4.51 / 4.46     5.57 / 5.51
clock gates                    0.05 / 0.05     0.04 / 0.04     0.05 / 0.05
registers                      5.21 / 5.23     5.38 / 5.43     7.75 / 7.86
combinational                  4.11 / 3.95     8.25 / 8.07     11.63 / 11.34
hold buffers, scan hop         0.04 / 0.00     0.18 / 0.01     0.40 / 0.01
hold buffers, functional       0.14 / 0.12     0.63 / 0.53     1.03 / 0.82
hold buffers, port             0.16 / 0.16     1.02 / 1.01     1.08 / 1.06
SRAMs, Liberty                 8.48 / 8.48     8.49 / 8.49     8.50 / 8.50
SRAMs, specification           14.00 / 14.00   14.00 / 14.00   14.00 / 14.00
**total**                      37.37 / 37.11   42.48 / 42.03   50.01 / 49.16
=============================  ==============  ==============  ==============

Standard-cell leakage at TT falls from 0.092 to 0.040 mW with idle flits and from 0.083 to 0.037 mW at the peak (SLVT
0.058 to 0.0006 mW at idle); the SRAMs' 0.387 mW is unchanged. The SLVT share of the partition's cells is 0.04% after
the ECO's swap (8.21% in release 1.1): 39 SLVT cells remain, held where the swap would leave less than 20 ps of slack
or pass the slew margin. 4,474 of 7,016 registers (63.8%) are behind a clock gate, as in release 1.1, since the RTL is
unchanged.

Open
====

* The Vt swap in both levels' ECOs took the clock tree's dummy-load inverters (263 of 286 in the partition) from SLVT
  to LVT, and it does not hold the cells that the same ECO added or resized. Holding both needs a new ECO run of both
  levels and the top's flow on the new views.
* The top fails sign-off in the rebuild (``electrical``, ``slack``; above), so release 1.2 of the chip is not made and
  release 1.1 stays the chip's signed-off release. Next: bound the fanout of the top's placement buffer nets at a stage
  with parasitics for every net, run the top again from that stage on the partition's views of run
  "link_checker 14:02", then its record and release runs, and the own checks on both levels' 1.2 netlists.
* Every ECO round, at both levels, sees the nets of the cells that it adds without parasitics (``EST-0027``), its hold
  buffers included (87 in the partition, 4 at the top in this rebuild); their wires are measured only by the final
  extraction and sign-off, which passed on the partition.
* The own checks that read the top (flat timing, IR at the instances, channels, whole-chip netlist, BIST faults, and
  the top's parts of four-state, scan, SLVT and spares) have not run on 1.2 netlists.
* Top figures of this rebuild, from its failing database and so not release figures: 5 scan-hop hold buffers (release
  1.1: 271, target 27), 734 hold buffers in all (936), 14,533 placed cells and 1,930.1 um2 (14,689 and 1,944.7), SLVT
  after the swap 0.12% (5.78%); at the clock stage the top's registers joined the partitions' leaves at +2.1/-0.3 ps
  (``clk``) and +4.9/+2.7 ps (``ring_clk``) at SS/FF, and the crossing round took the cross-level paths from +16.5 to
  +30.0 ps of hold.

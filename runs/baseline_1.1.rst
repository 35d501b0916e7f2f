=====================
Release 1.1 baseline
=====================

Release 1.2 recovers power and area, and every figure of it is compared with this record. The figures come from the
release 1.1 databases of runs "link_checker 22:08" and "holme_lbc 00:59" (commit b804445), read by
``scripts/cell_purpose.py`` (``make cell-purpose``), ``scripts/power_groups.py`` (``make power-groups``) and
``scripts/flat_timing.py``. Power is computed at the typical corner, as sign-off does, on the routed netlist with its
extracted parasitics. The SRAMs have typical views only and carry the specification's power (5, 5 and 4 mW in the
partition, 3 mW each at the top) on top of their Liberty figure, as in sign-off, so every power figure here is an
estimate.

Cells by purpose
================

A cell's purpose comes from the step that added it (the names each step gives, and the databases of the stages before).
The clock tree is traced from the clock ports through buffers, inverters and gates. A hold buffer is classed by the path
through it, traced through chains of buffers to its real driver and loads: scan hop when every load is a scan input
and the driver a scan flop, port when the path starts at an input port, ends at an output port or lies between a port
and its nearest registers, and functional otherwise. No cell was left unclassified at either level.

===============================  ===============  ================  ===============  ================
purpose                          partition cells  partition um2     top cells        top um2
===============================  ===============  ================  ===============  ================
synthesised registers            7,016            2,557.3           2,139            779.7
synthesised clock gates          103              27.0              32               8.4
synthesised combinational        32,091           3,737.2           6,816            644.5
spares and ties                  617              76.9              204              25.5
port and scan port buffers       928              68.4              3,344            244.3
channel repeaters                                                   288              29.9
placement and repair buffers     1,903            164.4             316              30.2
clock tree                       1,519            268.7             603              111.7
hold buffers, functional         3,593            261.9             638              46.5
hold buffers, scan hop           2,876            209.7             271              19.8
hold buffers, port               2,636            192.3             27               2.2
ECO cells                        53               3.9               11               2.0
**placed cells**                 **53,335**       **7,567.7**       **14,689**       **1,944.7**
taps and end caps                2,745            80.0              11,559           337.1
===============================  ===============  ================  ===============  ================

The partition's 53 ECO cells are 50 port and 3 functional hold buffers; the top's 11 are slew buffers. Both levels'
counts agree with the release record.

=====================================  ==========  ======
hold buffers                           partition   top
=====================================  ==========  ======
all, with the ECO's                    9,158       936
a scan flop                            1.31        0.44
scan hops with a buffer                1,706       268
most buffers on one scan hop           6           3
port buffers on ``rx_data``            2,161
=====================================  ==========  ======

Power by group
==============

The partition runs at three loads on its final netlist. The workload is the bench's ``+test=workload`` over its whole
run of 7,742 ns, which is sign-off's window. The peak is the same run over the 2,000 line-rate cycles that the bench
measures. Idle is ``tests/activity/link_checker_idle_tb.sv``: after reset the ring sets transmit on and payload off,
the transmit beats loop back to receive through six cycles, and over a window of 4,000 cycles the bench checks 4,000
corrected beats, none flagged, one flit record per flit and no payload flit. The bench's ``+test=stalls`` run was not
used for the low load, because it puts errors in every seventh flit and in every even one.

=====================================  =========  =========  =========
partition, mW                          idle       workload   peak
=====================================  =========  =========  =========
clock tree                             5.17       4.51       5.57
clock gates                            0.05       0.04       0.05
registers                              5.21       5.38       7.75
combinational                          4.11       8.25       11.63
hold buffers, scan hop                 0.04       0.18       0.40
hold buffers, functional               0.14       0.63       1.03
hold buffers, port                     0.16       1.02       1.08
SRAMs, Liberty                         8.48       8.49       8.50
SRAMs, specification                   14.00      14.00      14.00
**total**                              **37.37**  **42.48**  **50.01**
=====================================  =========  =========  =========

Sign-off reads 42.54 mW for the same window (clock 4.55, sequential 5.35, combinational 9.98, macro 22.67, leakage
0.47). The difference is 0.06 mW, most of it in the SRAMs' Liberty power, whose views sign-off edits. The tree draws
more with idle flits than over the workload, because idle flits keep both directions at line rate for the whole
window, while the workload includes set-up and ring accesses.

With the nets they drive and the inputs at their heads, the scan-hop hold buffers take 0.44 mW at the peak (0.9%),
0.20 mW over the workload and 0.05 mW with idle flits. They switch in functional mode, since a scan input follows the
launch flop's output. All hold buffers together take 2.69 mW at the peak (5.4%).

=====================================  =========  =========
leakage at the typical corner, mW      idle       peak
=====================================  =========  =========
SLVT cells (9,563 with fill)           0.058      0.051
LVT cells (32,354)                     0.029      0.028
RVT cells (78,534)                     0.005      0.004
SRAMs                                  0.387      0.387
=====================================  =========  =========

The top's own cells at the workload (19,180 ns): clock tree 1.41 mW, clock gates 0.01, registers 0.81, combinational
2.10, hold buffers 0.004, SRAMs 8.46 (Liberty) and 9.0 (specification), 21.8 mW in all. Sign-off's clock, sequential
and combinational figures agree within 0.04 mW. Leakage is 0.013 mW in LVT, 0.011 in SLVT and 0.001 in RVT. No idle
or peak window was run at the top: its bench has no measurement flag, and the low-load bench covers the partition.

Clock gating
============

4,474 of the partition's 7,016 registers (63.8%) are behind one of its 103 clock gates, and 1,500 of the top's 2,139
(70.1%). In the partition those registers see 22.4% of the clock edges with idle flits and 29.2% at the peak.

With idle flits, 2,542 of the partition's registers have no clock gate, and 1,084 of them, in 110 groups, never change.
Their clock pins and internal power come to about 1.6 mW. The largest groups:

======================  ================================  =========  ========  ===============
module                  registers                         count      change    clock pin, mW
======================  ================================  =========  ========  ===============
``link_checker``        ``cor_data``                      256        153       0.38
``link_checker``        ``result_raw``, ``result_exp..``  2 x 256    153 each  0.77
``rx_datapath``         ``u_rx.beat_data``                256        153       0.38
``rx_datapath``         ``u_rx.mask``                     256        0         0.38
``rx_datapath``         ``u_rx.group_value``              96         0         0.14
``error_counters``      ``u_counters.increment``          90         0         0.13
``error_log``           ``u_log.port_data``               122        0         0.18
``link_checker``        ``result_class``                  64         0         0.10
``link_checker``        ``log_data``                      63         10        0.09
``link_checker``        ``record_data``                   60         0         0.09
``flit_recorder``       ``running``, ``beat_count``       60         0         0.09
======================  ================================  =========  ========  ===============

Idle flits are valid beats at line rate, so an enable on the beat's valid saves nothing. The four 256-bit stages still
change with each idle flit's header, CRC and FEC bytes. The groups that never change load on every valid beat, and
only 313 of the ungated registers have an enable in the RTL, so a gate for the rest needs a new, data-dependent
condition.

Shift hops
==========

At the fast corner, release 1.1's 7,016 shift hops held by 11.8 ps at least with their buffers. Without their hold
buffers, 1,137 of them would hold by less than 5 ps, 1,131 by 5 to 15 ps, and 4,748 by 15 ps or more. The gap between
the clock stage's estimate (placement parasitics on ``4_cts.odb``) and the routed hop was 0.1 ps at the median, 1.1 ps
at the 90th percentile, 5.8 ps at the 99th and 32.5 ps at most, over the 6,390 hops whose path and buffers were the
same in both. The largest gaps follow clock arrivals that moved in routing, up to 47 ps at the launch flop of
``u_selector.corrected_q[242]``'s hop.

The repair at a hold margin of 20 ps, run again on release 1.1's placement with that flow (scratch build, two threads),
found 6,330 endpoints under the margin and stopped with RSZ-0060 after 9,382 buffers. Its worst endpoint from the
280th iteration on was the shift hop into ``result_raw[253]``, a register on the late leaf of the register tree, which
stood at -17.0 ps against the margin from the 6,510th iteration to the 7,420th, while 1,732 buffers went in elsewhere::

         7420 |       1 |    9170 |            0 |    +5.8% | -16.969 | -269.074 | result_raw[253]$_DFF_P_/SI
    [ERROR RSZ-0060] Max buffer count reached.

Flat timing across the hierarchy
================================

With paths through the partitions' data pins reported apart, hold at the fast corner in flat timing of the release is
6.2 ps into the partitions (``ring_in_data[10]`` into ``u_link0/access_write_data[10]``, 7.4 ps into
``access_write_data[26]``) and 13.3 ps out of them (``u_link3/log_data[39]`` into its receiver's
``input_errored[0]``). On the top's own timing, with the partitions' fast views, the same paths hold by 17.4 and 26.0
ps, so the views read these paths 11 to 13 ps better than flat timing does. These figures come from the functional
mode at the fast corner alone.

Peak power and the grid
=======================

Sign-off's power, and the grid's drop with it, is the workload's average, in which the receive side is busy 29% of the
time. At the peak window the partition draws 50.0 mW, 17.6% more. Scaled by that ratio, which was not run, the
partition's own drop would be about 0.82% and the top's about 1.61%, and the sum at the instances about 2.55% at 1.25
times the power, within the 3% limit but over the 0.8% and 1.6% shares of the plan.

Not done
========

The top was not run with idle flits or over a peak window. Clock-pin power per register is an estimate from the pin's
capacitance and the register's internal power, not a figure per pin from timing. Glitches are not counted, as in
sign-off.

=============================
Release 1.2 development runs
=============================

These runs decided the flow of release 1.2 (implementation notes, *Power and area recovery*). The partition's runs
start from release 1.1's placement (run "link_checker 22:08"), whose inputs the new steps do not change, and the top's
trial runs from its placement on release 1.1's partition views. Every figure is compared with the run record *Release
1.1 baseline*.

Chain order at the partition's clock stage
==========================================

========  ==========================================================  =============================================
run       order                                                       result
========  ==========================================================  =============================================
05:29     by leaf and arrival, greedy, tolerance +3 ps                cross-leaf hops clocked over 3 ps later 623 to
                                                                      47, 211 buffers in the shift-hop round; but
                                                                      the stitch's segments were lost (below)
05:55     the same, every stitched segment kept                       535 such hops left, since pipeline stages that
                                                                      feed one register are segments too; stopped
05:59     only synchronisers' first stages kept with their second     47 such hops; shift-hop round 186 endpoints,
          stage, chain ends kept                                      220 buffers
06:08     the same, tolerance -2 ps                                   shift-hop round 119 endpoints, 141 buffers;
                                                                      the development run (commit f5bedca)
06:37     down the clock tree (clock stage alone, two threads)        shift-hop round 22 endpoints, 42 buffers
========  ==========================================================  =============================================

Run 05:29 looked for segments with ``only_register_load`` after stitching, when every register's output also reaches
the next register's scan input, so it found none. 637 registers that feed one ``D`` pin then fed a second scan input as
well, the synchronisers' first stages among them, and the new chain ends were clocked up to 56 ps late as the scan
ports' registers. Both were found by the plan's review (rows 28 and 29 of the design review), and the run was stopped
in routing. The order now counts ``D`` loads alone, keeps only a synchroniser's first stage (its ``D`` from a port or
another clock) with its second, and leaves each chain's first and last segments at its ends. On the clock-stage
database of run 06:08, the four first stages feed no scan input but their second stage's.

A hop between two leaves loses about 8 ps to the 5% derate on the branches below their common buffer, so a tolerance
of -2 ps, which asks the next leaf to be 2 ps early, left 119 hops for the repair where +3 ps left 186 (clock stage of
run 06:08 on two threads, continued on eight).

The order down the clock tree came after the top's trials below. On the partition's placement it left 22 hops for the
repair, and the chains measured 24,684 um at placement against 22,270 um as stitched and 17,785 um in the greedy
order. Both levels now use it, and the greedy order is gone from the flow. The partition's development run keeps the
greedy order of commit f5bedca.

The top's clock balance
=======================

The first top trial placed every channel repeater as a ``BUFx6f``, for the slow hop of release 1.1 (0.317 ns of slew
behind a ``BUFx4``). Its clock stage stopped on the balance of the top's registers to the partitions' leaves::

    Clock balance trial: clk joined at clock_spine_trunk_net5443, -0.0 ps at slow, +6.9 ps at fast
    Error: cts.tcl, 90 Clock spine: top registers of clk -0.0 ps at slow and 6.9 ps at fast off the partitions' leaf arrival, over 5 ps

Release 1.1's placement had joined at the same net at -13.5 and -1.2 ps, and its delay cells closed that gap. The
stronger repeaters had moved the strip's placement and slowed the register tree by 13.5 ps at SS and 8.1 ps at FF. The
join then moved one net earlier when the tree was late at either corner (-57.0 and -31.4 ps), but no chain of delay
cells in either flavour came within 5 ps at both corners (best +3.7 and -6.7 ps, over about 130 trials), since every
cell adds two to three times as much delay at SS as at FF and the trunk's ratio is 1.5. The placement therefore keeps
``BUFx4`` repeaters, and the top's ECO takes only the hops that pass the flow's 15% slew margin on extracted wires to
``BUFx6f``. Trial run "holme_lbc 06:10" then joined ``clk`` at the root with one ``BUFx8`` (+0.4 ps at SS, +0.6 ps at
FF) and ``ring_clk`` with none (+2.8 and +1.1 ps).

Chain order at the top
======================

The top's 2,139 registers sit on about 250 leaves, nine or so to a leaf, and its chains cross 240 of them. On the
placement of run "holme_lbc 06:10" (release 1.1's partition views):

==================================  ===============  ================  ==========================
order                               shift-hop round  buffers           chains' length at placement
==================================  ===============  ================  ==========================
stitched (release 1.1 flow)                                            11,196 um
greedy, weight 10 um/ps             99 endpoints     113               7,775 um
greedy, weight 40 um/ps             85 endpoints     99                8,695 um
down the clock tree                 10 endpoints     24                13,661 um
==================================  ===============  ================  ==========================

The greedy order cannot help where leaves arrive within a few picoseconds of each other, since almost every hop between
leaves then loses the derate. Down the tree, neighbouring leaves share their tree to a deep buffer. Six of the 24
buffers are the hop from ``scan_in[37]`` into ``bist_enable``, the head of chain 37, behind the BIST clock gate and
70 ps after the register that ``scan_in``'s budget counts from. The greedy round spent 90 iterations on that endpoint
at -34.4 ps without progress before it closed. The top uses the tree order.

Power recovery
==============

``repair_timing -recover_power`` was first tried on release 1.1's routed partition (6_final.odb with its parasitics),
with the cells that drive a clock net held (registers among them in that trial)::

    Power recovery: 10183 cells held, Vt counts before SL 4379 L 11328 R 37628
    [INFO RSZ-0141] Resized 2310 instances.
    Power recovery: Vt counts after SL 3461 L 10266 R 39608, SLVT 6.49%

The flow's worst setup slack went from +36.7 to +18.5 ps at SS and hold at FF from +3.9 to +5.5 ps, and 14 pins went up
to 1.2 ps over the 0.32 ns slew limit. In the ECO of run "link_checker 06:08" (07:06) and of the top's trial (07:00),
where recovery came before the repairs, it resized 2,304 and 480 cells, and the ``repair_design`` after it stopped at
both levels::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_65026_/Y' and net '_30775_' at grid (92625, 24795): found route to 1 pins, expected 2

This is release 1.1's failure of the partition ECO's second ``repair_design``: once a net's parasitics are invalid, the
repair builds its tree from the global routes, and on the routed database some of those reach one pin of two. Sizing
was therefore dropped. The ECO now swaps SLVT cells to LVT after all its repairs, with ``swapMaster``, which keeps
footprint and pins, so the extracted wires stay valid and no repair follows. A swap is undone where the cell's output
slack falls under 20 ps or its loads' slew passes the 15% margin. On the top's trial database, stopped before the
reroute::

    Crossing hold: worst 30.3 ps after it
    Channel repeaters: 1 over 272 ps taken to BUFx6f: {channel_repeater5240 308.6}
    Vt swap: 842 cells from SLVT to LVT, Vt counts before SL 846 L 6640 R 6993, after SL 4 L 7482 R 6993, SLVT 0.03%, worst setup 54.2 ps, worst hold 7.5 ps

Results
=======

Run "link_checker 06:08" (clock stage at f5bedca, ECO at 22d6c2d) and run "holme_lbc 07:06" (the top from its
placement on the partition's views before its ECO, and its own ECO on the final views, at 22d6c2d). Cells come from
``make cell-purpose``, power from ``scripts/power_groups.py`` at the typical corner (estimates, as SRAM power is the
specification's), and timing from sign-off.

=============================================  ================  ================  ===============  ===============
figure                                         partition, 1.1    partition, now    top, 1.1         top, now
=============================================  ================  ================  ===============  ===============
placed cells                                   53,335            50,074            14,689           14,535
cell area (um2)                                7,567.7           7,330.2           1,944.7          1,934.1
hold buffers, scan hop                         2,876             153               271              3
hold buffers, functional                       3,596             2,922             638              714
hold buffers, port                             2,686             2,829             27               56
SLVT share                                     8.21%             0.02%             5.78%            0.12%
cells swapped from SLVT to LVT in the ECO                        4,397                              844
=============================================  ================  ================  ===============  ===============

The hold buffer counts include the ECO's (53 in release 1.1's partition, 217 now, all but three on port paths). The
top's functional class holds the paths across the partitions' edges, which the new round repairs to 30 ps.

====================================================  ==========  ==========
partition power (mW, typical corner, estimate)        1.1         now
====================================================  ==========  ==========
line-rate window, total                               50.01       49.09
line-rate window, scan-hop hold buffers               0.44        0.02
line-rate window, functional and port hold buffers    2.25        1.96
whole workload run (sign-off's figure)                42.54       42.05
idle flits, total                                     37.37       37.10
leakage of standard cells, idle                       0.092       0.040
leakage of SLVT cells, idle                           0.058       0.0005
====================================================  ==========  ==========

=============================================  ==================  ==================
partition sign-off                             1.1                 now
=============================================  ==================  ==================
setup at SS (func / shift)                     +61.9 / +37.8 ps    +42.8 / +35.6 ps
hold at FF                                     +3.9 ps             +8.7 ps
worst slew at SS                               0.309 ns            0.273 ns
IR drop, VSS / VDD (estimate)                  0.70 / 0.56%        0.70 / 0.55%
router markers                                 0                   0
=============================================  ==================  ==================

The partition's worst hold at FF is now a shift hop (``u_tx.entries[0][129]`` into ``tx_data[204]``, +8.7 ps), so every
routed hop holds by more than the 5 ps that the margin rests on. Sign-off passes 28 checks and fails only ``record``,
against release 1.1's figures. Flat timing of the two runs holds at FF by +16.2 ps into the partitions and by
+32.2 ps out of them (functional mode), against +6.2 and +13.3 ps in release 1.1.

The top's sign-off passes 27 checks: hold at FF +9.1 ps, worst slew 0.282 ns at SS, IR drop 1.38% (VSS) and 1.30%
(VDD), power 190.0 mW with the four partitions (192.0 in release 1.1). It fails ``slack`` on four top scan ports whose
paths pass straight into a partition's ``scan_in[7]`` (-16.0 ps at SS, ``scan_in[25]`` into ``u_link2``), behind three
hold buffers each that the round across the partitions' edges added, ``record`` from that slack, and ``levels`` stays
open on the partition's record. Flat timing fails setup at SS on the same paths (-35.2 ps into ``u_link2``'s chain head
``u_tx.entries[0][48]``). The round now leaves the scan ports out, where release 1.1's flat timing held them by 16.7 ps
without it; no run has used that change yet.

The top's own cells draw 21.78 mW over the workload run (21.80 in release 1.1): clock tree 1.40, registers 0.81,
combinational 2.09, hold buffers 0.003, and the SRAMs 8.46 (Liberty) and 9.0 (specification). Their leakage at the
typical corner fell from 0.025 to 0.016 mW, of which SLVT from 0.011 to 0.001 mW. The top was not run with idle flits.


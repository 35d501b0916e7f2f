=================
Integration notes
=================

Holme-LBC is handed over as one hard macro, ``holme_lbc``, with four copies of the hardened partition ``link_checker``
inside. The chip needs only the top's views. The partition's views come along for flat timing and for checking the
power landing inside the macro. Ports and registers are in :doc:`interface`, the floorplan in :doc:`implementation` and
the grid in :doc:`power`.

Every figure on this page comes from the final databases of release 1.3, run "link_checker 07:31" (partition) and run
"holme_lbc 09:27" (top), or from their sign-off runs and their hand-off package. The release was built from a clone of
commit bb1b603 into which the commits up to e24729e were brought, each before the step that reads it (run record
*Release 1.3*), and both levels were signed off at e24729e. What remains open for an integrator is listed at the end.

Views
=====

``make views`` writes the views of each level into ``build/<level>/views/``. ``make handoff`` then collects them with
the sign-off results into ``build/handoff/<level>/``, with a manifest that gives each file's size, sha256, run and commit
(``scripts/handoff.py``). The package stops if any input is missing, if sign-off judged another database or GDS, or if
a view is older than the final database.

=============================================  ==========================================================================
file                                           use
=============================================  ==========================================================================
``layout/<level>.gds``                         layout for the chip's GDS, the kit's cells referenced by name
``layout/<level>.lef``                         abstract for placement and routing: pins, obstructions, supply pins
``liberty/<level>_slow.lib``                   timing model for setup at SS, 0.63 V, 100 C
``liberty/<level>_fast.lib``                   timing model for hold at FF
``liberty/<level>_typical.lib``                timing and power model at TT, for the chip's power analysis
``liberty/<level>_<corner>.clock``             mean clock insertion at each corner, which the level above balances to
``netlist/<level>.v``                          final netlist without physical-only cells, for equivalence and flat timing
``parasitics/<level>_<corner>.spef``           sign-off's extraction for SS, TT and FF, for flat timing
``constraints/<level>_<mode>.sdc``             the SDC of each mode as committed (it sources the sign-off helper)
``constraints/*.effective.sdc``                the same constraints as sign-off read them at each corner, with every
                                               port budget resolved to its reference register
``power/``                                     drop per rail, drop map of each rail, feed points, instance sums
``timing/<mode>_<corner>/``                    worst paths per clock group, slew and capacitance (sign-off's own
                                               reports), port budgets and port-register clocks (``sta``)
=============================================  ==========================================================================

Each Liberty view was written in a session that held only its own corner, from constraints without a driving cell on
the clock ports. With several corners loaded, the fast view would get the slow clock-to-output and hide hold misses at
the chip level. The views hold test mode off, as the functional mode does, and leave ``scan_en`` free, so that the
level above times it into the scan enable pins. Scan shift itself must be timed flat with the shift-mode SDC.

The ASAP7 kit has one set of RC rules, so the three SPEF files of a level carry the same parasitics. The corners differ
in their cell libraries only.

The port-budget and port-clock reports come from separate ``sta`` sessions on sign-off's netlist, parasitics and
constraints (``scripts/handoff_timing.tcl``). Sign-off's own figures, repeated in ``signoff_items.txt`` of each mode and
corner, are the ones that count. In the package of release 1.3 the partition's worst port paths agree with sign-off
within 0.2 ps at every corner: its worst output, at ``cor_data[211]``, reads +74.8 ps at SS in both, and its worst
input, ``log_ready``, +27.8 ps. At the top the two agree on ``ring_clk``'s port paths and differ by 2.9 ps at SS on
``clk``'s (0.6 ps at TT, 0.4 ps at FF). ``scan_in[36]`` into a receiver entry reads +37.1 ps in the package against
sign-off's +34.2 ps, and ``cor_data[979]`` out of ``u_link3`` +71.5 against +74.4 ps. The committed SDC takes the
register nearest the mean arrival as the budgets' reference, and each session resolves it itself: the package's
session counts the budgets from an arrival of 926.3 ps, sign-off's from 929.2 ps. Sign-off's resolution is the one in
``constraints/*.effective.sdc``. Sign-off reads the top's worst hold at FF as +8.1 ps, on the event-history SRAM's
write data (``merged_record[18]`` into ``wd_in[18]``), an estimate (see Estimates).

Placement
=========

The macro measures 146.34 by 743.58 um and must be placed in R0 or MX, so that the receive side faces the receive
SerDes on the west and the transmit and corrected beats face the east. Signals use M2 to M7 inside the macro. M8 and M9
carry only power, and the chip's bump array lands on M9.

=========================================  ======  ===========  ============  ====================  =====================
ports                                      count   side         clock         budget                driver or load
=========================================  ======  ===========  ============  ====================  =====================
``rx_data``, ``rx_valid``, ``rx_start``    1,032   west         ``clk``       input 380 ps          ``BUFx4_ASAP7_75t_R``
``tx_ready``                               4       east         ``clk``       input 380 ps          ``BUFx4_ASAP7_75t_R``
``tx_data``, ``tx_valid``, ``tx_start``    1,032   east         ``clk``       output 400 ps         10 fF
``cor_data``, ``cor_flags``,               1,160   east         ``clk``       output 500 ps         10 fF
``cor_valid``, ``cor_start``
``ring_in_data``, ``ring_in_valid``        17      north        ``ring_clk``  input 4.5 ns          ``BUFx4_ASAP7_75t_R``
``ring_out_data``, ``ring_out_valid``      17      south        ``ring_clk``  output 4.5 ns         10 fF
``scan_in``                                39      east, south  both          input 500 ps or 4.5   ``BUFx4_ASAP7_75t_R``
                                                                              ns (ring chains)
``scan_out``                               39      west, south  both          output 500 ps or 4.5  10 fF
                                                                              ns (ring chains)
``scan_en``                                1       south        both          input 500 ps          ``BUFx4_ASAP7_75t_R``
``test_mode``                              1       south        none          static                ``BUFx4_ASAP7_75t_R``
``rst_n``, ``ring_rst_n``                  2       south        none          asynchronous          ``BUFx4_ASAP7_75t_R``
``clk``, ``ring_clk``                      2       south        own           clock                 ``BUFx8_ASAP7_75t_R``
=========================================  ======  ===========  ============  ====================  =====================

Each budget is counted from the mean clock arrival at the macro's own registers, so the chip must launch and capture at
that arrival (see Clocks). The sides are read from the LEF by the hand-off script. Link ``k`` has its receive pins
beside ``u_link k`` on the west and its transmit and corrected pins beside it on the east, so the four links are stacked
north (link 0) to south (link 3). The scan inputs of link ``k`` enter on the east edge in the channel above ``u_link k``,
and its scan outputs leave on the west. The clocks, resets, test controls and the top's own chains (bits 36 to 38) enter
on the south edge.

Clocks
======

``clk`` runs at 1.0 GHz and ``ring_clk`` at 100 MHz, asynchronous to each other. Both run at 100 MHz in scan shift.
Setup uncertainty is 30 ps on ``clk`` and 300 ps on ``ring_clk``, hold uncertainty 8 ps, and every level carries 5% OCV
derates. The chip's registers on the macro's ports must be balanced to the macro's insertion below, which the
``.clock`` file of each corner gives.

=========  ============  ==========================  ==========================  ==========================
level      clock         SS (ps)                     TT (ps)                     FF (ps)
=========  ============  ==========================  ==========================  ==========================
top        ``clk``       858.9 / 872.2               656.4 / 664.2               540.0 / 545.0
top        ``ring_clk``  685.5 / 699.0               528.1 / 535.8               436.8 / 441.7
partition  ``clk``       331.2 / 353.2               250.5 / 262.8               204.3 / 212.0
partition  ``ring_clk``  138.1 / 154.5               108.2 / 117.0               90.7 / 96.2
=========  ============  ==========================  ==========================  ==========================

The first figure of each pair is the mean insertion written into the view's ``.clock`` file on the flow's own
extraction, the second sign-off's mean arrival on its extraction (``clock_arrival`` figures of the sign-off runs of
"link_checker 07:31" and "holme_lbc 09:27").
The top's insertion includes a partition's: its own registers are clocked at the partitions' leaf arrival, which is
the arrival at a partition's ``clk`` pin (about 519 ps at SS, the difference between the two sign-off means) plus the
partition's own insertion. That is why the top's insertion is close to one core cycle at SS.

The arrival at the registers next to each port group, at each mode and corner, is in
``timing/<mode>_<corner>/port_clocks.rpt`` of the package.

Power
=====

The chip's package puts bumps at a 50 um pitch over the whole macro, with centres at ``x = 25 + 50i`` and
``y = 25 + 50j`` um from the macro's lower left corner, ``VDD`` where ``i + j`` is even and ``VSS`` where it is odd. That is an
array of 3 by 15 bumps with 23 ``VDD`` and 22 ``VSS`` pads of 16 um. The top's M8 and M9 straps repeat every 50 um, and
four of them pass under each pad column (``VDD`` at 17.08 to 19.08 and 25.28 to 27.28 um east of the column's left,
``VSS`` at 21.18 to 23.18 and 29.38 to 31.38 um, offset by ``50i``). The M8 straps repeat the offsets in y, so every pad
lands on two straps of its own rail. The macro is fed at 368 ``VDD`` and 352 ``VSS`` points on M9 under the pads
(``power/holme_lbc_feed_points.toml``). The macro must sit on the array exactly as drawn: a shift by a fraction of the
pitch moves the pads off their straps, and a shift by an odd number of pitches swaps the rails.

Inside the macro, each partition's supply pins are 30 M6 straps per rail, 0.288 um wide and 5.4 um apart, running the
full width of its core. ``VSS`` lies at y = 1.593 + 5.4j um and ``VDD`` at 1.977 + 5.4j um (centres, in the partition's
frame). They expect the top's M7 straps of 0.544 um at ``VSS`` x = 2.512 + 5.4k um and ``VDD`` x = 3.536 + 5.4k um in
the same frame, 23 of each, with an M6 to M7 via at each of the 690 crossings per rail. This holds for every instance
only because all four sit unrotated at x = 10.368 um on the top's 5.4 um M7 pitch
(``power/link_checker_feed_points.toml``).

The limit of 3% per rail at 1.25 times the peak workload's power is shared as 0.8% inside the partition and 1.6% in the
top at the peak workload's power. Sign-off takes that power from the line-rate window of each level's ``workload`` run:
49.39 mW for a partition and 221.7 mW for the die, at TT (estimates, from the SRAMs' typical views and the
specification's SRAM power).

=====================================  =========  =========  ======================================================
figure                                 VDD        VSS        run
=====================================  =========  =========  ======================================================
partition, worst cell                  3.59 mV    3.39 mV    sign-off of "link_checker 07:31", 49.39 mW (passes)
                                       0.51%      0.48%
top, worst node                        9.76 mV    9.88 mV    sign-off of "holme_lbc 09:27", with the partitions'
                                       1.39%      1.41%      power drawn through it (passes its 1.6% share)
both levels at each instance,          1.63 to    1.88 to    ``scripts/ir_instances.py`` on both runs (passes)
1.25 times the power                   1.92%      2.14%
=====================================  =========  =========  ======================================================

The margins to the shares are 0.29% (partition, ``VDD``) and 0.19% (top, ``VSS``), and 0.86% to the 3% limit at the
instances, at ``u_link3`` on ``VSS``. The top's worst ``VSS`` node is at the event-history SRAM in the strip (136.9,
21.9 um), and its worst ``VDD`` node at the clock buffer ``clkbuf_3_1_0_clk_regs`` (73.4, 34.8 um), also in the strip.
The partition's worst ``VDD`` cell is the clock delay buffer ``delaybuf_3_clk`` (81.1, 114.8 um) and its worst ``VSS``
cell the output buffer ``output725`` on the east edge. The sums at the instances are largest at ``u_link1`` for ``VDD``
and at ``u_link3`` for ``VSS``. The drop maps are in ``power/``.

Resets
======

Each clock domain has its own reset, asynchronous at the pin and synchronised at each level by two flops, which
``test_mode`` bypasses. Each reset reaches the logic two cycles of its own clock after the pin.

==============  ==============  ==============================================================================
reset           domain          effect
==============  ==============  ==============================================================================
``rst_n``       ``clk``         clears the data path, lock, counters, queues, transmit generator and control
                                registers; ``tx_valid`` and ``cor_valid`` are low. After release each level
                                writes zeros to its SRAMs, and received flits are ignored and counted until
                                the clear ends. The specification gives the edge of the first flit taken
                                (:doc:`spec`, *Resets*).
``ring_rst_n``  ``ring_clk``    clears the ring nodes and their side of the crossings. A frame in flight is lost
                                and ``ring_out_valid`` is low. Traffic and the core registers are unaffected.
==============  ==============  ==============================================================================

A ring access to a node whose core domain is in reset
completes without effect, and a read returns 0. The chip's ring master must resend a frame that does not return.

Scan
====

In scan shift, ``scan_en`` and ``test_mode`` are high, and both clocks run at 100 MHz. ``test_mode`` forces every clock
gate open and bypasses the reset synchronisers. It must be set before the first shift and held until the test ends, and
``rst_n`` and ``ring_rst_n`` must stay high while the chains shift, because the shift mode holds all three as constants.
``scan_en`` changes only between shift and capture. Its 500 ps budget holds against either shift clock, and the shift
mode times it into every scan enable pin within one shift period. Each chain stays in one clock domain, so no lockup
latch is needed between chains of different clocks.

==================  ============  ======  ============================  ============================================
scan port bits      clock         chains  flops a chain                 source
==================  ============  ======  ============================  ============================================
``9k`` to ``9k+7``  ``clk``       32      868 (x3), 867 (x3), 866 (x2)  ``scan_chains.rpt`` of "link_checker 07:31"
``9k+8``            ``ring_clk``  4       79                            the same
36, 37              ``clk``       2       1,030                         ``scan_chains.rpt`` of "holme_lbc 09:27"
38                  ``ring_clk``  1       79                            the same
==================  ============  ======  ============================  ============================================

Bits ``9k`` to ``9k+8`` pass straight to the chains of ``u_link k``. The kit's scan flop has only an inverted output, so
a chain of odd length inverts the data shifted through it. The 39 chains hold 30,203 flops. The shift simulation
(``scripts/scan_shift_sim.py``) passes on the final netlists of both runs.

Memory BIST
===========

BIST runs March C- in the core clock domain over the SRAMs of one level, started from the ring. Each level has its own
controller: the partitions test their two raw-beat banks and error log, the top its two histogram banks and event
history. A start is ignored while that level's traffic checking is enabled, while it clears its SRAMs, or while BIST
is busy. The ring addresses a node by its hop count: 0 to 3 for ``u_link0`` to ``u_link3``, 4 for the top.

=====  ======================================  ==============================================================
step   partition (hop 0 to 3)                  top (hop 4)
=====  ======================================  ==============================================================
1      write ``CTRL`` with ``check_enable`` 0  write ``CTRL`` with ``accept_enable`` 0 (0x0)
       (0x6 keeps transmit running)
2      write ``CMD`` = 0x2 (``start_bist``)    write ``CMD`` = 0x2
3      read ``STATUS`` until ``bist_done``     the same
       [3] is set
4      ``bist_fail`` [4], failing macro [7:5]  ``bist_fail`` [4], failing macro [6:5] (0 event history, 1
       (0 and 1 raw-beat banks, 2 error log)   and 2 histogram banks)
5      write ``CTRL`` back                     write ``CTRL`` = 0x1
=====  ======================================  ==============================================================

The march takes 2,560 core cycles, about 2.6 us, and leaves every word zero. Meanwhile the level ignores received flits
and its log port stays idle. A partition restarts unlocked. The top bench's ``bist`` run exercises this sequence on all
five levels, including a start while checking is on.

Estimates
=========

The SRAMs (``fakeram7_64x256``, ``fakeram_256x128``, ``fakeram_256x64``) have typical-only abstract views. The
constraints give them twice the cell derate (10%), but the following figures rest on those views and are estimates:

* every setup and hold slack into and out of an SRAM, at every corner
* the minimum period of every SRAM
* power of both levels, which adds the specification's SRAM figures to the views' own
* every IR drop figure above, since the SRAMs' current comes from that power, and the top's worst ``VSS`` node sits at
  an SRAM

Open at hand-off
================

Both levels are signed off. ``signoff/pending`` holds one row of the project's own, and two margins are thin, though
within sign-off's limits:

* Flat hold at FF across the partitions' edges is +14.7 ps on the top's ``scan_in[34]`` into ``u_link3``'s chain head,
  short of the flow's 15 ps. The top's hold round across the edges leaves the scan ports out, so these paths rest on
  the flow's repair on estimates (run record *Release 1.3*).
* The partition's own hold at FF passes by 6.0 ps at its sign-off, on a write data input of a raw-beat bank.

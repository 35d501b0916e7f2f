===========
Release 1.3
===========

Release 1.3 is a clean rebuild of both levels from a fresh clone, into an empty build folder on a link under
``/var/cache``, with eight threads for the partition's flow and six for the top's. Against release 1.2's flow it
carries two repairs of the partition's receive side and two sign-off checks made true:

* The expected generator is held unlocked while ``CTRL.check_enable`` is 0, so checking resumes unlocked and relocks
  from the received flits. Before, the first flits after a pause were compared against a prediction made before it,
  which cost a lock loss and about 506 errored bytes a pause.
* The record queue pairs consecutive byte records across beats, and writes a lone record alone only once
  ``log_freeze`` is set, so the error log keeps 512 records. A memory clear or BIST run empties the queue.
* Sign-off's power check, and its IR check with it, take their activity from the workload run's line-rate window, the
  peak workload, where they took the whole run (about 15% less power).
* The shift mode times ``scan_en`` into every scan enable pin against both shift clocks, with ``test_mode`` and both
  resets held as constants, where both controls were held constant before.

The runs are "link_checker 07:31" and "holme_lbc 09:27", named by the start of their flow.

Rebuild
=======

The clone was made at commit bb1b603, and ``make link_checker-views`` started at 07:31. Commits were brought into the
clone while it ran, each before the step that reads what it changed:

* 2402ab1 bounds ``scan_en``'s shift-mode paths with ``set_max_delay`` where bb1b603 had false paths between the two
  clocks' launches, which sign-off's early check on the placed partition failed. The SDCs of the sign-off modes are
  read by sign-off alone.
* e817346 gives the record queue eight slots at two records a beat (the partition bench failed there on the queue of
  fc85c99). It was brought in after the partition's synthesis. At ``RECORDS_PER_BEAT`` 1, the delivered value, the
  queue is unchanged, and sign-off's ``equiv`` and ``rtl`` checks prove the netlist equal to the final RTL.
* 7e103c5 and 4ca7b91 (benches), e24729e (the top bench's window signal) and empty ``signoff/pending`` (6a6ee6f),
  before the sign-off runs that read them.
* 1293f91 and 542c394 add the partition's slew round after its ECO (below).

The partition's flow reached its views at 09:24: route in 56 minutes, the ECO from 08:35 to 09:19. The top's flow
started at 09:27 on those views (``make holme_lbc-views``), reached detailed routing at 09:35, routed in 38 minutes,
ran its ECO from 10:14 to 10:54 and wrote its views at 11:02.

The partition's slew round
==========================

The first record run of the partition failed ``electrical`` on three pins::

    FAIL  electrical   11 of 13 items passed, 279 s
            fail slew/func/SS: 3 pins over; worst place4269/A 0.3267 ns (at most 0.32), place4270/A 0.3263 ns (at most 0.32)

``_68933_`` (``AOI21x1``, RVT) drives 20.6 fF over 52 um to two ``BUFx2`` cells in front of the raw-beat banks' write
data pin 255. The ECO's repair had judged the net on the routed wires before its reroute of every signal net, and the
ECO's own report on its new wires already showed the three pins over the limit. The partition's ECO stage now ends
with a slew round on the ECO's extraction (``flow/lib/eco_slew.tcl``), in which a net with a pin within 5% of the
limit takes an LVT driver and RVT buffers among its loads. The swaps keep every wire, so every other net keeps the
extraction that was judged. Three other forms were tried on a copy of the ECO's database and dropped:

============================================  =======================================================================
form                                          result
============================================  =======================================================================
``BUFx6f`` at the driver, two nets rerouted   the router stopped on an untouched scan flop's SE pin (``DRT-1231``);
on the kept wires                             with that net rerouted too, 593 markers after its first pass and 526
                                              after the next, 30 minutes in; stopped
LVT driver alone, and LVT driver with RVT     the incremental global route, closed after the swaps, cut the wires of
buffers, both by ``replace_cell``             the swapped cells' six nets; sign-off failed ``routing``, ``lvs`` and
                                              ``parasitics`` on the second, so the hold figures of both trials (1.4
                                              and 3.5 ps at FF) were read on cut wires and do not stand
LVT driver with RVT buffers by                hold 6.0 ps at FF, as before the round, and no pin over the limit;
``swapMaster``, the incremental route         kept
closed first
============================================  =======================================================================

The ECO had written its database in place before the round existed, and the port net renaming had run on it. The round
therefore ran on a copy of that renamed database, whose renaming changes net names alone, and the
final report, GDS, renaming and views were then made again with the Makefile's commands. A make from an empty folder
runs the round before the renaming, on the ECO's ``7_eco.odb``.

The partition's GDS, netlist, parasitics and timing views were written again at 11:35; its LEF and clock files equal
those of 09:24. The top's GDS was then merged again with the partition's final GDS, and the top's views written again,
at 11:38, with the Makefile's commands. The top's flow had run on the partition's views of 09:24.

Sign-off
========

========  ====================================================  ==============================================
start     step                                                  result
========  ====================================================  ==============================================
09:27     ``signoff run --record``, partition                   ``FAIL`` on ``electrical`` (above)
11:12     the same, after a first slew round by swaps           ``FAIL`` on ``routing``, ``lvs``,
          through ``replace_cell``                              ``parasitics`` (six cut nets; above)
11:38     the same after the slew round of 542c394              ``SIGNOFF PASS``, 28 checks, in 14 min
11:52     ``signoff run --record``, top                         ``SIGNOFF PASS``, 29 checks, in 28 min
11:53     ``signoff run --release``, partition                  ``SIGNOFF PASS``, 29 checks
12:21     ``signoff run --release``, top                        ``SIGNOFF PASS``, 30 checks, in 38 min
========  ====================================================  ==============================================

Only the ``lock`` check needs the specification's limits beside the clone, and a copy lay there for every run. Every
run read an empty ``signoff/pending``. Its one row, for the project's own flat-timing check (below), was written after
the release runs, since that check reads the record runs. Each run's verdict::

    SIGNOFF PASS link_checker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS holme_lbc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS link_checker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS holme_lbc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The power check took the window that the benches print, 972 to 2,972 ns in the partition's run and 1,751 to 3,751 ns
in the top's, and reads 49.39 mW for the partition (42.05 mW over the whole run, by the power groups below) and
221.7 mW for the die. IR drop at that power is 0.48% (``VSS``) and 0.51% (``VDD``) in the partition and 1.41% and 1.39%
at the top, within the shares of 0.8% and 1.6%.

The shift mode now times ``scan_en``. In the partition its tree is a string of placement buffers about 25 deep, which
the flow built without a setup check (the functional mode's setup is dropped from the test controls), and it reaches
the farthest scan enable pin 1.7 ns after the port at FF, well inside the shift period. Sign-off's ``constrained``
check notes that ``scan_en`` is timed by its ``set_max_delay`` alone, with no port budget.

Own checks
==========

``make -k checks`` and the records-per-beat runs, on the final netlists, databases and sign-off runs of both levels::

    XSTATE PASS link_checker rtl / holme_lbc rtl / link_checker netlist / holme_lbc netlist
    SCAN PASS link_checker 9 chains / holme_lbc 39 chains
    FIGURE slvt_share_pct_link_checker 0.13 / holme_lbc 0.05;  VT SHARE PASS
    PASS channel u_link1 to u_link0: 9.691 um (at most 12.0), and the other channels and margins
    PASS: 36 spare clusters / 12 spare clusters
    BIST FAULTS PASS 58 runs, every planted fault failed on the ring for its own macro
    CHIP NETLIST PASS 36 runs on 6_final.v and four instances of 6_final.v
    IR INSTANCES PASS  (VDD 1.63 to 1.92%, VSS 1.88 to 2.14% at 1.25 times the peak power)
    PASS: 24 runs at 2 records a beat;  PASS: 48 runs at 3 and 4 records a beat
    FAIL: hold across the hierarchy under 15 ps in func fast (14.7 ps), shift fast (14.7 ps)

Flat timing reads setup +21.2 ps (func) at SS, hold +21.6 ps at SS and +6.0 ps at FF inside the partition, and +14.7 ps
at FF across the partitions' edges, on the top's ``scan_in[34]`` straight into ``u_link3``'s chain head::

     1   29.4   44.8   20.8  545.2 v u_link3/scan_in_buffer_7/Y (BUFx4_ASAP7_75t_R)
               149.2   44.4  589.6 v u_link3/u_tx.entries[0][225]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                              14.7   slack (MET)

That is 0.3 ps short of the flow's own 15 ps margin for paths across the edges. The top's hold round across the edges
leaves the scan ports out, because in run "holme_lbc 07:06" its buffers on these paths broke their setup at SS, so they
rest on the flow's repair on estimates. The miss stands in ``signoff/pending`` under the key ``flat_timing``.

Results
=======

=======================================  ================================  ================================
figure                                   release 1.1 (22:08 / 00:59)       release 1.3 (07:31 / 09:27)
=======================================  ================================  ================================
partition setup at SS                    +61.9 ps func, +37.8 ps shift     +27.8 ps func, +775.4 ps shift
partition hold at SS / FF                +21.3 / +3.9 ps                   +31.0 / +6.0 ps
partition worst slew at SS               0.309 ns                          0.296 ns
partition IR drop VSS / VDD              0.70 / 0.56% (whole run)          0.48 / 0.51% (peak window)
partition placed cells, taps aside       53,335                            49,559
partition cell area                      7,567.7 um2                       7,315.0 um2
partition scan-hop hold buffers          2,876                             45
top setup at SS                          +51.7 ps func                     +34.2 ps func, +789.5 ps shift
top hold at SS / FF                      +29.5 / +7.4 ps                   +28.8 / +8.1 ps
top worst slew at SS                     0.317 ns                          0.267 ns
top IR drop VSS / VDD                    1.39 / 1.37% (whole run)          1.41 / 1.39% (peak window)
top placed cells, taps aside             14,689                            14,620
top cell area                            1,944.7 um2                       1,937.9 um2
top scan-hop hold buffers                271                               9
SLVT share, partition / top              8.21 / 5.78%                      0.13 / 0.05%
power at TT, partition / die             42.54 / 192.0 mW (whole run)      49.39 / 221.7 mW (peak window)
=======================================  ================================  ================================

The partition's worst setup at SS is ``log_ready`` into ``log_data[4]``'s register, and its worst hold at FF a raw-beat
bank's write data input (``wd_in[115]``). The top's worst setup at SS is ``scan_in[36]`` into a receiver entry's scan
input, and its worst hold at FF the event history's write data input. The top's registers were joined to the
partitions' leaves at +2.1 / +0.1 ps (``clk``) and +4.3 / -0.6 ps (``ring_clk``) at SS / FF once routed. Figures at
SRAMs and all power and IR figures are estimates.

Power by group
--------------

``make power-groups`` on the final netlists at TT, SRAMs at the specification's power beside their Liberty figure
(estimates). Idle is ``tests/activity/link_checker_idle_tb.sv`` over 4,000 cycles, the workload the whole run of the
bench's ``+test=workload``, and the peak its 2,000 line-rate cycles, the window that sign-off now takes (49.39 mW there,
0.5% above this script's figure). The top's own cells are taken in the same window of the top bench.

=============================  ========  ========  ========  ============
mW                             idle      workload  peak      top, peak
=============================  ========  ========  ========  ============
clock tree                     5.30      4.65      5.70      1.52
clock gates                    0.05      0.04      0.05      0.02
registers                      5.24      5.47      7.89      0.96
combinational                  4.06      8.17      11.49     3.96
hold buffers                   0.22      1.24      1.52      0.02
SRAMs, Liberty                 8.48      8.48      8.49      8.47
SRAMs, specification           14.00     14.00     14.00     9.00
**total**                      37.36     42.05     49.14     23.95
=============================  ========  ========  ========  ============

Hand-off package
----------------

``make handoff`` with ``HANDOFF_RUNS`` naming runs "link_checker 07:31" and "holme_lbc 09:27" at e24729e, on the
release's databases, views and sign-off runs, finished at 13:47 on 25 December: 157 files, 529.6 MB, with its
manifest. Its ``sta`` port reports agree with sign-off's ``signoff_items.txt`` within 0.2 ps at the partition, at every
mode and corner, on the worst port paths both name. At the top they agree on ``ring_clk``'s port paths and differ on
``clk``'s by 2.9 ps at SS, 0.6 ps at TT and 0.4 ps at FF, in opposite directions for inputs and outputs:

===================================================  =========  =========
path at SS, func                                     package    sign-off
===================================================  =========  =========
partition, ``log_ready`` into ``log_data[4]``        +27.8 ps   +27.8 ps
partition, ``cor_data[211]`` out                     +74.8 ps   +74.8 ps
top, ``scan_in[36]`` into a receiver entry           +37.1 ps   +34.2 ps
top, ``u_link3/cor_data[211]`` to ``cor_data[979]``  +71.5 ps   +74.4 ps
top, ``ring_out_data[13]``, hold                     +135.9 ps  +135.9 ps
===================================================  =========  =========

The input budget on ``scan_in[36]`` counts from a reference arrival of 926.3 ps in the package's session and of
929.2 ps (``g_receiver[1].u_receiver.g_entry[0].entry[15]``) in sign-off's. The committed SDC takes the register
nearest the mean arrival as the reference, and each session resolves it itself.

Open
====

* Flat hold across the partitions' edges at FF, +14.7 ps against the flow's 15 ps (above, and ``signoff/pending``).
* The Vt swap in both levels' ECOs still takes the clock tree's dummy-load inverters, and it does not hold the cells
  that the same ECO added or resized (release 1.2's record).
* The slew round ran on a copy of the ECO's database after the port net renaming, as described above, and not on the
  ECO's ``7_eco.odb`` before it, as a make from an empty folder does.

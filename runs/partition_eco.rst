=============
Partition ECO
=============

The sign-off of run "link_checker 15:25" left three kinds of misses besides the router's marker between the abutting
banks, and all three belong to an ECO on the routed database rather than to another pass through the flow:

.. code-block:: text

    fail port_skew/func/SS/clk: 0.063075 ns (at most 0.05), cor_data[216]$_DFF_P_/CLK at 0.4178, mean 0.3547; 31 of 895 port registers over
    fail slew/func/SS: 9 pins over; worst place4533/A 0.4911 ns (at most 0.32), hold13296/A 0.4758 ns (at most 0.32)
    fail capacitance/func/SS: 2 pins over; worst _47711_/Y 30.17 fF (at most 23.04), _41552_/Y 24.25 fF (at most 23.04)
    fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[0], scan_out[3], scan_out[5]

The late port registers are all ``cor_data`` and ``cor_flags`` bits in one corner of the east edge, 57 to 63 ps after the
mean arrival of the 6,937 ``clk`` registers, on the last leaf buffers of a long branch. The three ``scan_out`` ports are
wired straight to a chain's last flop, whose output also feeds logic, because stitching joins the port to the flop's
existing net.

The ECO script
==============

``flow/link_checker/eco.tcl`` reads ``5_route.odb`` with the parasitics of the first final report and:

* moves every port register that is more than 45 ps late one level up the tree, to the input net of its leaf buffer,
  and removes a leaf buffer left without load,
* puts a buffer between each ``scan_out`` port and a chain end that also feeds logic,
* runs ``repair_design`` and then ``repair_timing`` for setup and for hold with the flow's 15 ps margin,
* legalises with every old cell locked, removes the wires of every net on a new, moved or resized cell and of the nets
  whose pins it changed, and routes them again (``flow/lib/eco_route.tcl``).

It writes ``6_1_fill.odb``, from which the flow's final report and GDS steps run again (``make link_checker-eco``).

Runs
====

=====================================  ===============================  ===============================
                                       on "link_checker 15:25"          on "link_checker 16:32"
=====================================  ===============================  ===============================
port registers moved                   31                               29
scan port buffers                      3                                2, then 3
setup WNS before / after (flow, SS)    +8.3 / +43.0 ps                  -5.4 / +21.2 ps
hold WNS before / after (flow)         -4.2 / +7.3 ps                   -4.9 / +15.0 ps
hold buffers added                     203                              not recorded
nets rerouted                          397                              538, 7,755, then 437
detailed route                         stopped by hand (memory)         DRT-1231 in all three rounds
=====================================  ===============================  ===============================

The flow's slack here is its own, on the parasitics of the final report with the flow's constraints, in which
``scan_en`` is free. Sign-off read +30.5 ps of setup and +6.1 ps of hold on the same "link_checker 15:25" database.

On the database of run "link_checker 16:32" the detailed routing stopped in its first pass::

    [ERROR DRT-1231] Pin u_counters.g_counter\[19\].low_value\[3\]$_SDFF_PP0_/SE does not have access point

The script was then set to also remove the wires of every net on a cell within a micron of a changed cell (7,217 more nets),
so that the router would choose fresh access points next to the new buffers. The first pass went from 12,008 violations
to 1,268 and stopped again, on the same pin and on ``u_tx.entries[0][91]$_DFFE_PP_/SI``.

A third round kept every new cell one site away from its neighbours during legalisation (placement padding on the new
cells only), repaired hold with a 5 ps margin instead of 15 ps, so that fewer buffers joined the rows, and rerouted the
nets of cells that touch a changed cell (373 nets, 437 in all). It found the third scan port without a buffer
(``scan_in[5]``), which sign-off had reported on this database. Routing went from 1,783 violations to 697 and then
stopped on the same pin as the first round::

    [ERROR DRT-1231] Pin u_counters.g_counter\[19\].low_value\[3\]$_SDFF_PP0_/SE does not have access point

Since the same SE pin fails in every round, whatever cells stand beside it, the new cells' places are not the cause.
The pin lies on one of the ``scan_en`` nets that ``repair_design`` rebuffers in each round, so the next step is to look
at that flop's access points in the routed database before and after the ECO, rather than to try more settings.

The pin's access
================

The flop was inspected in the routed database of run 16:32 (``5_route.odb``). It is an ``SDFHx1_ASAP7_75t_L`` with a
``BUFx12`` clock buffer abutting on its west, and its SE pin has a single preferred access point, on M1 at (1.215,
0.045) um in the cell, where its net ``net6072`` (a branch of the ``scan_en`` tree) came up on M3 through the pin's M2
bar. Pin access at the start of each ECO route found an access point for every pin (``#stdCellPinNoAp = 0``), so the
pin itself is reachable. The router most likely could not reach that one point once the rebuffered net had to be
routed between wires that the ECO kept, but the wire that blocked it was not traced.

Routing every signal net again
==============================

The ECO now removes the wires of every signal net after legalisation and keeps the guides of global routing, so that
the router chooses all access points afresh, as the flow's own routing does. Clock nets keep their wires unless a pin
on them changed. On the routed database of run 22:10 the round routed clean::

    ECO: 51886 nets routed again
    [INFO DRT-0199]   Number of violations = 0.

The whole stage (final report of the routed database, ECO, final report and GDS again) took 50 minutes at 8 threads.
Sign-off's timing checks on the result passed setup (+26.6 ps at SS) and hold (+6.3 ps at FF) and the electrical
limits, and failed only the clock slew of seven port registers, which the record *Partition clock stage* follows up.
That round still routed the clock nets again. Keeping the unchanged ones came after it.

Status
======

``make link_checker-eco`` runs the round on the routed database, and ``make views`` and ``make signoff`` run it.

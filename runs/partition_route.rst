=====================
Partition to routing
=====================

Four runs took ``link_checker`` from the placed netlist to a routed database, each stopped by a different fault. Runs
are named by the time they started, and all of them used eight threads.

Scan enable without a buffer tree
=================================

Run "link_checker 14:20" placed and built the tree with good slack (setup +94.8 ps at SS on placement parasitics with
ideal clocks, +98.4 ps after the tree and its repair), but global routing reported::

    [WARNING GRT-0281] Net scan_en has a large fanout of 7017 terminals.

The flow read the functional SDC, whose case analysis holds ``scan_en`` and ``test_mode`` at 0. The resizer leaves a
constant net alone, so ``scan_en`` reached all 7,016 scan flops through one wire, and the SI paths, which are only live
with ``scan_en`` high, got no hold repair. Both would have failed in the shift mode at sign-off.

The functional SDC now leaves both controls free when the flow reads it (``FLOW_TEST_FREE``, set in the block's
``config.mk``), and sign-off still reads it with the case analysis. Run "link_checker 14:40" showed that this is not
enough on its own: with a 500 ps input delay, ``scan_en`` timed at 1.0 GHz missed by 179 ps at every SE pin, and the
repair after global routing chased it. Both controls change only between shift and capture at the 100 MHz shift clock,
so the flow now also drops their setup checks at the core clock (``set_false_path -setup -from``). The shift mode at
sign-off times them.

SRAM pins off the track grid
============================

Run "link_checker 14:55" routed globally without overflow and stopped in detailed routing::

    [WARNING DRT-0418] Term u_log.u_sram.u_macro/rd_out[0] has no pins on routing grid
    [ERROR DRT-0255] Maze Route cannot find path of net log_sram_read_data\[0\] in worker of routeBox ( 15960 0 ) ( 19950 3990 ).

All 267 signal pins of the error log were off the M4 tracks. The SRAM's pins are 24 nm squares on M4 at its edge, and
its obstruction covers M4 up to them, so a pin can only be reached by an M4 wire on its own centre line. The log stood
on the core's south edge at y = 1.080 um, which put its pin centres 24 nm off the tracks. The two raw-beat banks hung
from the north edge and happened to land on the grid.

The macro script now moves each macro by less than one track pitch so that its pins lie on the tracks
(``snap_pins_to_tracks`` in ``flow/lib/macros.tcl``). The log moved to y = 1.104 um. The floorplan check now fails any
macro with a signal pin off its layer's tracks, and it failed on the placed database of run "link_checker 14:20"::

    FAIL u_log.u_sram.u_macro: signal pins on their layer's tracks (267 off)

Abutting raw-beat banks
=======================

Run "link_checker 15:25" restarted from the floorplan with the snapped macros and routed in 46 minutes. Detailed routing
went from 16,280 violations after the first pass to 2,269, 1,662 and 26, and then kept one to the end::

    violation type: Metal Spacing
        srcs: inst:u_rx.u_buffer.g_bank\[1\].u_bank.u_macro net:u_rx.u_buffer.g_bank\[0\].u_bank.read_data\[0\]
        bbox = (79.5320, 115.2000) - (79.5680, 115.2480) on Layer M4

The two banks were stacked with no gap. The lowest pin of the upper bank lies 48 nm above its edge, so the wire that
leaves it runs within the M4 spacing of the lower bank's obstruction, wherever the router puts it. The banks now stand
1.08 um apart (``bank_gap`` in ``flow/link_checker/setup.tcl``), and the floorplan check fails macros closer than 1 um.
It failed on the routed database of run "link_checker 15:25"::

    FAIL macros at least 1.0 um apart (u_rx.u_buffer.g_bank\[0\].u_bank.u_macro and u_rx.u_buffer.g_bank\[1\].u_bank.u_macro)

Figures
=======

Slack is the flow's own estimate at SS (setup) and at the worse corner (hold), on the parasitics of each stage.

=========================  ==================  ==================  ==================  ==================
                           14:20               14:40               14:55               15:25
=========================  ==================  ==================  ==================  ==================
setup after placement      +94.8 ps            not recorded        +97.3 ps            not recorded
setup after the tree       +98.4 ps            not recorded        +0.51 ps            +30.3 ps
hold after the tree        +14.3 ps            not recorded        +14.8 ps            +12.9 ps
setup after global route   stopped             -178.9 ps, stopped  +9.2 ps             +3.0 ps
hold after global route    stopped             stopped             +15.0 ps            +15.0 ps
global route overflow      0                   0                   0                   0
detailed route             not reached         not reached         failed, DRT-0255    1 violation
=========================  ==================  ==================  ==================  ==================

In run "link_checker 15:25" the hold repair after the tree added 6,958 buffers, nearly one for every scan flop, and the
repair after global routing 78 more. Once ``scan_en`` is free, the SI paths from each flop to the next in its chain are
timed, and a chain hop is a short wire that needs a delay cell to meet the 15 ps hold margin at FF.

Not checked
===========

The runs before "link_checker 15:25" were stopped before sign-off. The sign-off figures of run "link_checker 15:25" are in
the run table. The bank gap was judged only by the router's report and the floorplan check until its own run finished.

=================
Integration notes
=================

Holme-LBC is handed over as one hard macro, ``holme_lbc``, with four copies of the hardened partition ``link_checker``
inside. This page lists what the chip team needs to place it, feed it and time it. Ports and registers are in
:doc:`interface`, and the floorplan and grid in :doc:`implementation`.

Views
=====

``make views`` writes the hand-off views of both levels into ``build/<level>/views/``:

===========================  =================================================================
view                         content
===========================  =================================================================
``<level>.gds``              layout, the kit's cells referenced by name
``<level>.lef``              abstract with pins, obstructions and the M6 (partition) or M9 (top) supply pins
``<level>_slow.lib``         timing model at SS, 0.63 V, 100 C, written in a session with only that corner
``<level>_fast.lib``         timing model at FF, written in its own session
``<level>_typical.lib``      timing model at TT, written in its own session, for power at the next level
``<level>.v``                final netlist
``<level>.spef``             parasitics extracted by the flow's final report
``<level>.sdc``              functional-mode constraints as the views read them; the shift-mode SDC is in ``constraints/``
``<level>_<corner>.clock``   mean insertion of each clock in the view's corner
===========================  =================================================================

The Liberty views are written from constraints without a driving cell on the clock port, and each in a session that holds
only its own corner. With several corners loaded, the fast view would get the slow clock-to-output and hide hold misses
at the next level.

Placement
=========

The macro is a rectangle with its receive side (``rx_``) on the west and its transmit and corrected beats on the east,
because the receive and transmit SerDes sit on opposite sides of the die. It must be placed in R0 or MX so that those sides
face their PHYs. The control ring enters on the north edge and leaves on the south. The clock and resets enter on the
south edge, where the clock spine starts.

Signals use M1 to M7 inside the macro. M8 and M9 carry only power, and the chip's bump array lands on M9.

Power
=====

The package puts bumps at a 50 um pitch over the whole die, VDD where ``i + j`` is even and VSS where it is odd, with
centres at ``x = 25 + 50i`` and ``y = 25 + 50j`` um from the die's lower left corner. The macro's M9 straps are placed so
that every bump of the array lands on a strap of its own rail. Each instance of the partition therefore sits at a
different offset to the array, and the drop is read at all four.

The static IR limit is 3% per rail at 1.25 times the peak workload's power, so 2.4% at the workload's power. It is shared
as 0.8% inside the partition (from its M6 straps where the top's M7 straps cross them, to its cells) and 1.6% in the top
(from the bumps to those crossings, and to the top's own cells). The project's script adds the two drops by location at
each instance.

Clocks and resets
=================

``clk`` runs at 1.0 GHz and ``ring_clk`` at 100 MHz, asynchronous to it. ``clk`` reaches the partitions through a spine
in the east margin with a balanced tap above each partition, and ``ring_clk`` through the tree builder's tree. The top's
own registers are clocked at the partitions' leaf arrival, so the port budgets in :doc:`interface` hold against the mean
arrival at the top.

``rst_n`` and ``ring_rst_n`` are asynchronous at the pins and synchronised inside each level. After ``rst_n`` rises the
macro clears its SRAMs for 259 cycles and ignores received flits meanwhile.

Test
====

``test_mode`` forces every clock gate on and bypasses the reset synchronisers. In scan shift, ``scan_en`` is high and both
clocks run at 100 MHz. The macro has 39 chains: nine from each partition (eight ``clk`` chains and one ``ring_clk``
chain) and three of the top's own. Chains are stitched by placement, and each chain stays within one clock domain. Cells
of the kit's scan flop have only an inverted output, so a chain of odd length inverts the shifted data. The chain lengths
and polarities are written by the flow into ``build/<level>/reports/.../scan_chains.rpt``.

Memory BIST runs in functional mode from the control ring (``CMD.start_bist`` at each node, with checking stopped) and
covers all fifteen SRAMs.

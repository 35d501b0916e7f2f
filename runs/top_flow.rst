========
Top flow
========

The top went through six runs on the partition's views, named E1 (early views) and F1 to F6 (final views). Each was
stopped or finished for a reason found in its reports, and the fixes below went into the next one.

Strip fence
===========

The fence that keeps the top's own logic in the strip had never run. The detailed placer keeps every cell outside the
fence's group out of its region, so 242 port and repair buffers in the strip could not be legalised (DPL-0036), and
global placement spread 4,366 fenced cells over the strip's SRAMs. The fence and a zero-density blockage over each SRAM
now steer global placement only and are removed after it (``flow/holme_lbc/global_place_done.tcl``).

Partition pins off the top's tracks
===================================

Detailed routing of E1 and F1 stalled near 10,000 violations, all on the west and east pin edges of ``u_link0`` to
``u_link2`` and none at ``u_link3``::

    Lef58EolKeepOut M6 2942, M7 2463; Short M6 1976, M7 575; Cut Short V6 1061; Rect Only M6 944

The partition corners were on a 2.16 um grid, so only ``u_link3`` at y = 51.84 um had its M6 pins on the top's M6
tracks. ``TOP_PLAN`` now puts every corner on 8.64 um in y and 1.728 um in x, and F2 and later routed to 0 violations.
The column pitch became 172.8 um and the channels 9.69 um.

Clock spine
===========

A spine in the partition column balanced by delay cells drifted between corners and needed over 5,000 hold buffers. The
spine now runs as a trunk in the east margin to a tree of equal branches with a tap beside each partition's ``clk``
pin, and the top's register tree returns down the same margin (Holme-LBC implementation, section "Clock trees").

``ring_clk``'s clock gates had landed on the tree that the builder shares with the partitions' ``ring_clk`` pins, which
left hold at -77 ps once routed (F4). They now hang on ``ring_clk``'s register tree. A net that ``insert_buffer`` named
like a cell lost its parasitics in the SPEF reader (STA-1652), so spine nets now carry a ``_net`` suffix.

Figures
=======

Slack of E1 to F4 is the flow's own, of F6 sign-off's.

====  ===============  =================  ==================  ========  ==================  ====================
run   views            stage              setup WNS           overflow  detailed route      own cells (um2)
====  ===============  =================  ==================  ========  ==================  ====================
E1    early            stopped in route   -73.6 ps (GR)       0         10,482, stopped     12,857 placed
F1    16:31            stopped in route   -104.6 ps (GR)      0         ~10,100, stopped    12,900 placed
F4    17:41            GDS                -12.5 ps (routed)   0         0                   14,836 (1,944)
F6    17:41            sign-off           -16.0 ps            0         0                   14,782 (1,940)
====  ===============  =================  ==================  ========  ==================  ====================

Open
====

Sign-off of F6 fails on ``u_link0/log_ready`` (-16.0 ps setup). Global routing counts M7 over the partitions as blocked,
so every long north-south net runs through the 10 um margins on M4 and M5, and the ``log_ready`` registers already take
a clock about 90 ps early. Hold misses by 25 ps on two ``ring_clk`` scan inputs into the partitions, since ``ring_clk``
has no spine. The grid misses the top's IR share (VSS 2.68%, VDD 1.70% against 1.6%, estimates). Once routed, the south
half of the spine arrives 44 ps after the north half. These, the clock slew at 19 pins and the slew at 39 pins are in
``signoff/pending``. The top bench fails on the gate-level netlists in its first two cycles from every start, and that
has not been diagnosed. Runs F7 to F10 take up the timing, clock, slew and grid items (run record *Top closure*).

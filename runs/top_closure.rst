===========
Top closure
===========

Runs F7 to F14 of the top took on the misses of the sign-off of run "holme_lbc F6": setup on ``u_link0/log_ready``,
hold on the ring scan inputs, clock slew, slew on long nets, the top's IR share, and the flat timing across both
levels. All ran on the views of run "link_checker 16:32" (written at 17:41), in a build tree of their own, with the
flow library of commit 3609bcd, and all have the outline fixed in the settings. F7 stopped at global route, F9 and F11
to F13 were stopped in detailed routing once their global route was read, and F8, F10 and F14 ran to sign-off.

What the paths showed
=====================

The paths of the flat timing of F6 (``scripts/flat_timing.py`` on the sign-off runs of "link_checker 16:32"
and "holme_lbc F6") were read before changing anything, grouped by start, end and partition:

================================  =====  ===================  ===================================================
group                             ends   worst                cause
================================  =====  ===================  ===================================================
``log_ready`` into ``u_link0``    109    -112.0 ps, setup SS  207 ps on one M3 wire in the west margin, and the
and ``u_link1``                                               launching register 64 ps after the capturing one
                                                              once derated
``rst_n`` into the partitions'    3      -104.2 ps, setup SS  one buffer drives the ``rst_n`` pins of all four
reset synchronisers                                           partitions over 600 um of margin wire (96.6 fF,
                                                              795 ps)
``rst_n`` into ``u_link0``,       600    -681.1 ps, setup SS  the same wire, where the reset reaches every
shift mode                                                    register of the partition
inputs into ``u_link2`` and       470    -27.1 ps, hold FF    the south half of the spine 44 ps late once
``u_link3`` (``rx_``,                                         routed, and no common clock path between an
``scan_in``, ``tx_ready``)                                    input's reference register and the partition's
                                                              leaves
================================  =====  ===================  ===================================================

The worst ``log_ready`` path has a common clock path of about 440 ps (44 ps of reconvergence credit), that is the trunk
up to the spine's root. The unshared part is the top's return path and register tree on one side and the spine's
branches plus the partition's own insertion on the other, about 460 and 400 ps, and 5% on each costs about 43 ps. The
trunk is already common, so moving the top's tree off the root would add unshared clock rather than remove it, and no
delay cells were in it (F6 placed none). The larger share of the miss was the wire: the router had put ``log_ready``
and ``rst_n`` in the margins.

M7 over the partitions
======================

In a session on F6's clock database, the global router's own grid showed every M7 gcell over the partitions full
before a net was routed (usage 9 of 9 tracks), against 3 of 9 in the margins, where the layer adjustment takes 25%.
Removing the M7 straps or the abstract's obstructions changed nothing. Marking the partition as a core cell instead of
a block freed M7, and so did routing up to M9: with M2 to M9, M7 over the column read 6 of 9, the adjustment plus real
wires. So the router blocks its top routing layer over a hard macro, whatever the abstract says.

From F7 on, the top routes globally on M2 to M9 with M8 and M9 derated to zero capacity, and detailed routing stays on
M2 to M7. The M7 resources grew from 377,164 to 879,819 with no overflow on any layer (F7)::

    M7              879819          7364            0.84%             0 /  0 /  0
    M8                   0             0            0.00%             0 /  0 /  0

In F8 the ``log_ready`` paths passed, but 40 pins of the ``log_data`` buses still broke the slew limit (worst
``place4885/A`` 0.407 ns). Their buffers came from timing-driven placement, and legalisation had moved every one that
landed on a partition into the west margin, so the wire followed them there on M3 (``net4885``: 122 um on M3, 44 on
M2). From F9 on, each net between a partition and the strip loses those buffers after global placement and gets one
repeater in each channel that it crosses and one in the strip (96 nets, 255 buffers removed, 288 repeaters). The M7
demand at global route went from 6,924 to 58,186. Where the repeaters stood decided whether each hop really ran on M7:

====  ==================================================  ==========================================================
run   repeaters                                           result at global route
====  ==================================================  ==========================================================
F9    all at the x of the partition's pin                 the 96 strip repeaters stood within 20 um, and one leaf
                                                          of the receivers' gated tree reached 41 um (84 ps of
                                                          clock slew at SS); stopped in detailed routing
F10   the strip's among the net's own cells               9 hops through the west margin on M3, 12 slew misses at
                                                          sign-off (worst 0.643 ns)
F11   as F10, no layer adjustment on M7                   still 9 hops through the margin; stopped
F12   spread over the partition's width below the first   23 hops through the margins: a hop whose ends stand at
      channel, the strip's among its cells                different x takes the half-covered gcells along a
                                                          partition's edge on M2 to M4; stopped
F13   every repeater of a net in one column, spread       10 straight hops within 15 um of an edge went round by
      over the width less 8 um on each side               the margin; stopped
F14   as F13, over the middle 76 um                       all 192 hops on M7
====  ==================================================  ==========================================================

Clocks
======

F8 gives ``ring_clk`` a spine of its own in the west margin, built like ``clk``'s, and takes the ``log_ready``
registers back onto their own tree, since the M7 wire no longer needs an early clock (152 ps of slack at F7's global
route with the early clock, 159 ps at F10's without). The top's ``ring_clk`` registers came out 53 ps late from the
root (855 against 802 ps at placement), because the partition's ``ring_clk`` insertion is only 139 ps, so they join the
trunk one buffer short of the root. F8's sign-off passed every hold check and the clock slew limit (38 ps).

Once routed, F8's south pair of ``clk`` pins still arrived 43 ps after the north pair (570 and 572 against 614 and 613
ps at SS), as in F6, though the routed spine nets on both sides have the same lengths to 0.3 um, all on M5, and the
same buffers. The delay sat in the south half's three wires (8.4 to 9.1 ps each against 4.4 to 4.8 in the north, with
input slews of 31 to 43 against 16 to 27 ps). Every spine buffer stood on the margin's centre line, so the router put
the trunk, the south half and the return path on neighbouring tracks over the same 170 um, while the north half has no
such neighbour. From F9 on, each of these keeps to a lane of its own, 2.1 um apart, and the four pins arrive within
1.9 ps (F10) and 4.4 ps (F14) once routed. The spines, the lanes and the ``ring_clk`` join point are changes to the clock
structure (Holme-LBC implementation, section "Clock trees").

Grid
====

F7 and later add M8 and M9 straps midway between the bump rows and columns, and M5 straps at 2.7 um over the strip's
SRAMs with vias up to M6. That took the top's worst ``VSS`` node from 18.7 to 13.8 mV in F8, still at ``u_history``,
with ``VDD`` within its share. The strip's east end lies 50 um from the nearest ``VSS`` bump. Three more
``VSS`` straps were tried on F8's database, in separate sessions with sign-off's script and sources:

======================================================  ===========
``VSS`` straps added to F8's grid                       worst node
======================================================  ===========
none (sign-off of F8)                                   13.8 mV
one M9 strap over ``u_history`` (x = 137 um)            12.8 mV
and one in the gap west of it (x = 110.4 um)            12.5 mV
a third pair across the die, M8 and M9, at 10.5 and     10.5 mV
36.0 um offset by 50 um (rebuilt by the grid script)
======================================================  ===========

F10 and later have the third pair. Sign-off draws no current for the partitions at the top, since their views carry
no power. In a scratch copy of the configuration with each partition at 42.18 mW, F14's worst nodes rise to 11.1 mV on
``VDD`` and 11.6 mV on ``VSS`` (1.66%), and the sums at the four instances, scaled by 1.25, are 1.46 to 2.32%
(Holme-LBC power grid, section "Results").

Flat timing
===========

==================  ===========  ===========  ===========  ==============================================
figure              F6           F10          F14          worst path in F14
==================  ===========  ===========  ===========  ==============================================
setup, func, SS     -112.0 ps    +20.3 ps     +4.7 ps
setup, shift, SS    -681.1 ps    -107.6 ps    +7.6 ps      ``rst_n`` into ``u_link0``
hold, SS            -20.6 ps     -0.7 ps      -1.9 ps      ``scan_in`` into ``u_link3``'s ``ring_clk``
                                                           chain
hold, FF            -72.2 ps     -4.9 ps      -7.6 ps      ``rx_data`` into ``u_link1`` to ``u_link3``
                                                           (150 ends), the partition's own five paths into
                                                           a raw-beat bank (-4.9 ps)
==================  ===========  ===========  ===========  ==============================================

The partition's own five hold paths into a raw-beat bank miss by 4.9 ps at its level too. The rest are the top's: the
balance of the top's registers against the partitions' leaves is set at SS (853.9 against about 854 ps in F14), and at
FF the top's registers come out about 10 ps early, which the ``rx_data`` inputs lose as hold. ``rst_n`` still reaches
the four partitions from one buffer in the strip (59 fF, 264 ps from it to ``u_link0``'s input buffer in F14, 364 ps
in F10), because
the channel repeaters serve nets with one partition pin only. In F14 the shift-mode path through it passes by 7.6 ps.

Figures
=======

Global route figures come from separate sessions on the flow's databases (global route parasitics, one corner each). Sign-off
figures are sign-off's (``signoff run`` with ``--only`` on a scratch copy of the top's configuration that names the run's
database; DRC, LVS and the logic and bench checks were not run).

=====================================  =================  ============  ============  ============
figure                                 F6                 F8            F10           F14
=====================================  =================  ============  ============  ============
setup WNS, sign-off SS                 -16.0 ps           -4.2 ps       -6.7 ps       -7.5 ps
worst setup end                        ``u_link0``        ``cor_data``  ``cor_data``  ``cor_data``
                                       ``/log_ready``     output        output        output
hold WNS, sign-off                     -25.2 ps           +7.3 ps       +10.1 ps      +10.2 ps
clock slew at TT (limit 60 ps)         78.2 ps, 19 pins   38.4 ps       49.6 ps       62.2 ps,
                                                                                      6 pins
pins over the slew limit at SS         39                 40            12            28
worst slew at SS                       0.400 ns           0.407 ns      0.643 ns      0.365 ns
M7 wire                                787 um             3,952 um      33,148 um     34,801 um
top IR, VDD / VSS (limit 1.6%)         1.70 / 2.68%       1.51 / 1.98%  1.64 / 1.50%  1.47 / 1.50%
cells                                  14,782             14,493        14,591        14,491
cell area                              1,940 um2          1,910 um2     1,922 um2     1,916 um2
=====================================  =================  ============  ============  ============

Open
====

* The output setup miss at ``cor_data`` (-7.5 ps) is the partition's own path (-4.3 ps at its level), which its ECO
  takes up.
* Clock slew: one gated leaf of ``g_receiver[3]``'s entry registers has its buffer at x = 73 um, 39 um from its
  farthest register (49.6 ps at TT in F10, 62.2 ps on 6 pins in F14). The tree's leaves should be held to a smaller
  diameter, or that leaf split.
* Slew at SS: the scan connections between the entry registers of ``g_receiver[2]`` (28 pins, worst 0.365 ns at
  SS, within the limit at TT and FF). Their cause has not been read yet.
* ``rst_n``, ``ring_rst_n``, ``test_mode`` and ``scan_en`` to the four partitions need a chain of repeaters up the
  column with a branch in each channel; the shift-mode flat path through ``rst_n`` passes by only 7.6 ps.
* Flat hold at FF: the top's registers should be balanced at both corners, not at SS alone.
* The top's own chain outputs (``scan_out[36]`` to ``scan_out[38]``) have no port buffer.
* Two tree buffers of ``ring_clk`` drive nothing once its clock gates move to the register tree; they should be
  removed.

Run 02:19 on the signed-off partition
=====================================

Run "holme_lbc 02:19" is the flow of F14, on the views of run "link_checker 23:37" and with the current flow library,
which buffers every scan port at stitching. (It began at 01:34 and started again from synthesis at 02:19, because the
partition's views had been written again with the same content but new dates; the views now replace a file only when
its content differs.) Its full sign-off (commit 52c4a91) read::

    PASS  slack        (setup +44.7 ps at SS, hold +13.5 ps at FF)
    PASS  clocks       (clock slew 38.3 ps, port registers within 14.2 ps of the mean)
    FAIL  ir           fail drop/VSS: 1.6564 % (at most 1.6), 11.6 mV at u_history.u_history.u_macro (136.926, 21.888)
                       fail drop/VDD: 1.7004 % (at most 1.6), 11.9 mV at clkbuf_regs_0_clk (73.386, 26.19)
    OPEN  electrical   fail slew/func/SS: 47 pins over; worst g_receiver[2].u_receiver.g_entry[0].entry[48]$_DFF_P_/SI 0.3489 ns (at most 0.32)
    PASS  drc, lvs, routing, gatesim, levels and 19 more

Slack, clocks and levels were reported as FAIL only because their rows in ``signoff/pending`` had nothing left failing
under them; the rows are removed. Flat timing on the same run passes hold at FF by only +2.0 ps (``ring_in_data[3]``
into ``u_link0``), against sign-off's +13.5 ps, which times the partitions through their views (review row 21).

The sign-off power of the top is 189.7 mW: once the partition's own run passed, sign-off drew each partition's 42.0 mW
through the top's grid, which F14's sign-off had not done (its partition run had failed). That is why the drop rose
from F14's 1.47% and 1.50% to 1.66% and 1.70% on a grid that did not change. The scan port buffers removed the
unbuffered ``scan_out`` ports of F14. The 47 slew pins, more than F14's 28, have not been read.

================================  ===========  ===========
figure                            F14          run 02:19
================================  ===========  ===========
setup at SS                       -7.5 ps      +44.7 ps
hold at FF                        +10.2 ps     +13.5 ps
clock slew at TT (limit 60 ps)    62.2 ps      38.3 ps
slew pins at SS                   28           47
IR VDD / VSS (share 1.6%)         1.47 / 1.50  1.70 / 1.66
================================  ===========  ===========

Run 04:53: mesh and electrical margins
======================================

Run "holme_lbc 04:53" (commit 0f2c8a4) started again from the floorplan of run 02:19, on the same partition views, with
two changes.

IR. The drop map of 02:19 rose smoothly from each bump of a rail to the points furthest from it, with only 1 to 3 mV of
local step at the worst nodes, so the mesh between the bumps was the larger part. The old M8 and M9 set had ten straps in
every 50 um, in same-rail pairs (``VDD`` four, ``VSS`` six), with gaps of 2.5 to 4.5 um. pdngen dropped a strap added
in either wide gap (13.75 and 39.25 um, tried at 1.3 to 2 um wide) and kept only one that left 2 um to both neighbours.
Twelve straps at a 4.1 um pitch fill the layer as far as that allows. Two assignments were tried on the routed database
of 02:19, with the grid built again and sign-off's ``ir`` check run on a scratch copy of the configuration:

================================  ====================  =====================
M8 and M9 straps in every 50 um   ``VDD`` worst         ``VSS`` worst
================================  ====================  =====================
ten (run 02:19)                   11.9 mV, 1.70%        11.6 mV, 1.66%
twelve, six and six               9.7 mV, 1.39%         11.1 mV, 1.58%
twelve, ``VDD`` five, ``VSS`` 7   10.4 mV, 1.48%        9.7 mV, 1.38%
================================  ====================  =====================

The five and seven split keeps both rails about 0.15 points inside the share, and it is the one in the flow.

Slew. The 47 pins of 02:19 were read in the flow's own timing on its final parasitics, which gave the same list. Most
are loads of three nets: a ``BUFx10`` placement buffer driving 95 pins over 16 by 15 um, the ``test_mode`` input buffer
driving the SE pins of the register file's clock gates (35 pins over 60 by 40 um), and a scan hop from
``g_entry[0].entry[8]`` to ``entry[48]`` in ``g_receiver[2]``, 83 um long. The top ran its electrical repair with no
margin, so these nets stood just under 0.32 ns on the flow's estimates and just over it once routed. The top now uses
the partition's 15% margins for slew and capacitance.

Its sign-off reads::

    PASS  slack        setup/func/SS: 0.063014 ns, scan_in[37] to bist_enable$_SDFF_PN0_/SI
                       hold/func/FF: 0.011895 ns, merged_record[25]$_DFF_P_/QN to u_history.u_history.u_macro/wd_in[25]
    PASS  electrical   slew/func/FF: 0 pins over; worst _13031_/B 0.3094 ns (at most 0.32)
    PASS  ir           drop/VSS: 1.3841 % (at most 1.6), 9.69 mV at u_history.u_history.u_macro (136.926, 21.888)
                       drop/VDD: 1.4776 % (at most 1.6), 10.3 mV at clkbuf_regs_0_clk (73.386, 26.19)
    PASS  clocks, drc, lvs, gatesim, mutants, levels and 22 more

The verdict was ``FAIL`` only because the two rows of ``signoff/pending`` had nothing left under them. They are
removed. The own checks (``make checks``) pass on this run. The flat timing passes hold at FF by 2.1 ps, on the same
``ring_in_data[3]`` path into ``u_link0`` as in 02:19, which the top's clock balance at both corners is meant to widen
(review row 21).

==================================  ==============  ==============
figure                              run 02:19       run 04:53
==================================  ==============  ==============
setup at SS (sign-off)              +44.7 ps        +60.1 ps
hold at FF (sign-off)               +13.5 ps        +11.9 ps
pins over the slew limit            47 (SS)         0 (worst 0.309 ns, FF)
IR VDD / VSS (share 1.6%)           1.70 / 1.66%    1.48 / 1.38%
IR at the instances, 1.25 x power   to 2.51%        to 2.08%
flat setup / hold                   +38.0 / +2.0    +37.8 / +2.1
own placed cells                    15,307          15,298
==================================  ==============  ==============

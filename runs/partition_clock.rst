=====================
Partition clock stage
=====================

Sign-off of run "link_checker 16:32" found the port registers 56.4 ps after the mean clock arrival (limit 50 ps), a
-4.3 ps output setup at ``cor_data[214]`` behind one of them, and -4.9 ps of hold at FF into the raw-beat bank
(``wd_in``, 5 endpoints). Both come from the clock stage, so they are fixed there rather than in the ECO.

Port registers
==============

``flow/lib/port_registers.tcl`` reports each port group's spread against the mean arrival of all ``clk`` registers at
both corners, and gives the late registers a tree buffer of their own. Four ways of moving them were tried on the tree of
run "link_checker 16:32" (``4_cts.odb``, placement parasitics, slow corner, worst register of each group in ps):

====================================================  =======  =======  =======
move                                                  west     east     south
====================================================  =======  =======  =======
none (the tree as built)                              +33.2    +46.4    +13.6
registers over 30 ps hung on the leaf's input net     +27.4    +59.9    +4.9
new buffer on the leaf's input net, among them        +45.7    +43.6    +13.2
one buffer per source net, beside its driver          +81.5    +39.9    +13.0
one buffer per leaf, beside the source net's driver   +36.9    +16.9    +13.8
====================================================  =======  =======  =======

The second row was measured in the clock stage of a first run of the new netlist (run 21:44, stopped there), whose
tree had the east group at +50.0 ps before the move. The other rows are on the tree of run 16:32.

Hanging registers on a higher net, or putting a new buffer among them, adds a long wire to that net, and every other
branch below it comes later. One buffer for all the late registers of a source net drove 83 registers. The last row is
what the clock stage now does: the late registers of one leaf share a new buffer, driven from the lowest net up their
branch at which they would arrive no more than 10 ps after the mean, and placed beside that net's driver so that the
long wire loads only the new buffer.

In run "link_checker 22:10" the clock stage printed::

    Port skew: east (554 registers on clk): fast -10.5 to +46.5 ps, 0 over 50 ps; slow -11.4 to +50.0 ps, 0 over 50 ps
    Port skew: 3 buffers for late registers on clk
    Port skew: west (258 registers on clk): fast +4.9 to +26.6 ps, 0 over 50 ps; slow +6.1 to +28.3 ps, 0 over 50 ps
    Port skew: east (554 registers on clk): fast -10.5 to +28.7 ps, 0 over 50 ps; slow -22.2 to +30.6 ps, 0 over 50 ps
    Port skew: south (69 registers on clk): fast +0.0 to +4.8 ps, 0 over 50 ps; slow +1.3 to +5.8 ps, 0 over 50 ps

SRAM clocks
===========

The failing hold paths of run "link_checker 16:32" end at bank 0, whose clock pin hung on a leaf with 11 loads and a
long wire::

    11   35.9524    0.0229    0.0839    0.2724 ^ clkbuf_leaf_74_clk_regs/Y (BUFx12_ASAP7_75t_L)
                    0.0571    0.0237    0.2961 ^ u_rx.u_buffer.g_bank[0].u_bank.u_macro/clk (fakeram7_64x256)

The launching register sat at 0.218 ns, so the SRAM was clocked 78 ps after it at FF. Global routing had repaired
these paths with the 15 ps margin, and they lost 20 ps in detailed routing. Each SRAM's clock pin now gets a BUFx12 of
its own beside the pin, driven from the input net of the leaf it would have joined (``SRAM_CLOCK_BUFFER``).

Hold margin
===========

A first attempt raised ``HOLD_SLACK_MARGIN`` from 15 to 20 ps. Hold repair after the tree then stopped::

    final |       1 |    9259 |            0 |    +5.9% | -35.031 | -728.164 | result_raw[220]$_DFF_P_/SI
    [ERROR RSZ-0060] Max buffer count reached.

At 15 ps it inserts about 6,900 buffers (7,136 in run "link_checker 16:32", 6,907 in run 22:10), so the margin stays
at 15 ps. The stuck endpoint was not read further then. It is a shift hop into ``result_raw[220]``, a register of the
register tree's late leaf, and the repair at 20 ps on release 1.1's placement stopped in the same way on the hop into
``result_raw[253]`` (run record *Release 1.1 baseline*). Release 1.2 orders the chains by leaf and repairs the shift
hops apart (implementation notes, *Shift hops*).

Scan ports and slew
===================

Stitching now puts a BUFx4 between every scan port and its chain (``buffer_scan_port`` in
``flow/lib/scan_stitch.tcl``), where run 16:32 left ``scan_in[5]``, ``scan_out[0]`` and ``scan_out[3]`` bare. Slew and
capacitance are repaired 15% below their limits (``SLEW_MARGIN``, ``CAP_MARGIN``), since routing had added up to 5% to
the worst pins.

Branches of two buffers, run 23:37
==================================

Sign-off of the ECO database of run 22:10, with only the timing checks (``--only slack,clocks,electrical``), passed
slack (setup +26.6 ps, hold +6.3 ps) and electrical, and failed on the clock slew of the moved registers::

    fail slew/func/TT: 78.891 ps (at most 60), cor_data[217]$_DFF_P_/CLK; 7 of 7016 pins over

Their buffer stood beside the driver of the higher net, 104 to 117 um from them. A review of the clock stage also found
that bank 0's buffer, driven from the input net of the nearest leaf, hung on the tree's latest branch and clocked the
bank 94 ps after the mean at SS, so that its hold got worse instead of better (-11.8 ps at FF before the ECO).

Both now get a branch of two buffers (``clock_branch``): one beside the higher net's driver and one beside the clock
pins. The net for each SRAM is chosen by arrival, and the branch is timed and built again while it misses its target
(10 ps before the mean) by more than 10 ps. The clock stage of run 23:37 printed::

    Clock tree: u_rx.u_buffer.g_bank\[0\].u_bank.u_macro on a branch from clknet_leaf_10_clk, 153.1 um away, -28.9 ps from the mean (-9.3 ps estimated)
    Clock tree: u_rx.u_buffer.g_bank\[0\].u_bank.u_macro on a branch from clknet_1_0_0_clk_regs, 112.4 um away, -12.4 ps from the mean (-9.3 ps estimated)
    Port skew: east (554 registers on clk): fast -9.9 to +28.6 ps, 0 over 50 ps; slow -10.6 to +30.5 ps, 0 over 50 ps
    Clock tree: u_log.u_sram.u_macro at slow -12.4 ps, fast -7.9 ps from the mean
    Clock tree: u_rx.u_buffer.g_bank\[0\].u_bank.u_macro at slow -12.6 ps, fast -7.9 ps from the mean
    Clock tree: u_rx.u_buffer.g_bank\[1\].u_bank.u_macro at slow -9.1 ps, fast +0.0 ps from the mean

The first estimate of a branch's delay (75 ps for the two buffers and 0.45 ps a micron at SS) came from three trial
branches on the tree of run 16:32 and is off by up to 22 ps, which the timed second build corrects.

==========
Own checks
==========

The project's own scripts ran on the final databases of runs "link_checker 16:32" and "holme_lbc F6". Each was seen to
fail once on a bad input: the floorplan check on the databases of runs "link_checker 14:20" and "link_checker 15:25"
(run record *Partition to routing*), the channel check and the instance IR check on the cases in ``tests/cases/``
(``make check-channels-case``, ``make check-ir-instances-case``).

=====================================  ==============================================================================  =======
script                                 result                                                                          verdict
=====================================  ==============================================================================  =======
``scan_shift_sim.py``, partition       9 chains shifted through (8 ``clk`` of 866 to 868 flops, 1 ``ring_clk`` of 79)  PASS
``scan_shift_sim.py``, top             39 chains, 30,203 scan flops, shifted through both levels' final netlists       PASS
``xstate_sim.py``, top netlist         545 ``clk`` and 52 ``ring_clk`` cycles, no control output unknown               PASS
``xstate_sim.py``, partition netlist   545 ``clk`` and 52 ``ring_clk`` cycles, no control output unknown               PASS
``xstate_sim.py``, RTL of both levels  the same sampling, no control output unknown                                    PASS
``vt_share.py``                        SLVT 8.5% of 51,625 (partition), 5.8% of 14,782 (top)                           PASS
``check_floorplan.py``                 placement of CI's partition run, every item                                     PASS
``ir_instances.py``                    0.58 to 0.69% at 1.25 x power at the four instances                             PASS
``flat_timing.py``                     setup -112 ps (func), -681 ps (shift) at SS; hold -21 ps (SS), -72 ps (FF)      FAIL
=====================================  ==============================================================================  =======

The flat timing paths have not been read. ``ir_instances.py`` reads a top voltage map with one node for each partition,
so it adds the partition's own worst drop to the top's drop at that node. The top's own 2.68% on VSS, in the strip, is
outside the instances and fails sign-off's ``ir`` check at the top.

Runs "link_checker 16:46" and "holme_lbc 19:38"
===============================================

The own checks ran again on the final databases and sign-off runs of the runs with spare cells (run record *Spare
cells, port hold and the two-corner balance*), each target by itself, side by side, from 20:40 to 21:15. The new ones
were each seen to fail once: ``make check-spares-case`` (seven damaged spares), ``make check-chip-netlist-case`` (one
``cor_data`` bit inverted, on the release 1.0 netlists) and ``make check-bist-faults-case`` (a controller that never
fails, on the RTL), in their run records.

=====================================  ================================================================================  =======
script                                 result                                                                            verdict
=====================================  ================================================================================  =======
``scan_shift_sim.py``, both levels     9 and 39 chains shifted through; 30,203 scan flops, 312 spare flops with a tied   PASS
                                       clock left out
``xstate_sim.py``                      RTL and netlists of both levels, no control output unknown                        PASS
``vt_share.py``                        SLVT 8.35% (partition), 5.82% (top)                                               PASS
``check_channels.py``                  three channels of 9.691 um (at most 12)                                           PASS
``ir_instances.py``                    VDD 1.55% at worst, VSS up to 2.21% (``u_link3``) at 1.25 x power                 PASS
``spare_report.py``                    36 clusters (partition, 27.6 um at farthest), 12 (top, 54.4 um outside the        PASS
                                       margins, 124.6 um beside the partitions), every spare as placed
``chip_netlist_sim.py``                36 runs; every link at 14 cycles over 426 flits, 2,000 beats in 2,000 cycles;     PASS
                                       BIST 15 of 15
``bist_fault_sim.py``                  26 partition runs and 32 top runs, RTL and netlists, every planted fault found    PASS
                                       by its own controller, codes as documented
``flat_timing.py``                     setup +16.7 ps (func) and +57.9 ps (shift) at SS; hold +14.1 ps (SS) and          PASS
                                       +1.1 ps (FF)
=====================================  ================================================================================  =======

The flat hold at FF by path group is +1.1 ps for ``clk`` and +7.6 ps for ``ring_clk``, so the cross-level paths did not
reach the flow's 15 ps. The worst paths are ``scan_in[10]``, ``scan_in[1]`` and ``scan_in[20]`` into their chains'
first registers (+1.1, +2.6 and +5.7 ps), which the port round left out (6.4 ps in the partition's own sign-off), then
two paths inside the partitions (``u_rx.u_locator`` into ``u_rx.group_value``, +6.5 ps, which the partition's own
sign-off holds by its 5 ps ECO margin), and ``ring_in_data[10]`` into ``u_link0/access_write_data[10]`` (+7.6 ps). That last path has
no delay cell in the partition: the clock stage found it over 45 ps on placement parasitics, and the ECO's round
judged it on the wires from before its routing. Routed, the partition's own sign-off reads 28.9 ps on it. The round
now takes the scan ports too (``flow/lib/port_hold.tcl``); no run has used that yet, and a round on the ECO's new
wires is not written.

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
``chip_netlist_sim.py``, both levels   36 runs on release 1.0 netlists, latency 14 cycles on each link, BIST 15 of 15  PASS
``bist_fault_sim.py``, both levels     54 faults on RTL and release 1.0 caught, top's 24 with codes not as specified   FAIL
``flat_timing.py``                     setup -112 ps (func), -681 ps (shift) at SS; hold -21 ps (SS), -72 ps (FF)      FAIL
=====================================  ==============================================================================  =======

The flat timing paths have not been read. ``ir_instances.py`` reads a top voltage map with one node for each partition,
so it adds the partition's own worst drop to the top's drop at that node. The top's own 2.68% on VSS, in the strip, is
outside the instances and fails sign-off's ``ir`` check at the top.

===========
Release 1.0
===========

Release 1.0 is a clean rebuild of both levels from a fresh clone, into an empty build folder on a link under
``/var/cache``, with eight threads for the partition and six for the top. It was made in two parts. The partition part
(``make link_checker-views``) started at 04:33 from commit 8f63d0c. Before the top started, the clone was brought
forward to commit 167625b, which changes no partition input (``git diff 8f63d0c 167625b`` touches no file under
``rtl/``, ``constraints/``, ``flow/link_checker/``, ``flow/lib/``, ``tb/`` or the partition's sign-off settings), and
``make signoff`` took it from there. The runs are "link_checker 04:33" and "holme_lbc 06:37".

Rebuild
=======

==========================================  ====================  ============================================
step                                        time                  result
==========================================  ====================  ============================================
``make link_checker-views``                 7,305 s               partition to GDS, ECO round and views
``make signoff``                            3,766 s               views again (unchanged), top from synthesis
                                                                  to GDS and views, then the own checks
``signoff run --record``, partition         623 s                 SIGNOFF PASS, 27 checks
``signoff run --record``, top               1,437 s               SIGNOFF PASS, 28 checks
``make check-flat-timing`` and              344 s                 both pass
``check-ir-instances``
``signoff run --release``, partition        607 s                 SIGNOFF PASS, 29 checks
``signoff run --release``, top              1,400 s               SIGNOFF PASS, 30 checks
==========================================  ====================  ============================================

``make signoff`` first ran with ``SIGNOFF_FLAGS="--release --record"``. The command refused both runs::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so the own checks that read the sign-off runs (flat timing and the instance IR) failed on their missing inputs, as they
must, and the other own checks passed. The record runs and those two checks were then run on their own, the record was
committed (02e0c3a), and the release runs followed on that commit. The lock check reads the specification's limits
beside the clone; it was not applicable in the record runs, where they were missing, and passed in the release runs.

The release runs end::

    SIGNOFF PASS link_checker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS holme_lbc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The rebuild repeated the earlier runs exactly. The partition's views equal those of run "link_checker 23:37" byte for
byte except the date lines of the SPEF and GDS, and its sign-off figures in ``runs/signoff.csv`` did not change. The
top's flow logs match those of run "holme_lbc 04:53" up to run times, and so do its sign-off figures.

Results
=======

=================================  ===================================  ===================================
figure                             ``link_checker`` (04:33)             ``holme_lbc`` (06:37)
=================================  ===================================  ===================================
stage reached                      GDS, ECO, views, sign-off            GDS, views, sign-off
setup WNS, SS                      +46.6 ps                             +60.1 ps
hold WNS, FF                       +5.1 ps                              +11.9 ps
clock at port registers            38.2 ps                              16.0 ps
IR drop VDD / VSS (estimate)       0.49 / 0.62% (share 0.8%)            1.48 / 1.38% (share 1.6%)
router markers, DRC, LVS           0, pass, pass                        0, pass, pass
placed cells                       50,945                               15,298 own
=================================  ===================================  ===================================

The own checks on the rebuild: four-state simulation of the RTL and both final netlists, scan shift through the 9 and
39 chains, SLVT share (8.62% and 5.64%), flat timing (setup +37.8 ps func and +28.4 ps shift at SS, hold +2.1 ps at
FF), IR at the four instances (VDD 1.45 to 1.70%, VSS 1.85 to 2.08% at 1.25 times the power) and the channel check all
pass.

Netlist exit criteria
=====================

Sign-off's ``gatesim`` check runs each level's bench on its synthesised netlist and on the netlist of its final
database, every run from four starts (all ones and three random seeds). The top's runs simulate its own netlist with
the four partitions from their RTL, and the partition's runs cover its netlist. In the record runs:

=========================  ==============  ==============  =====================================================
level and netlist          runs            ``BENCH PASS``  latency lines
=========================  ==============  ==============  =====================================================
partition, synthesised     44 (11 tests)   44              ``FIGURE latency_cycles 14`` in all 44
partition, final           44 (11 tests)   44              ``FIGURE latency_cycles 14`` in all 44
top, synthesised           36 (9 tests)    36              ``FIGURE latency_cycles 14`` in the 4 ``workload`` runs
top, final                 36 (9 tests)    36              ``FIGURE latency_cycles 14`` in the 4 ``workload`` runs
=========================  ==============  ==============  =====================================================

The partition's ``bist`` runs print, at each start::

    NOTE BIST done after 20 status reads
    NOTE LOG_WPTR after BIST 00000000

The bench fails unless ``STATUS`` shows the march done and passed and every error log word reads zero after it, so
the two raw-beat banks and the error log pass their march. The top's ``bist`` run starts BIST on all five levels
through the ring and ends with the lines below. Its gate-level part is the top's three SRAMs and their controller, so
the fifteen macros are covered at gate level by the partition's runs (three macros, one netlist for all four
instances) and the top's::

    checked 11952 tx_ flits, 41440 cor_ beats, 5180 flits, 164 ring accesses, 0 history entries, 0 histogram bins, 0 log words, 400 port samples in reset
    BENCH PASS

The figures are sign-off's ``bench_latency_cycles`` (14) and ``latency_spread_cycles`` (0) on both levels: 14 cycles,
equal for every flit and every instance, against the specification's 16.

Not checked
===========

The netlist runs use unit delays. The fixed latency and BIST are proven on the netlists' function, and their timing
is covered by static timing alone. The SRAM models and their timing views are typical only, so the BIST result holds
for their function only.

Hand-off package
================

``make handoff`` in the rebuilt clone, at commit f8b19df, wrote the package from the two release runs and their final
databases and views::

    link_checker: run 'link_checker 04:33' at 167625b2eb22, sign-off verdict PASS, modes func, shift
    holme_lbc: run 'holme_lbc 06:37' at 167625b2eb22, sign-off verdict PASS, modes func, shift
    12 sta sessions, 2 at once
    157 files, 534.8 MB, in /var/cache/release/src/build/handoff; manifest /var/cache/release/src/build/handoff/manifest.tsv
    HANDOFF DONE

It took 166 s: 78 files (328 MB) for the partition and 79 (207 MB) for the top. ``make handoff-case`` then failed
the package, as it must, on a partition run without its FF parasitics. The package's own ``sta`` reports agree with
sign-off within 0.6 ps on the worst port paths at SS (``scan_out[16]`` +59.5 against +60.1 ps, ``scan_in[37]`` +63.6
against +63.0 ps, ``cor_data[243]`` of the partition +91.4 ps in both).

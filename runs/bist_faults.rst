===============================
Memory BIST with planted faults
===============================

Each level's BIST controller runs March C- over its three SRAMs at once and reports ``bist_done``, ``bist_fail`` and
the first failing macro in ``STATUS``. No bench run had a faulty SRAM, so a controller that never set ``bist_fail``
passed every run, and sign-off's mutant check kept that mutant as a survivor. ``make check-bist-faults``
(``scripts/bist_fault_sim.py``) now plants one fault at a time in an SRAM model and runs the ``+test=bist`` run of the
bench that reaches it, on the RTL and on the final netlists.

How the check works
===================

The script writes a copy of each model in ``rtl/macros/`` into the build folder, renamed to ``<name>_fault_free``,
under a wrapper with the model's own name and ports. Plusargs give the fault, the macro type and the instance path,
and only the instance whose path matches plants the fault and prints it. The fault acts at the pins: a read of the
faulty word returns the faulty cell, and the faulty decoder sends one address to another word. A second fault-free
array in the wrapper sees the same pins, so the run also reports how many reads the fault changed. The netlists hold
the macros as black boxes, so the same wrapper replaces the model there.

A small module bound into each bench prints every ``STATUS`` reply on the ring, with the hop of the request it
answers. For each hop the script takes the replies that show the march done and not busy (all must agree), and it
holds them to the failing-macro codes of the specification (Holme-LBC interface, Partition registers and Top
registers). The faulty macro's hop must show ``bist_fail`` with that macro's code, every other hop must pass, and the
fault-free run must pass with ``BENCH PASS``. A build or run error, a time-out, the bench's watchdog, a fault that was
not planted exactly once, or a hop without a finished march fails the check. Every run starts from a random fill
(``+verilator+rand+reset+2``, seed 1), as sign-off's gate-level runs do.

Faults
======

========================  =============================  ==============================  ============================
fault                     ``fakeram7_64x256``            ``fakeram_256x128``             ``fakeram_256x64``
========================  =============================  ==============================  ============================
stuck-at-0 or 1           word 45, bit 200               word 195, bit 77                word 90, bit 37
transition (cannot rise)  word 45, bit 200               word 195, bit 77                word 90, bit 37
coupling (a rise sets 1)  word 45 sets word 46, bit 200  word 195 sets word 196, bit 77  word 90 sets word 91, bit 37
address decoder           address 45 selects word 41     address 195 selects word 227    address 90 selects word 82
========================  =============================  ==============================  ============================

The cells lie inside the array, away from its first and last words and bits, and the decoder's two words differ in one
address bit. March C- must catch each of them. A stuck-at-1 cell fails the r0 of element 1 and a stuck-at-0 cell the
r1 of element 2. A cell that cannot rise keeps 0 through the w1 of element 1 and fails the r1 of element 2. In the
coupling fault, the w1 of element 1 at word 45 sets bit 200 of word 46, whose r0 follows in the same element. With the
faulty decoder, element 1 writes 1 to word 41, and the r0 at address 45 then reads that word. None of the four kinds
escapes the algorithm.

Runs
====

The netlist runs simulate the final netlists of release 1.0 (commit 167625b, runs "link_checker 04:33" and
"holme_lbc 06:37"), with the kit's cell models in Verilator. The top bench's netlist runs take the top's netlist with
the partition's netlist in all four places. The RTL is that of commit f866744, and the benches are as they stood in
that checkout. For each view the partition bench runs 13 times (fault-free, then the four faults in each of its three
macros), and the top bench 16 times (fault-free, the four faults in each of its own three macros, and one fault in one
macro of ``u_link1``, ``u_link2`` and ``u_link3``). The code in brackets is the one that the documents gave at the time of the run (see
below), and the RTL and netlist columns give what the faulty macro's controller reported on the ring.

===================  ======================  ====================  ====================  ======  =======  =====
macro type           controller              macro (code)          faults                RTL     netlist  check
===================  ======================  ====================  ====================  ======  =======  =====
``fakeram7_64x256``  partition               raw-beat bank 0 (0)   all four, stuck-at-1  fail 0  fail 0   pass
``fakeram7_64x256``  partition               raw-beat bank 1 (1)   all four, stuck-at-0  fail 1  fail 1   pass
``fakeram_256x128``  partition               error log (2)         all four, stuck-at-1  fail 2  fail 2   pass
``fakeram_256x64``   top                     histogram bank 0 (0)  all four, stuck-at-0  fail 1  fail 1   FAIL
``fakeram_256x64``   top                     histogram bank 1 (1)  all four, stuck-at-1  fail 2  fail 2   FAIL
``fakeram_256x64``   top                     event history (2)     all four, stuck-at-0  fail 0  fail 0   FAIL
``fakeram7_64x256``  ``u_link1``, top bench  raw-beat bank 0 (0)   transition            fail 0  fail 0   pass
``fakeram7_64x256``  ``u_link2``, top bench  raw-beat bank 1 (1)   stuck-at-1            fail 1  fail 1   pass
``fakeram_256x128``  ``u_link3``, top bench  error log (2)         coupling              fail 2  fail 2   pass
none                 all five                none                  none                  pass    pass     pass
===================  ======================  ====================  ====================  ======  =======  =====

Every planted fault made its own controller fail, and every other controller passed, in every run of both views. In
the three runs through the top bench the faulty partition's hop failed and the other four hops passed. The partition
macros report the specified codes. The top's macros do not, so the 12 runs with a fault in a top SRAM fail the check
on each view, and the check fails as a whole::

    FAIL  holme_lbc.rtl.event_history.decoder                           1.7 s  ring: hop 0 pass, hop 1 pass, hop 2 pass, hop 3 pass, hop 4 fail 0; BENCH FAIL (1 errors), 6 reads changed
          hop 4: BIST reports failing macro 0 for a fault in event history, whose code is 2
    PASS  holme_lbc.netlist.u_link2.raw-beat_bank_1.stuck-at-1         37.5 s  ring: hop 0 pass, hop 1 pass, hop 2 fail 1, hop 3 pass, hop 4 pass; BENCH FAIL (41 errors), 227 reads changed
    FAIL: 24 of 58 runs: holme_lbc.rtl.histogram_bank_0.stuck-at-0, ...

The whole check took 1,124 s with three threads: builds of 80 s and 222 s on the RTL and 152 s and 389 s on the
netlists, runs of 0.3 s (partition RTL), 2 s (top RTL), 9 s (partition netlist) and 37 s (top netlist) each.

The top's failing-macro codes
=============================

``holme_lbc.sv`` hands the controller its read data as ``{bank_bist_read_data[1], bank_bist_read_data[0],
history_bist_read_data}``, and the controller numbers its macros from the lowest field. The top therefore reports 0
for the event history, 1 for histogram bank 0 and 2 for bank 1. The Holme-LBC interface (Top registers) and the
Integration notes (Memory BIST) gave 0 and 1 for the two histogram banks and 2 for the event history, and the check,
which follows the documents, failed the 12 runs above. The controller finds every fault and only the number differed.
The top bench fails on ``bist_fail`` and ``bist_busy`` of the top but not on the number, so no earlier run showed it.

The specification leaves the numbering to the design and the RTL is frozen, so the two documents now give the RTL's
order, and so do the check's table of codes and the top bench's per-macro lines. The top's RTL runs were then made
again (``--views rtl --levels holme_lbc``, two threads)::

    PASS  holme_lbc.rtl.u_link3.error_log.coupling                      2.4 s  ring: hop 0 pass, hop 1 pass, hop 2 pass, hop 3 fail 2, hop 4 pass; BENCH FAIL (3 errors), 3 reads changed
    BIST FAULTS PASS 16 runs, every planted fault failed on the ring for its own macro

The whole check on the netlists of the current runs is recorded with them.

Failing case
============

``make check-bist-faults-case`` builds the RTL on a copy of ``mbist_controller.sv`` in ``build/bistfaults/case`` whose
``fail <= 1'b1`` is ``fail <= 1'b0``. This is the mutant that sign-off's check drew at line 212. The netlists keep the
real controller, so the case runs the RTL only. Every planted fault then passed on the ring, and the check failed on
27 of 29 runs for that reason, which the target finds in the log (343 s)::

    FAIL  link_checker.rtl.raw-beat_bank_0.coupling                     0.3 s  ring: hop 0 pass; BENCH PASS, 2 reads changed
          hop 0: BIST passed on the ring with a coupling fault in raw-beat bank 0
    FAIL  holme_lbc.rtl.histogram_bank_0.stuck-at-0                     1.9 s  ring: hop 0 pass, hop 1 pass, hop 2 pass, hop 3 pass, hop 4 pass; BENCH PASS, 4 reads changed
          hop 4: BIST passed on the ring with a stuck-at-0 fault in histogram bank 0
    FAIL: 27 of 29 runs: link_checker.rtl.raw-beat_bank_0.stuck-at-1, ...

The benches alone pass 13 of those 27 runs, all 12 faults in the top's SRAMs among them. The other 14 fail only
through side effects, such as corrupted beats from a faulty raw-beat bank or a non-zero error log word after the march.
The check also failed in a first trial of the script on the partition's RTL, in which no fault was planted because the
wrapper's path compare took in the name of its own initial block. All 12 faulty runs failed, with lines such as
``expected the coupling fault planted once in dut.u_rx.u_buffer.g_bank[0].u_bank.u_macro, found: none``.

``make check-bist-faults`` itself, run at 16:26, stopped at once because the partition's final netlist in ``build/``
was missing while the partition was being rebuilt::

    FAIL: netlist /work/main/build/link_checker/results/asap7/link_checker/base/6_final.v does not exist

The recorded run above calls the script with the release netlists instead, which are byte for byte the ones that
``build/`` held before.

Not checked
===========

Every run starts from one random fill. Each fault kind sits in one cell of each macro, and only one fault is planted
at a time, so the controller's choice of the lowest failing macro when two fail was not exercised. The march writes
every bit of a word with the same value, so coupling between two bits of one word was not planted, and the algorithm
does not cover all of it. The faults act at the pins of a functional model, so they say nothing about the macro's
timing. Sign-off's mutant check still counts the fail-bit mutant as a survivor, because its benches hold no faulty
SRAM.

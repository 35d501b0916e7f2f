=======
Mutants
=======

Sign-off's mutant check flips or sticks one bit of an operator, condition, constant or register in the RTL and reruns
the level's bench. It draws 30 mutants over all modules and 20 more in control logic, and the benches must catch 26 of
the 30 and 14 of the 20. The first runs took each level alone, with three threads, one level after the other:

.. code-block:: text

    signoff run signoff/link_checker.toml --only mutants -j 3 --out build/signoff/doc_mutants_lc
    signoff run signoff/holme_lbc.toml --only mutants -j 3 --out build/signoff/doc_mutants_top

Both passed. The top's draw reaches into the partitions, since its bench runs all four of them. The partition's bench
then got tests for its survivors (below), and the partition was run again with its bench and coverage:

.. code-block:: text

    signoff run signoff/link_checker.toml --only bench,coverage,mutants -j 3 --out build/signoff/tests.3

It passes all three checks: every run of the bench passes, coverage stays at 98.7% of lines and 97.0% of branches, and
one more mutant is caught. Run tests.1, on the same tests before a change of names and messages in the bench, gave the
same verdict for every mutant. The partition's mutant check took 239 s in the first run and 350 s in run tests.3,
whose time is in the table. The top's bench changed its reset checks, and the top was run again with the same draw:

.. code-block:: text

    signoff run signoff/holme_lbc.toml --only bench,mutants -j 3 --out build/signoff/gatesim.mut
    PASS  bench        13 of 13 items passed, 103 s
    PASS  mutants      2 of 2 items passed, 934 s

Its scores and survivors are those of the first run, and its mutant check took 934 s against 894 s. The second run in
the table is tests.3 for the partition and gatesim.mut for the top. The partition's changed bench also passes on both of
the partition's netlists, from all four starts:

.. code-block:: text

    signoff run signoff/link_checker.toml --only gatesim -j 3 --out build/signoff/tests.2
    PASS  gatesim      22 of 22 items passed, 207 s

==============  ===========  ===============  ===============  ======================================  =======
level           draw         first run        second run       not counted                             time
==============  ===========  ===============  ===============  ======================================  =======
link_checker    all          27 of 30 (90%)   28 of 30 (93%)   1 set aside (an SRAM address pin)       350 s
link_checker    control      17 of 20 (85%)   17 of 20 (85%)
holme_lbc       all          27 of 30 (90%)   27 of 30 (90%)   none                                    934 s
holme_lbc       control      18 of 20 (90%)   18 of 20 (90%)   2 proved equivalent and redrawn
==============  ===========  ===============  ===============  ======================================  =======

The draw repeats exactly: run tests.3 drew the same 50 mutants as the first, since the RTL did not change. In the top's
first run ``request_seen`` of ``u_link0``'s crossing stuck at 1 hung ``+test=workload``, and in gatesim.mut the top's
own acknowledge synchroniser inverted hung it instead. A hang counts as caught. No entry of ``signoff/pending`` names
the mutant check, so no survivor is waived.

New partition tests
===================

``+test=backpressure`` now also holds ``log_ready`` low for 34,400 cycles at line rate. That drops 4,409 flit records
(seed 1), so ``log_port_drops`` passes 4,096 and its upper part counts, and the held record must not change in all that
time. This run catches bit 4 of the upper part of counter 9 stuck at 0.

``+test=reset_core`` reads the error log back after its reset in mid-traffic (row 8 of the design review), and then
makes 60 more core resets. In each of them a ring access (a read of ``ID`` or a write of ``SEED``) is sent while the
core is in reset, and the reset ends one core cycle later than in the one before, from 0 to 59 cycles after the frame's
first word. An access that reaches the core in reset must complete without effect, and every access must be served up
to some release time and none after it. With seed 1 the last access served is the one released 24 cycles after its
frame, so the accesses around it reach the core in the first cycles after the reset ends.

``+test=records`` ends with five flits in a row in which every beat has 5 to 10 errored bytes (row 9 of the design
review). At one record a beat every record must reach the log. At 3 or 4 a record may be missing from the log only when
earlier beats have left more records than the queue drains, it must then be counted in ``records_dropped``, and the
burst must drop at least one.

The bench now takes 2.6 s on the RTL (``rtl_simulation_s`` of run tests.3), against 1.8 s in the earlier run of the
CI target ``test-function-link_checker``. Each new check was seen to fail on a bad input. The long hold catches the
counter mutant, and the burst and the other two fail on broken copies of the RTL outside the repository: drops left
uncounted fail the burst's count, the error log left uncleared after a reset fails the read-back, and a register file
that leaves reset two cycles after the crossing fails the sweep with an access that gets no reply.

New top test
============

``+test=core_reset`` of the top now reads the event history back after its core reset (row 8 of the design review).
The history has wrapped before the reset, so every word then holds an entry. About 120 cycles after the clear ends the test
pauses the receivers, holds the transmitters and reads all 256 words through the ring. ``HIST_WPTR`` must equal the number
of errored flits taken since the reset, with ``wrapped`` and ``STATUS.history_wrapped`` clear. The words from 0 must
hold those flits, each once and in order for each link, and every later word must read zero. With seed 1 there are
48 entries and 208 zero words. The run stays in the list of runs, so the design's list is unchanged. Its 768 ring
accesses take the run from 22 to 130 us of simulated time.

The top was run again with its bench, coverage and mutants:

.. code-block:: text

    signoff run signoff/holme_lbc.toml --only lock,design,bench,coverage,mutants -j 4 --out build/benchhist/signoff
    PASS  bench        13 of 13 items passed, 93 s
    PASS  coverage     3 of 3 items passed, 132 s
    PASS  mutants      2 of 2 items passed, 772 s
    SIGNOFF PARTIAL holme_lbc (not signed off): 5 passed

Run benchhist took 12 min 53 s with four threads. It drew the same 52 mutants as gatesim.mut and gave every one the
same verdict, except that ``request_seen`` of ``u_link0``'s crossing stuck at 1 now hangs a run instead of failing
it. Both count as caught, so the scores in the table stand. Coverage is unchanged at 98.6% of lines and 97.1% of
branches. The bench takes 16.4 s on the RTL (``rtl_simulation_s``), against 10.0 s in gatesim.mut, and the core
reset run alone takes 7.4 s of that.

No mutant of the draw touches the clear of the history. The one in ``event_history`` (``wrapped`` stuck at 0) was
caught before by other runs, so the draw does not test the new read-back. ``+test=core_reset`` (seed 1) was run on
broken copies of the RTL outside the repository instead, with the bench before the change and with the new one:

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - fault in the copy
     - bench before
     - bench now
   * - the clear never writes the history
     - passes
     - fails, words 48 to 255 hold entries from before the reset
   * - the clear writes only words 0 to 127 of the history
     - not run
     - fails, words 128 to 255 hold entries from before the reset
   * - reset and clear leave ``wrapped`` set
     - passes
     - fails, ``HIST_WPTR`` reads 130 and ``STATUS`` reads 200 (hex)
   * - entries of link 3 are never written
     - not run
     - fails, ``HIST_WPTR``, words 36 to 47 and the count of link 3

The checks on the bench's own stimulus (a history that has not wrapped before the reset, more than 192 entries before
the read-back) and on repeated entries were seen to fail in a copy of the bench with no errors before the reset, a
later read-back and word 4 read in place of word 5.

Survivors
=========

The report names each survivor. Next to it is why no port-level test catches it, from the RTL:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - mutant
     - why it survives
   * - partition: ``u_log.sram_enable`` takes ``bist_enable`` stuck at 1 (``error_log.sv``, line 89)
     - The log SRAM is enabled in every cycle, so it also reads in idle cycles. Writes and addresses are unchanged and
       the extra read data reaches no output, so only power changes.
   * - partition: ``!ring_rst_n`` stuck at 0 in the reset of ``request_toggle`` (``cdc_handshake.sv``, line 66), drawn
       twice
     - The toggle is cleared only while both resets are asserted. The core side copies the toggle for as long as the
       core is in reset, so after both resets the two sides agree whether it was cleared or not. Without the clear the
       only change is that the core no longer makes the one read of ``ID`` that the specification allows when both
       resets overlap. The sweep in ``+test=reset_core`` and the frame in the first ring cycle after a ring
       reset in ``+test=reset_ring`` do not show it. The reset is there for four-state simulation, where the toggle would stay unknown, but the project's
       four-state check sends no ring frame, so it would not show it either.
   * - partition: reset value of ``log_read_request`` stuck at 1 (``link_regs.sv``, line 139)
     - The error log then takes one read request in the first cycle after a core reset. The clear holds it back until
       every log word is zero, and it then reads word 0 once. Its reply can stand in for a ``LOG_DATA`` read only if
       one is waiting at that moment, which needs ``log_freeze`` written during the clear. No flit has been logged by
       then, so the reply is zero, as the right one is, and it arrives at most a few core cycles early, which the
       ring's timing leaves open. The sweep in ``+test=reset_core`` reads in the first cycles after the reset and does
       not show it.
   * - partition: ``u_mbist.fail`` never set on a mismatch (``mbist_controller.sv``, line 212)
     - No run of the bench has a faulty SRAM. Nothing at the ports can disturb a macro, so the fail path needs a fault
       planted in the SRAM model, which the bench may not do. ``make check-bist-faults`` plants such faults outside
       sign-off, and ``make check-bist-faults-case`` runs it on a copy of the controller with this mutant: all 27
       planted faults then pass on the ring and the check fails (run record *Memory BIST with planted faults*).
   * - top: ``pair`` of ``u_link1``'s record queue needs three records instead of two (``record_queue.sv``, line 98)
     - At one record a beat the queue gets at most one record a cycle and drains one word a cycle. It can hold two only
       when a record arrives while the memory controller owns the error log, and no port sequence makes that happen.
       After a core reset the clear hands the log back before the first flit is accepted, and a record comes more than
       14 cycles after its flit starts. BIST starts only after an earlier ring write has turned ``check_enable`` off,
       which took 140 core cycles even with back-to-back writes in a copy of the bench, while the last accepted flit's
       records are in the log about 22 cycles after its start. The bench cannot set ``RECORDS_PER_BEAT``, so no
       port-level test of the top reaches the pairing. A probe in that copy saw at most one record queued on every link
       in all nine runs. ``make check-records-per-beat`` (below) uses the pairing, outside the mutant check.
   * - top: ``counter_saturated`` never set (``top_regs.sv``, line 158)
     - Every top counter but ``receiver_drops`` (0 by design) counts at most one event a cycle, so the first
       saturation needs over 4.29 s of core time, about 60 hours of simulation. The counters are read-only and clear
       only to zero, so the ring cannot preset one near its limit, and no port-level test reaches the bit.
   * - top: first stage of ``u_link2``'s core reset synchroniser in the ring domain stuck at 0 (``sync_bit.sv``, line
       10)
     - The ring side then always sees the core in reset, so a ring reset alone clears the request toggle. As the
       specification allows for a ring reset, this costs at most one read of ``ID`` in the core domain, which changes
       nothing at the ports.
   * - top: ``index_load`` of ``u_link2`` ignores ``valid_pipe`` (``rx_framing.sv``, line 162)
     - The index register is then also loaded for ignored flits. A flit starts at least eight cycles after the one
       before it, unless that one has a framing error and a zero mask, so the load comes after the accepted flit has
       used the register. It was judged equivalent, but the proof did not finish in its time.
   * - top: bit 15 of ``u_link2``'s transmit flit number stuck at 0 (``flit_generator.sv``, line 34)
     - It matters from flit 32,768 on, far beyond any run.

Records per beat
================

``make check-records-per-beat`` (``scripts/records_per_beat_sim.py``) builds the partition bench with Verilator on a
copy of the package in which only ``RECORDS_PER_BEAT`` differs, at 3 and at 4, and runs all eleven runs with seeds 1
and 2. All 44 pass. In the long burst of ``+test=records`` the queue fills, and 28 records (at 3) and 68 (at 4) miss the
log and are counted in ``records_dropped``. The byte counters and ``records_overflow`` match the bench's model exactly
in every run. The check fails on a copy of the RTL whose queue does not count its drops, and on one whose queue holds
two records.

Not checked
===========

The survivors' explanations come from reading the RTL, and none of these survivors was run with a test of its own beyond
those above. A BIST failure is exercised only by ``make check-bist-faults``. That check and
``make check-records-per-beat`` run outside sign-off, so their runs count for neither the coverage nor the mutant
check. Run benchhist did not include the netlist simulations, so the history read-back has not yet run on the
netlists.

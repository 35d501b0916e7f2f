=======
Mutants
=======

Sign-off's mutant check flips or sticks one bit of an operator, condition, constant or register in the RTL and reruns
the level's bench. It draws 30 mutants over all modules and 20 more in control logic, and the benches must catch 26 of
the 30 and 14 of the 20. We ran it alone on both levels, with three threads each, one level after the other:

.. code-block:: text

    signoff run signoff/link_checker.toml --only mutants -j 3 --out build/signoff/doc_mutants_lc
    signoff run signoff/holme_lbc.toml --only mutants -j 3 --out build/signoff/doc_mutants_top

Both pass. The top's draw reaches into the partitions, since its bench runs all four of them.

==============  ===========  ===============  ======================================  =======
level           draw         caught           not counted                             time
==============  ===========  ===============  ======================================  =======
link_checker    all          27 of 30 (90%)   1 set aside (an SRAM address pin)       239 s
link_checker    control      17 of 20 (85%)
holme_lbc       all          27 of 30 (90%)   none                                    894 s
holme_lbc       control      18 of 20 (90%)   2 proved equivalent and redrawn
==============  ===========  ===============  ======================================  =======

One top mutant, ``request_seen`` of ``u_link0``'s crossing stuck at 1, hung ``+test=workload`` and counts as caught. The
draw repeats exactly: the CI target ``test-function`` earlier gave the same scores and the same survivors at both
levels. Neither ``tb/pending`` nor ``signoff/pending`` exists, so no survivor is waived.

Survivors
=========

The report names each survivor. Next to it is why no run catches it, from the RTL:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - mutant
     - why it survives
   * - partition: ``u_log.sram_enable`` takes ``bist_enable`` stuck at 1 (``error_log.sv``, line 89)
     - The log SRAM is enabled in every cycle, so it also reads in idle cycles. Writes and addresses are unchanged and
       the extra read data reaches no output, so only power changes.
   * - partition: bit 4 of the high part of counter 9 (``error_counters.sv``, line 211) stuck at 0
     - Counter 9 is ``log_port_drops``, and the bit stands for 4,096 drops. The partition's bench drops 116 records, in
       ``+test=backpressure``.
   * - partition: ``!ring_rst_n`` stuck at 0 in the reset of ``request_toggle`` (``cdc_handshake.sv``, line 66), drawn
       twice
     - The toggle is cleared only when both resets overlap, which every bench does only at power-up, where a two-state
       simulation already starts it at 0. The reset is there for four-state simulation, and the project's four-state
       reset check is where it can show.
   * - partition: reset value of ``log_read_request`` stuck at 1 (``link_regs.sv``, line 139)
     - One log read is left pending when the core reset ends. It waits for the clear, runs once, and its reply is
       dropped, because no register access is waiting for it.
   * - partition: ``u_mbist.fail`` never set on a mismatch (``mbist_controller.sv``, line 212)
     - No run has a faulty SRAM, and the bench cannot plant one without reaching inside the design.
   * - top: ``pair`` of ``u_link1``'s record queue needs three records instead of two (``record_queue.sv``, line 98)
     - At one record a beat the queue gets at most one record a cycle and drains one word a cycle, so in these runs it
       never holds two and the pairing is never used.
   * - top: ``counter_saturated`` never set (``top_regs.sv``, line 158)
     - No top counter reaches 2\ :sup:`32` in any run.
   * - top: first stage of ``u_link2``'s core reset synchroniser in the ring domain stuck at 0 (``sync_bit.sv``, line
       10)
     - The ring side then always sees the core in reset, so a ring reset alone clears the request toggle. As the
       specification allows for a ring reset, this costs at most one read of ``ID`` in the core domain, which changes
       nothing at the ports.
   * - top: ``index_load`` of ``u_link2`` ignores ``valid_pipe`` (``rx_framing.sv``, line 162)
     - The index register is then also loaded for ignored flits. A flit starts at least eight cycles after the one
       before it, unless that one has a framing error and a zero mask, so the load comes after the accepted flit has
       used the register. We read it as equivalent, but the proof did not finish in its time.
   * - top: bit 15 of ``u_link2``'s transmit flit number stuck at 0 (``flit_generator.sv``, line 34)
     - It matters from flit 32,768 on, far beyond any run.

Not checked
===========

The explanations above come from reading the RTL. We did not rerun any survivor with a test written for it, and the
four-state reset check was not run against the ``request_toggle`` mutant. The counter and flit-number survivors need
4,096 drops, 2\ :sup:`32` counts and 32,768 flits. A run to 4,096 drops, about 33,000 cycles with ``log_ready`` low,
would fit the benches' time and has not been written. The partition's BIST failure path is not exercised by any run. All
runs use ``RECORDS_PER_BEAT = 1``, so the queue's pairing and full behaviour stay untested.

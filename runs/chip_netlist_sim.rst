=============================
Whole-chip netlist simulation
=============================

Sign-off's gate-level runs of the top simulate the top's netlist with the four partitions as RTL, and the partition's
runs cover one partition on its own bench. So the chip as it is handed off, the top's netlist with four copies of the
partition's netlist, was not simulated by any check. ``scripts/chip_netlist_sim.py`` (``make check-chip-netlist``) runs the top
bench on exactly that. It takes every run listed for the top bench, each from the four starts that sign-off's
``gatesim`` uses (``+verilator+rand+reset+2`` with seeds 1, 2 and 3, and ``+verilator+rand+reset+1`` for all ones).
It fails on any bench error, a missing file, a failed build, a time-out, or a run without its expected lines.

Netlists
========

It was run on the release 1.0 netlists, the clean rebuild of commit 167625b, which are kept read-only under
``/var/cache/release``:

================  ====================  ================================================================
level             run                   netlist
================  ====================  ================================================================
``holme_lbc``     "holme_lbc 06:37"     ``build/holme_lbc/results/asap7/holme_lbc/base/6_final.v``
``link_checker``  "link_checker 04:33"  ``build/link_checker/results/asap7/link_checker/base/6_final.v``
================  ====================  ================================================================

The partition's netlist stands in all four places (``u_link0`` to ``u_link3``). The SRAMs use the models in
``rtl/macros/``, the same ones that sign-off's runs use.

Simulator and cell models
=========================

Verilator 5.046 (rev conda-forge build 0) builds the bench with ``--x-initial unique --x-assign unique``, so that the
start arguments fill every register, memory word and uninitialised bench variable. The cells are the kit's RVT models
from ``$FLOW_HOME/platforms/asap7/verilog/stdcell``, copied under the LVT and SLVT names as the Icarus checks do.

Verilator does read the kit's state tables (``altos_dff``, ``altos_latch``), but it evaluates a sequential table as
blocking code. In a test of five scan flops in a shift register, clocked through zero to three buffers and one ICG, a
bit went through several flops in one edge. ``sim_common.py`` now writes a Verilator flavour of the cell library in
which those tables are replaced by small modules with nonblocking assignments (``always @(posedge clk) q <= d``, and a
plain latch for the ICG). With them the same test shifts one flop per edge, and the register-output delay that the
Icarus checks need is not used. Icarus was not tried, since Verilator finished the whole check in 21 minutes.

Bench
=====

Two sets of lines were added to ``tb/holme_lbc_tb.sv``. The ``workload`` run prints the latency and line rate of each
link, and fails if a link matched fewer than 40 flits. The ``bist`` run prints one line for each of the fifteen macros
from its level's ``STATUS`` after the march. The bench that was built was the checkout's copy, which also held the
``core_reset`` run's read-back of the event history after the reset. This is why ``core_reset`` simulates 130 us.

Results
=======

Every run passed, at full length. No run was shortened, because the longest took under four minutes.

==============  =========  =======================  ======
run             simulated  wall time of the 4 runs  result
==============  =========  =======================  ======
``workload``    19 us      32 to 35 s               4 PASS
``skew``        20 us      33 to 35 s               4 PASS
``histogram``   23 us      39 to 40 s               4 PASS
``history``     21 us      37 s                     4 PASS
``core_reset``  130 us     230 to 233 s             4 PASS
``ring_reset``  25 us      43 to 46 s               4 PASS
``bist``        24 us      42 to 45 s               4 PASS
``errors``      45 us      77 to 81 s               4 PASS
``control``     27 us      46 to 48 s               4 PASS
==============  =========  =======================  ======

The build took 474 s (157 s to translate, 303 s to compile with three jobs, 3.3 GB of memory). The runs simulate
about 0.55 us a second, so the whole check took 21 min 9 s with three runs side by side (52 min of CPU time). The
check ended with::

    CHIP NETLIST PASS 36 runs on 6_final.v and four instances of 6_final.v

The ``workload`` run printed the same lines from all four starts::

    FIGURE line_rate_pct 100.00
    link 0 latency 14 cycles over 426 flits, line rate 2000 of 2000 cycles
    link 1 latency 14 cycles over 426 flits, line rate 2000 of 2000 cycles
    link 2 latency 14 cycles over 426 flits, line rate 2000 of 2000 cycles
    link 3 latency 14 cycles over 426 flits, line rate 2000 of 2000 cycles
    FIGURE latency_cycles 14

So every link keeps the fixed latency of 14 cycles, against the specification's 16, at full line rate on the final
netlists. The ``bist`` run printed this at every start::

    BIST top histogram bank 0: pass
    BIST top histogram bank 1: pass
    BIST top event history: pass
    BIST u_link0 raw-beat bank 0: pass
    BIST u_link0 raw-beat bank 1: pass
    BIST u_link0 error log: pass
    ...
    BIST u_link3 error log: pass
    checked 11952 tx_ flits, 41440 cor_ beats, 5180 flits, 164 ring accesses, 0 history entries, 0 histogram bins, 0 log words, 400 port samples in reset
    BENCH PASS

Failing case
============

``make check-chip-netlist-case`` writes a copy of the partition netlist under ``build/chipsim/case`` in which the
output buffer of ``cor_data[5]`` drives a new net, and an ``INVx2`` from that net drives the port. The check must fail
on the ``workload`` run from seed 1 and name the corrected data. On the release netlists it did (build 505 s, run
34 s, 9 min in all)::

    FAIL  test=workload.seed1            33.9 s, 19us simulated
          FIGURE line_rate_pct 100.00, FIGURE latency_cycles -1
          u_link0: latency -1 cycles over 0 flits, 2000 corrected beats in 2000 cycles
          ...
          ERROR at cycle 378: link 0: cor_start matches no flit sent in the last 40 cycles
          ERROR at cycle 378: link 0: cor_data of flit 32 differs
    FAIL: 1 of 1 runs failed: test=workload.seed1

Bit 5 lies in the flit header, so the latency match fails as well. A missing netlist stops the check before the build
(``FAIL: /nonexistent/6_final.v does not exist``). The run function, called with a limit of 5 s, reported ``did not
finish within 5 s``. Applied to sign-off's logs of the release, which lack the new lines, the check's judgement fails
them.

Not checked
===========

The cells have no delay. Verilator is two-state, and the replaced state tables give their results for 0 and 1 only, so
unknown values are not followed (the four-state check in Icarus covers the outputs after reset). Timing is covered by
static timing alone. The SRAM models are typical and functional only. The check takes about 21 minutes, so it runs in
``make checks`` and not in CI. It was not run on the current build's netlists, only on those of the release.

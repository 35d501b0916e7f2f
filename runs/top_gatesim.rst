==========================
Top gate-level simulation
==========================

Sign-off's gate-level simulation of the top runs every ``+test=`` run of the top bench on the synthesised netlist and on
the netlist of the final database, each from three random starts and from all ones. In run "holme_lbc F6" all 18 items
failed, while the same runs passed on the RTL. In every failing run all errors fall in its first two cycles, for example
in ``final/run.test=workload.seed1.log``::

    ERROR at cycle 1: link 0: cor_start matches no flit sent in the last 40 cycles
    ERROR at cycle 1: link 0: cor beat with no rx_ cycle 14 cycles earlier
    ERROR at cycle 1: link 0: tx beat outside a flit
    ERROR at cycle 1: link 1: cor beat with no rx_ cycle 14 cycles earlier
    ERROR at cycle 1: link 1: tx beat outside a flit
    ERROR at cycle 2: link 0: tx beat outside a flit
    ERROR at cycle 2: link 1: tx beat outside a flit
    BENCH FAIL (7 errors)

Cause
=====

The bench held ``rst_n`` low from time 0 but judged and followed ``tx_`` and ``cor_`` from the first sample. The reset
synchroniser (``sync_reset``) has two stages and every register resets synchronously, so the port registers are cleared
only at the third rising edge of ``clk``. Before that the outputs show the registers' power-up state, which the
simulator fills at random or with ones. The ports and ``u_link0``'s synchroniser were printed at every clock change, with
a separate Verilator build of both synthesised netlists from seed 1 (``sync1`` is the first stage), and the falling
edges are shown here:

.. code-block:: text

    t=0.0 clk=0 cycle=0 rst_n=0 sync1=0 core_reset_n=1 tx_valid=1111 tx_start=1001 cor_valid=0011 cor_start=1010
    t=1.0 clk=0 cycle=1 rst_n=0 sync1=0 core_reset_n=0 tx_valid=0101 tx_start=0100 cor_valid=1001 cor_start=0000
    t=2.0 clk=0 cycle=2 rst_n=0 sync1=0 core_reset_n=0 tx_valid=0100 tx_start=0000 cor_valid=0000 cor_start=0000
    t=3.0 clk=0 cycle=3 rst_n=0 sync1=0 core_reset_n=0 tx_valid=0000 tx_start=0000 cor_valid=0000 cor_start=0000

The bench samples at the falling edge, so the sample of cycle ``n`` follows ``n`` rising edges. From cycle 3 on every
valid output is low until the reset ends. The RTL clears ``tx_valid`` (``tx_path.sv``, line 126) and the compare result
that drives ``cor_valid`` (``correct_compare.sv``, line 79) at the first edge that sees the synchronised reset low.
The outputs in cycles 1 and 2 come from logic that the reset has not reached yet, so no port presents a transfer while
the logic behind it is in reset, and the RTL is not at fault. The RTL runs passed only because the bench check starts
every register at zero.

Fix
===

The bench now names the reset latency (``RESET_DELAY``, three edges) and takes the power-up reset as asserted in cycle
0. It neither judges nor follows any output before cycle 3. From the third edge after ``rst_n`` falls to the second edge
after it rises, a new check requires ``tx_valid`` and ``cor_valid`` of every link to be exactly 0. It replaces two
looser checks, which started one cycle late and ended at the release. Each run must make at least 360 such samples (the
power-up reset gives 400, and ``+test=core_reset`` 3,200). The log port lies inside the top and cannot be observed at
its pins. A record taken during a reset would show in ``records_received``, which the bench compares after every run.

The specification's section on resets now gives the window exactly, with an example, and says that after power-up the
far ends must ignore ``tx_``, ``cor_`` and ``ring_out`` for three edges. It also explains why the log port moves nothing
when the partition and the top leave reset one cycle apart. The outcome for a core reset during a transfer, in the
interface page under *Requests that meet*, now says "from the third ``clk`` edge" instead of "from the first cycle of
reset".

The new check was seen to fail on a copy of the RTL whose synchroniser has a third stage, built in
``build/gatesim_dev/bad_rtl``. ``+test=core_reset`` then fails from seed 1 and from a start of zeros::

    ERROR at cycle 2038: link 0: tx_valid 1 while the core logic is in reset
    ERROR at cycle 2038: link 0: cor_valid 1 while the core logic is in reset
    BENCH FAIL (8 errors)

``+test=workload`` on that copy fails at cycle 3 from all ones and from seed 4, and passes from seeds 1, 2, 3 and 5,
where the power-up state happens to have the valid registers low.

Runs
====

Sign-off, on the same two netlists as run "holme_lbc F6" (sign-off builds the partitions from their RTL here):

.. code-block:: text

    signoff run signoff/holme_lbc.toml --only gatesim -j 3 --out build/signoff/gatesim.1

    FAIL  gatesim      18 of 19 items passed, 133 s
            fail pending/*: nothing fails under the pending row holme_lbc:gatesim: remove the row

Separate Verilator builds put both levels at gate level: the top's ``1_2_yosys.v`` or ``6_final.v`` with the partition's
netlist of the same stage from ``build/link_checker/results/asap7/link_checker/base``. Cell functions come from the
kit's typical Liberty files, read by Yosys, and the ICG cell uses the project's own latch model, since its Liberty gives a
state table. Every run uses the ``+verilator+rand+reset`` and ``+verilator+seed`` arguments that sign-off uses.

========================================  =========================  ==========================
netlists                                  before                     after
========================================  =========================  ==========================
sign-off, synthesised top                 0 of 9 runs pass           9 of 9 pass, 4 starts each
sign-off, final top                       0 of 9 runs pass           9 of 9 pass, 4 starts each
own, synthesised top and partition        workload, seed 1: fails    36 of 36 pass
own, final top and partition              not run                    36 of 36 pass
RTL, own build from random starts         not run                    36 of 36 pass
RTL, sign-off bench check                 9 of 9 pass                9 of 9 pass (gatesim.mut)
========================================  =========================  ==========================

The workload run still reports ``FIGURE line_rate_pct 100.00`` and ``FIGURE latency_cycles 14`` on both netlists.

Not checked
===========

The ``holme_lbc:gatesim`` row in the pending list now fails sign-off because nothing fails under it, and must be
removed. The own builds use typical Liberty functions and a hand-written ICG model, so they support sign-off's result
and do not replace it. ``ring_out_valid`` during a ring reset is still checked only in ring cycles 5 to 8 of the reset,
and the ring master's three ignored edges after power-up are not tested, since the bench does not look at the ring
before its first access.

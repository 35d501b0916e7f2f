==============
Cell breakdown
==============

The flow synthesises each level flat, so its netlist says how many cells there are but not where they go. The first
synthesis record put most of the partition's size on the three-way compare without breaking it down. To give the
specification a table by module, the synthesis step of both levels was run once more on the frozen RTL (commit ead4819),
with every module kept.

Runs
====

The flow's own synthesis script flattens at its first step. A copy of it, outside the repository, replaced that one
line with the hierarchical steps of the ORFS synthesis script, and everything else stayed as in the flow (clock gate
mapping, inferred clock gates, register mapping, ABC, ties and buffers)::

    synth -run :fine {*}[env_var_or_empty SYNTH_ARGS]
    convert_liberty_areas
    keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
    synth -flatten -run coarse:fine {*}[env_var_or_empty SYNTH_ARGS]

Each level ran the ORFS synthesis step as the Makefile's ``orfs`` macro calls it, into a scratch work folder, with the
level's own ``config.mk`` and ``DONT_USE_CELLS``::

    make -C $FLOW_HOME -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/<level>/config.mk \
      WORK_HOME=/var/cache/holme-build/hier_synth/<level> NUM_CORES=2 DONT_USE_CELLS="..." \
      SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 SYNTH_SCRIPT=<the copy> \
      .../results/asap7/<level>/base/1_2_yosys.v

They are runs "link_checker hierarchical synthesis 21:33" (1 min 36 s) and "holme_lbc hierarchical synthesis 21:35"
(21 s, on the partition views of run "link_checker 16:32"). The figures are from each run's ``synth_stat.txt``:

.. code-block:: text

    === design hierarchy ===
        46242 1.08E+04 link_checker
         8184 1.08E+03 error_counters$link_checker.u_counters
         ...
        10252 5.07E+04 holme_lbc

Both totals count the SRAMs, and the top's also its four partitions, as one cell each.

Results
=======

=============  =============  =============  ==========  ===============  ===========
level          flat (frozen)  hierarchical   difference  flip-flops       clock gates
=============  =============  =============  ==========  ===============  ===========
partition      42,708         46,239         +8.3%       7,016 / 7,037    103 / 103
top, own       9,734          10,245         +5.2%       2,139 / 2,162    32 / 32
=============  =============  =============  ==========  ===============  ===========

The flat figures are those of the netlists that were built (sign-off of runs "link_checker 16:32" and "holme_lbc F6").
The kept boundaries cost combinational logic only. The largest changes in the partition are 929 more ``AND2``, 887
more inverters and 832 more ``AO21`` cells, against 545 fewer ``XNOR2``. So the shares by module stand for the flat
netlist, and the specification's size section gives them.

The breakdown does not support the first synthesis record's reading. The correction and three-way compare
(``correct_compare``) is 3,038 cells, 6.6% of the partition. The largest parts are the counters (8,184, with 1,278
flip-flops for the 32-bit saturating counters), the two flit generators (3,372 each, with the payload sequence and
the constant XOR matrices for CRC and check bytes), the CRC check (5,589) and the error locator (4,410).
``RECORDS_PER_BEAT`` acts on the record selector and queue, which together are 3,583 cells at one record per beat.

Not checked
===========

The hierarchical netlists were not placed or timed, and the count at other values of ``RECORDS_PER_BEAT`` was not
broken down. The copy of the synthesis script is not kept in the repository, and the one changed line is given above.

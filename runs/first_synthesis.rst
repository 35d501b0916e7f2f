===============
First synthesis
===============

The plan sized the partition at about 24,000 cells with two errored-byte records per beat, and allowed
``RECORDS_PER_BEAT`` from 1 to 4. Before the floorplan was drawn the partition was mapped in Yosys at each of the four
values, to see how far the parameter moves the size and which value to carry into the flow.

Every value came out well above the plan, and the parameter is not the cause. At one record a beat the partition already
has 39,403 cells, and going to two adds only 524. The 768-bit three-way compare was first taken to be most of the size.
The later per-module breakdown (run record *Cell breakdown*) shows otherwise. The compare is 6.6% of the cells, while
the counters, the two flit generators, the CRC check and the error locator take 54% between them. The larger step from 2
to 3 (3,523 cells) comes where the record queue has to absorb bursts instead of draining each beat's records in the
cycle after, but the counts were not broken down by module to confirm that.

The value chosen is ``RECORDS_PER_BEAT = 1``, the one nearest the planned size. Every errored byte is still counted, and the
bytes beyond the first of a beat count in ``records_overflow``. The RTL carries this value in ``holme_pkg``.

====================  =========  ======================
``RECORDS_PER_BEAT``  cells      against 24,000 planned
====================  =========  ======================
1                     39,403     +64%
2                     39,927     +66%
3                     43,450     +81%
4                     44,491     +85%
====================  =========  ======================

Later runs
==========

The ORFS synthesis script maps differently (inferred clock gates, every register on a scan-ready flop, buffers), so its
figure is not compared one to one with the table above. For the current RTL at one record per beat, the ORFS synthesis
reports::

    42711 1.05E+04 cells
    Chip area for module '\link_checker': 10476.305440

The top's own logic came to about 9,015 cells in its first synthesis, against the planned 11,000. The latest early
synthesis of the top, on early views of the partition (run "holme_lbc early synthesis 14:35"), maps 9,741 cells, of
which seven are the three SRAMs and the four partitions.

Not checked
===========

The choice rests on cell counts alone. The four netlists were not timed against each other, and the values 2 to 4 have
not been synthesised again on the current RTL. The benches run only at one record per beat, so the queue's behaviour
when it fills at 3 or 4 is not simulated.

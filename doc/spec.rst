==========================
Holme-LBC specification
==========================

Holme-LBC is the flit-mode loopback checker for the x16 port of a PCIe 6.0 protocol tester. The port is bifurcated into
four x4 links at 64 GT/s, and each link has its own checker partition, ``link_checker``. The partition is hardened once and
placed four times (``u_link0`` in the north to ``u_link3`` in the south) in the top level, ``holme_lbc``.

A partition sends generated idle and payload flits to the transmit PHY. The follower loops them back, and the partition
checks what returns. It regenerates the expected flit, corrects one byte per FEC interleave, checks the CRC, and compares
every byte against its expected, raw and corrected copies. The top merges the four partitions' flit records into a
timestamped event history and per-link histograms of errored bytes per flit. Everything runs on one 1.0 GHz core clock,
apart from a slow control ring. The kit is ASAP7.

The ports and registers are specified in :doc:`interface`. The floorplan, grid and flow are described in
:doc:`implementation`.

Flit format
===========

A flit is 256 bytes, carried in eight beats of 32 bytes. Byte ``i`` lies in beat ``i / 32`` at position ``p = i % 32``,
on bits ``[8p+7:8p]`` of the 256-bit beat bus. Its lane is ``i mod 4`` and its interleave is ``i mod 3``.

============  ===========================================================
bytes         content
============  ===========================================================
0             flit type: 0x00 idle, 0x01 payload
1 to 3        flit number ``n[23:0]``, little endian
4 to 7        seed ``s[31:0]`` of the flit, little endian, ``s[31] = 0``
8 to 241      payload: LFSR bits in a payload flit, zero in an idle flit
242 to 249    CRC, most significant byte first
250 to 255    FEC check bytes, two for each interleave
============  ===========================================================

Payload sequence
----------------

The payload comes from a PRBS31 generator (x^31 + x^28 + 1) with a 31-bit state ``s[30:0]``. One step computes
``b = s[30] ^ s[27]``, shifts ``s`` left by one and inserts ``b`` at bit 0. The output bit is ``b``.

The generator is loaded with the flit's seed and stepped 256 times for each beat, so 2048 times for each flit. Output bit
``k`` of the flit (counting from 0) is bus bit ``k % 256`` of beat ``k / 256``. In other words, bit ``t`` of byte ``i`` is
output bit ``8i + t``. The header, CRC and check bytes replace the output bits at their positions. The next flit's seed is
the state after the 2048 steps, for idle and payload flits alike, so a receiver can predict any later flit from one header.
A seed of zero would stop the sequence, so the transmitter replaces it by one.

The type of flit ``n`` follows from two control fields. The flit is idle when ``payload_enable`` is 0, or when
``idle_mask`` is not zero and ``n[7:0] & idle_mask`` is zero. Otherwise it is a payload flit. With ``idle_mask = 0x03``
every fourth flit is idle. The receiver's expected generator applies the same rule with the same fields.

CRC
---

The CRC is CRC-64/WE: polynomial 0x42F0E1EBA9EA3693, initial value all ones, no reflection, final XOR with all ones. It
covers bytes 0 to 241 in byte order, most significant bit of each byte first. Its check value for the ASCII string
``123456789`` is 0x62EC59E3F1A4F00A. Byte 242 holds ``crc[63:56]`` and byte 249 holds ``crc[7:0]``.

FEC
---

The FEC works over GF(2^8) with the field polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and ``alpha = 0x02``. Interleave
``k`` holds the bytes ``i = 3j + k`` at codeword position ``j = i div 3``. Interleave 0 has 86 bytes and the other two have
85. The two highest positions of each interleave are its check bytes:

==========  ================  =========================
interleave  length ``n_k``    check bytes (position)
==========  ================  =========================
0           86                252 (84), 255 (85)
1           85                250 (83), 253 (84)
2           85                251 (83), 254 (84)
==========  ================  =========================

A codeword has the syndromes ``S0 = sum c_j = 0`` and ``S1 = sum c_j alpha^j = 0``. The encoder sums the data positions
below ``a = n_k - 2`` into ``D0`` and ``D1`` and solves for the check bytes at ``a`` and ``b = n_k - 1``::

    p_b = (D1 + D0 * alpha^a) / (alpha^a + alpha^b)
    p_a = D0 + p_b

The decoder handles each interleave alone. With both syndromes zero there is no error. With both nonzero, the error index
is ``j = (log S1 - log S0) mod 255``. Inside the codeword (``j < n_k``) it is a correctable single error of value ``S0``
at byte ``3j + k``, and outside it the interleave is uncorrectable. With exactly one syndrome zero the interleave is
uncorrectable too. Two errors in one interleave can land inside the codeword and be miscorrected, which the three-way
compare then shows.

Byte classes
------------

Each byte of a checked flit is compared as raw (``r``, as received), corrected (``c``) and expected (``e``):

=============  ======  ==================================
class          code    condition
=============  ======  ==================================
clean          0       ``r = e`` and ``c = e``
corrected      1       ``r != e`` and ``c = e``
miscorrected   2       ``c != e`` and ``c != r``
uncorrected    3       ``c = r`` and ``r != e``
=============  ======  ==================================

Every byte falls in exactly one class. A byte is errored when its class is not clean. A corrected byte counts as errored,
because the line damaged it even though the FEC repaired it.

Receive path
============

Receive beats arrive one per cycle, and a flit takes eight cycles at line rate. Cycle numbers below count from the cycle in
which beat 0 is at the ``rx_`` pins.

==========  ======================================================================================================
cycle       stage
==========  ======================================================================================================
0           beat 0 at the ``rx_`` pins, captured into the input register
``b+1``     beat ``b`` in the input register: written to a raw-beat bank, added to the syndromes, framing checked
9 to 11     logs of S0 and S1, error index and value, correctability, loaded into the flit's index register
``12+b``    mask decode for beat ``b`` into registered copies near the compare logic, read of beat ``b`` from its bank
``13+b``    correction (bank output XOR mask) and three-way compare, registered with the ``cor_`` outputs
``14+b``    beat ``b`` at the ``cor_`` pins, class codes to the counters and the record selector
==========  ======================================================================================================

The latency from ``rx_start`` at the pins to ``cor_start`` at the pins is 14 cycles for every flit, after every reset and
in every instance. The requirement allows 16. The two spare cycles are kept unused, because the analyzer timestamps on the
latency and any added stage must keep it fixed.

The raw-beat buffer is a fixed delay line of two single-port 64x256 banks. Even cycles write bank 0 and odd cycles write
bank 1, by a free-running cycle parity, and the buffer is written every cycle whether the beat is valid or not. A beat is
read exactly 11 cycles after its write. Because 11 is odd, the read always falls on the bank that is not being written, so
one beat is written and another read in every cycle. The delay must stay odd if the stages ever change.

A flit's index register holds its result in cycles 12 to 19. At line rate the next flit's beat 0 follows 8 cycles later,
so the next result replaces it at the end of cycle 19 at the earliest, and every per-flit value that is used longer than
eight cycles travels with its flit.

``cor_flags[p]`` is set when the correction changed byte ``p`` of the beat, that is, when the byte's mask is not zero.

Framing
-------

A flit is the run of valid beats from its ``rx_start`` until eight valid beats have arrived or the next ``rx_start``. A
flit whose beats are not eight contiguous valid beats is a framing error, for example a gap inside the flit or a new start
before beat 7. Its beats still leave at the fixed delay, with the mask forced to zero, so ``cor_`` carries the raw bytes
and ``cor_flags`` is zero. Its bytes are not classed, counted or recorded, and it takes no part in lock. The
``framing_errors`` counter counts it when its fault is first seen (its first missing beat, or the start that cuts it
short). Its flit record is made when it closes, with the framing bit set and ``crc_ok``, the corrected and the
uncorrectable flags at 0. For example, a flit of three beats followed by 300 idle cycles is counted while it is still
open, and its record is made only when the next start closes it. A framing-errored flit compared while unlocked also
counts in ``flits_unlocked`` when it closes.

A valid beat outside any flit (before any start, or a ninth beat) is a stray beat. It is not passed to ``cor_`` and
counts in ``stray_beats``.

Accepting flits
---------------

A flit is accepted or ignored as a whole, at its start. Flits that start while the partition clears its memories after a
core reset, while BIST runs, or while ``check_enable`` is 0 are ignored: nothing appears on ``cor_``, no record is made,
and ``flits_ignored`` counts them.

CRC check
---------

The CRC is recomputed over the registered corrected beats as they leave (cycles 14 to 21) and compared with bytes 242 to
249. The result is known a few cycles after beat 7 and goes into the flit record.

Expected flits and lock
=======================

The receiver has its own copy of the transmit generator. After a core reset it is unlocked. It locks on an accepted flit
without framing error that passes its CRC after correction. The generator is seeded from that flit's header and predicts
the first flit that has not yet begun its way to the compare, which is the flit whose beat 0 has not reached cycle 10.
The lock decision on a flit falls in its cycle 23, so a flit that starts up to 13 cycles after the deciding flit has
begun, and one that starts 14 or more cycles after it has not. At line rate flit ``n + 1`` has already begun when the
CRC result of flit ``n`` is known, so the generator predicts flit ``n + 2``, with the seed advanced by 4096 steps, and
relocking costs two flits. When the next flit starts later, it predicts flit ``n + 1`` with the seed advanced by 2048
steps. If two flits have already begun, which only short framing-errored flits make possible, it waits for a later flit
to lock on.

Once locked, the generator advances by one flit at every accepted flit start, and the expected beat is ready in the
compare cycle without waiting for the same flit's correction.

The lock state is sampled for each flit when its beat 0 reaches cycle 10, with its prediction, and carried to its
compare. Bytes are classed and counted only in flits compared while locked. A flit compared while unlocked counts in
``flits_unlocked``, and its record has the locked bit clear and zero byte counts.

Lock drops when a flit passes its CRC but any corrected byte from 0 to 249 differs from its expected byte. A flit that passes
a 64-bit CRC is what was sent, so any difference means that the prediction is wrong, for example after a flit was lost or
repeated upstream. This holds for idle traffic too, where a lost flit changes only the flit number, seed, CRC and check
bytes. A flit compared while locked that differs drops the lock in force at its decision, even one taken after its
compare. For example, with a slip and ``CMD.drop_lock`` a few cycles apart, the slipping flit can become the new lock
point while the flit after it was compared under the old lock, and that flit then drops the new lock.

``lock_losses`` counts the event, the flit's record has the ``lock_lost`` bit, and relocking starts at once, with the next
accepted flit that passes its CRC as the new lock point. The flit that dropped lock is never used for it. The flit after
the one that drops lock has already begun its compare and is still counted as locked, so a slip is counted in up to two
flits.

``CMD.drop_lock``, a memory clear and BIST also unlock the generator, and it is held unlocked while ``check_enable`` is 0.
The first flit taken after checking resumes is therefore compared unlocked, and the partition relocks from the received
flits. A flit taken before ``check_enable`` falls whose beat 0 has not yet reached cycle 10 is compared unlocked as well,
which at line rate is the last one or two flits taken.

Records and counters
====================

Counters
--------

Every counter is 32 bits wide and saturates. When any counter saturates, ``STATUS.counter_saturated`` is set and stays set
until the counters are cleared, so a saturated value is never silent. Core reset and ``CMD.clear_counters`` clear them.
Byte counters count every errored byte of a locked flit by class and lane, and by class and interleave. The full list is
in :doc:`interface`.

Byte records and the error log
------------------------------

The record selector takes the first ``RECORDS_PER_BEAT`` errored bytes of each beat, in byte order, and makes a 64-bit byte
record of each. Errored bytes beyond that count in ``records_overflow``, so every errored byte is still counted. The records
enter a short queue that writes them in pairs, in order, into the 256x128 error log, a circular buffer. Two consecutive
records share a word whatever beats they come from, and at most one word is written per cycle. A lone record waits in the
queue for the next one. Once ``log_freeze`` is set, a waiting record is written alone, so a frozen log shows every record
made before the freeze. The log therefore keeps 512 records before it overwrites the oldest. Records that find the queue
full, and records made while ``log_freeze`` is set, count in ``records_dropped``. A memory clear or BIST run empties the
queue, and records queued or arriving then are discarded without being counted.

``RECORDS_PER_BEAT`` is the parameter that moves the partition's size most, within the accepted range of 1 to 4. It is
1, the value nearest the planned partition size in the first synthesis (see :doc:`implementation`). At 1 or 2 the queue
never fills, since a word of two records drains per cycle. At 3 or 4 it absorbs bursts, and a long burst drops records.

The ring reads the error log only while logging is frozen, because the log's single port can be written in every cycle
of an error burst.

Flit records and the log port
-----------------------------

Every accepted flit makes one 64-bit flit record (format in :doc:`interface`), which leaves on the ``log_`` port. At line
rate a link makes one record every eight cycles, so the port never needs to stall the data path. The records wait in a
short queue, and a record that finds it full is dropped and counted in ``log_port_drops``.

Transmit path
=============

The transmitter uses the same generator module as the expected flits. Its flit numbers start at 0 after a core reset and
whenever ``tx_enable`` rises, with the seed from the ``SEED`` register. The generator's CRC and check bytes are linear in
the seed, flit number and type, so they are computed from those values by constant XOR matrices in a short pipeline. The
pipeline ends in a skid buffer that holds at least its depth plus one beat. The generator is held by the buffer's
registered almost-full flag, and ``tx_ready`` drives only the output register's enable and the buffer's read, so no beat is
lost or repeated in a stall. When ``tx_enable`` falls, the generator finishes the flit that it has begun, which can be
the one after the flit at the port, and starts no other.

Top level
=========

Each partition's ``log_`` port is registered at both ends. The wires to the strip along the south carry buffers and no
flops, so valid/ready keeps its meaning. The top drives ``log_ready`` from a flop, and the partition uses it unregistered as
the enable of its output register, so a record moves in exactly the cycles in which valid and ready are both high. The top's
receiver keeps two free entries while it shows ready.

The top stamps each record with a free-running 32-bit cycle count in the cycle it is taken from the port, before
arbitration, so the stamp does not depend on the merge order. Flits that leave four aligned links in the same cycle get
equal stamps. A round-robin merge then passes one record per cycle, twice the peak rate of four links.

Every errored flit becomes one 64-bit entry in the 256x64 event history, a circular buffer. A flit is errored when it was
locked and had errored bytes, failed its CRC, had a framing error, or had an uncorrectable interleave. At peak (one errored
flit per link every eight cycles) the writes use half of the port, which leaves room for ring reads in mid-traffic.

The two 256x64 histogram banks hold per-link histograms of errored bytes per flit, with links 0 and 1 in bank 0 and links
2 and 3 in bank 1. Each link has 128 bins, and bin 127 counts 127 or more. Every record of a locked flit without framing error updates one bin. An
update reads the bin, adds one, and writes it two cycles after the read. The merge issues an update to a bank only when the
bank's port is free in both of those cycles, and holds it otherwise. Back-to-back updates of one bin are forwarded from the
pending write. A ring read of a bin returns the count with every update issued before the read.

Size
====

At ``RECORDS_PER_BEAT = 1`` the partition maps to about 43,000 cells and places as about 52,000, and the top adds
about 10,000 of its own. The frozen netlists give 42,708 synthesised and 51,625 placed cells for the partition (run
"link_checker 16:32") and 9,734 synthesised and 14,782 placed cells of the top's own (run "holme_lbc F6"). The
placed counts include the clock trees and the buffers added by repair, and leave out fill, decap and taps. Both are
far above the planned 24,000 and 11,000. The table below shows where the partition's cells go. The counters, the two
flit generators, the CRC check and the error locator take more than half, and the correction and three-way compare take
6.6%.

The split by module comes from a hierarchical synthesis of the frozen RTL with the flow's own script and settings,
every module kept (``SYNTH_HIERARCHICAL = 1``, ``SYNTH_MINIMUM_KEEP_SIZE = 0``), in runs "link_checker hierarchical
synthesis 21:33" and "holme_lbc hierarchical synthesis 21:35" (run record *Cell breakdown*). Without optimisation
across module boundaries it maps 46,239 cells for the partition, 8.3% more than the flat 42,708, and 10,245 of the
top's own, 5.2% more than the flat 9,734. Flip-flops (7,037 against 7,016 in the partition) and clock gates (103 in
both) hardly move, so the difference is combinational logic, and the shares below hold for the flat netlist too.
SRAMs are not counted.

=========================  =========  ======  ==========  =====  ===========================================
partition module           instances  cells   flip-flops  share  function
=========================  =========  ======  ==========  =====  ===========================================
``error_counters``         1          8,184   1,278       17.7%  saturating counters by class, lane and
                                                                 interleave
``flit_generator``         2          6,744   180         14.6%  transmit and expected flits, 3,372 each
``crc_check``              1          5,589   263         12.1%  CRC of the corrected beats
``fec_locator``            1          4,410   199         9.5%   error index and value per interleave
``correct_compare``        1          3,038   911         6.6%   correction and three-way compare
``tx_path``                1          2,392   782         5.2%   transmit pipeline and skid buffer
``record_selector``        1          2,028   976         4.4%   byte records
``flit_recorder``          1          1,910   526         4.1%   flit records and log port
``raw_beat_buffer``        1          1,820   14          3.9%   raw-beat delay line, banks aside
``syndrome_accumulator``   1          1,697   117         3.7%   syndromes of the three interleaves
``record_queue``           1          1,555   266         3.4%   byte-record queue
``mask_decoder``           1          1,274   263         2.8%   correction masks per byte
``expected_flits``         1          1,233   330         2.7%   lock and expected beats
``mbist_controller``       1          1,106   42          2.4%   memory clear and BIST
``error_log``              1          792     287         1.7%   error-log writes and reads
``link_regs``              1          779     97          1.7%   registers
``rx_framing``             1          748     343         1.6%   framing
``ring_node``              1          417     71          0.9%   ring node
``rx_datapath``            1          258     0           0.6%   receive path, its own logic
``cdc_handshake`` with     1          251     92          0.5%   register crossing and reset synchronisers
synchronisers
``link_checker``           1          14      0           0.0%   the partition's own logic
total                                 46,239  7,037       100%
=========================  =========  ======  ==========  =====  ===========================================

=========================  =========  ======  ==========  =====  ===========================================
top module                 instances  cells   flip-flops  share  function
=========================  =========  ======  ==========  =====  ===========================================
``top_regs``               1          3,421   547         33.4%  registers and counters
``log_receiver``           4          3,288   1,180       32.1%  log ports with arrival stamps, 822 each
``histogram_banks``        1          1,732   152         16.9%  histogram updates
``mbist_controller``       1          479     39          4.7%   memory clear and BIST
``ring_node``              1          417     71          4.1%   ring node
``record_merge``           1          349     69          3.4%   round-robin merge
``event_history``          1          303     12          3.0%   event-history writes and reads
``cdc_handshake`` with     1          251     92          2.5%   register crossing and reset synchronisers
synchronisers
``holme_lbc``              1          5       0           0.0%   the top's own logic, partitions aside
total                                 10,245  2,162       100%
=========================  =========  ======  ==========  =====  ===========================================

Clocks and modes
================

=============  =======  =======  ===================  =================
clock          func     shift    setup uncertainty    hold uncertainty
=============  =======  =======  ===================  =================
``clk``        1.0 ns   10 ns    30 ps                8 ps
``ring_clk``   10 ns    10 ns    300 ps               8 ps
=============  =======  =======  ===================  =================

``ring_clk`` is asynchronous to ``clk``. Setup is timed at SS (0.63 V, 100 C) with maximum RC, hold at SS and FF with
minimum RC, and every level carries 5% OCV derates. The SRAMs have typical views only and carry 10%. Clock gates are the kit's
ICG cells, with their test enable driven by ``test_mode``. Scan replaces every flip-flop, with separate chains per clock
domain. The partition has eight ``clk`` chains and one ``ring_clk`` chain, and the top adds two ``clk`` chains and one
``ring_clk`` chain of its own.

Resets
======

Each clock domain has its own reset, ``rst_n`` for the core and ``ring_rst_n`` for the ring. Both are asynchronous at the
pins and synchronised at each level by a two-flop reset synchroniser, which ``test_mode`` bypasses. Every flip-flop has a
synchronous reset or none, so every one can become a scan flop. No port accepts a transfer while the logic behind it is in
reset.

Each reset passes the synchroniser in two cycles of its clock, and the logic's registers take it at the next rising edge.
The logic is therefore in reset from the third rising edge after the pin falls to the second rising edge after it rises,
and the valid outputs of the domain (``tx_valid``, ``cor_valid``, ``log_valid``, ``ring_out_valid``) are held low
throughout. For example, when ``rst_n`` falls between edges 0 and 1, the registers are cleared at edge 3, and when it
rises between edges 700 and 701, edge 703 is the first that can make an output valid again. Before edge 3 the outputs still
come from the registers' state before the reset. After power-up that state is undefined, so the transmit PHY and the
analyzer must ignore ``tx_`` and ``cor_`` until three ``clk`` edges have passed with ``rst_n`` low, and the ring master
ignores ``ring_out`` until three ``ring_clk`` edges have passed with ``ring_rst_n`` low.

A core reset alone clears the data path, the lock, the counters, the record and log queues, the transmit generator and the
control registers, and the top holds ``log_ready`` low. The partition and the top synchronise ``rst_n`` separately, so they
can leave reset one cycle apart. The log port still moves nothing while either end is in reset, because the partition
holds ``log_valid`` low in its reset and the top holds ``log_ready`` low in its own. The SRAMs are not reset, so when the
reset ends each level writes zeros to all its SRAM words (256 cycles) before it takes traffic. Meanwhile the partition
ignores received flits and counts them, and the top keeps ``log_ready`` low. ``STATUS.clearing`` falls at the 261st
``clk`` edge after ``rst_n`` rises at the pin (edge 961 in the example above). A flit is taken when its beat 0 is
captured at the 262nd edge or later, on every link, and a flit captured at the 261st edge or earlier is ignored. A ring
access to a node whose core domain is in reset completes without effect, and a read returns 0.

A ring reset alone clears the ring nodes and their side of the crossings. Frames in flight are lost and ``ring_out_valid``
is low. Traffic and the core registers are unaffected. The reset can leave one spurious read of the ``ID`` register in the
core domain, which has no effect.

Memory BIST
===========

Each level has one BIST controller over its own SRAMs, written in RTL, running a March C- test in the core clock domain. The
ring starts it with ``CMD.start_bist``, which is ignored while the level's traffic checking is enabled, so BIST never takes
over the raw-beat delay line or the top's banks in mid-traffic. BIST is held like a reset: received flits are ignored and
the log port stays idle. It ends with every word zero, reports pass or fail and the failing macro in ``STATUS``, and
checking restarts unlocked.

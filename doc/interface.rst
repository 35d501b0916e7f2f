==========================
Holme-LBC interface
==========================

The partition ``link_checker`` takes received beats on the west, sends transmit and corrected beats on the east, and
passes one flit record for each accepted flit to the top on its log port. The top ``holme_lbc`` packs the beat ports of
its four partitions and keeps the log ports inside. Both levels are controlled through registers on a ring with its own
clock. The flit format, the byte classes and the pipeline are specified in :doc:`spec`.

Partition ports
===============

All ``rx_``, ``tx_``, ``cor_`` and ``log_`` ports are synchronous to ``clk``, and the ``ring_`` ports to ``ring_clk``.

==================  ===  =====  =======================================================================
port                dir  width  meaning
==================  ===  =====  =======================================================================
``clk``             in   1      core clock, 1.0 GHz
``rst_n``           in   1      core reset, active low, asynchronous at the pin
``ring_clk``        in   1      ring clock, 100 MHz, asynchronous to ``clk``
``ring_rst_n``      in   1      ring reset, active low, asynchronous at the pin
``test_mode``       in   1      test mode (clock gates on, reset synchronisers bypassed), 0 in operation
``scan_en``         in   1      scan shift enable, 0 in operation
``scan_in``         in   9      chain inputs, bits 7:0 ``clk`` chains, bit 8 the ``ring_clk`` chain
``scan_out``        out  9      chain outputs, same order
``rx_data``         in   256    receive beat, byte ``p`` on bits ``[8p+7:8p]``
``rx_valid``        in   1      the beat is valid
``rx_start``        in   1      the beat is beat 0 of a flit (with ``rx_valid``)
``tx_data``         out  256    transmit beat
``tx_valid``        out  1      the beat is valid
``tx_start``        out  1      the beat is beat 0 of a flit
``tx_ready``        in   1      the PHY takes the beat in this cycle
``cor_data``        out  256    corrected beat, 14 cycles after the received beat
``cor_flags``       out  32     bit ``p`` set when the FEC changed byte ``p``
``cor_valid``       out  1      the beat is valid
``cor_start``       out  1      the beat is beat 0 of a flit
``log_data``        out  64     flit record
``log_valid``       out  1      a record is shown
``log_ready``       in   1      the top takes the record in this cycle
``ring_in_data``    in   16     ring word in
``ring_in_valid``   in   1      the word is valid
``ring_out_data``   out  16     ring word out
``ring_out_valid``  out  1      the word is valid
==================  ===  =====  =======================================================================

The transmit port transfers a beat in every cycle in which ``tx_valid`` and ``tx_ready`` are both high. ``tx_data``,
``tx_valid`` and ``tx_start`` hold while ``tx_valid`` is high and ``tx_ready`` low. The log port works the same way. The
receive and corrected ports have no back-pressure.

Top-level ports
===============

The top has the same clock, reset, test and ring ports. Its link ports pack the four links, link ``k`` in the ``k``-th
slice.

=============  ===  =====  ================================================================================================
port           dir  width  meaning
=============  ===  =====  ================================================================================================
``scan_in``    in   39     bits ``9k`` to ``9k+8`` feed ``u_link k``, 36 and 37 the top's ``clk`` chains, 38 its ring chain
``scan_out``   out  39     same order
``rx_data``    in   1024   link ``k`` on bits ``[256k+255:256k]``
``rx_valid``   in   4
``rx_start``   in   4
``tx_data``    out  1024
``tx_valid``   out  4
``tx_start``   out  4
``tx_ready``   in   4
``cor_data``   out  1024
``cor_flags``  out  128    link ``k`` on bits ``[32k+31:32k]``
``cor_valid``  out  4
``cor_start``  out  4
=============  ===  =====  ================================================================================================

Port timing
===========

Budgets count from the mean clock arrival at the level's registers. The partition's are the top's, tightened by the top's
port buffers and wires.

================  ================  ======================  ==============================================
ports             top               partition               note
================  ================  ======================  ==============================================
``rx_*``          input 380 ps      input 430 ps
``tx_ready``      input 380 ps      input 430 ps            the PHY drives ready as it drives receive data
``tx_*`` outputs  output 400 ps     output 450 ps
``cor_*``         output 500 ps     output 550 ps           the analyzer is farther away
``log_*``         (inside the top)  see :doc:`integration`
``ring_in_*``     input 4.5 ns      input 4.6 ns            ``ring_clk``
``ring_out_*``    output 4.5 ns     output 4.6 ns           ``ring_clk``
================  ================  ======================  ==============================================

Control ring
============

The ring is 16 bits wide with a valid bit, on ``ring_clk``. It runs from ``ring_in`` through ``u_link0``, ``u_link1``,
``u_link2`` and ``u_link3`` to the top's own node, which drives ``ring_out``. Every node registers its output.

An access is a frame of three words on consecutive cycles:

====  ===================================================
word  bits
====  ===================================================
W0    ``[15:14]`` op, ``[13:11]`` hop, ``[10:0]`` address
W1    data ``[31:16]``
W2    data ``[15:0]``
====  ===================================================

The op is 00 (done), 01 (read), 10 (write) or 11 (reserved). A node passes frames with op 00 or 11 unchanged. A read or
write with a nonzero hop passes with the hop decremented. With hop 0 the node takes the frame, performs the access in its
core domain, and then sends the frame on with op 00 and hop 0, carrying the read data, or the written data for a write. So
hop 0 addresses ``u_link0`` and hop 4 the top. A frame that leaves ``ring_out`` with op 01 or 10 addressed no node.

The ring master sends one frame and waits for it to return before it sends the next. After ``ring_rst_n`` rises, a
node ignores ring words until it has seen a cycle without a valid word, so the tail of a frame cut by the reset is never
taken or passed. A frame sent in the first ring cycles after the reset, while the node's synchronised reset is still
asserted, is dropped whole, and the master sends it again when it does not return. Words that reach a node while it holds
a frame are dropped. An access takes a few ring cycles at the addressed node, for the crossing into the core domain and
back. A ring access to a node whose core domain is in reset completes without effect, and a read returns 0.

Partition registers
===================

Registers are 32 bits wide, at word addresses. Unlisted addresses read 0 and ignore writes.

=====  =========  ======  ==========  ==================================================================================================================================
addr   name       access  reset       fields
=====  =========  ======  ==========  ==================================================================================================================================
0x000  ID         RO      0x4C430100
0x001  CTRL       RW      0x00000007  [0] check_enable, [1] tx_enable, [2] payload_enable, [15:8] idle_mask, [16] log_freeze
0x002  SEED       RW      0x00000001  [30:0] transmit seed, taken after core reset and when tx_enable rises
0x003  CMD        WO      reads 0     [0] clear_counters, [1] start_bist, [2] drop_lock
0x004  STATUS     RO                  [0] locked, [1] clearing, [2] bist_busy, [3] bist_done, [4] bist_fail, [7:5] failing macro, [8] counter_saturated, [9] log_wrapped
0x005  LOG_ADDR   RW      0           [7:0] error-log word to read
0x006  LOG_WPTR   RO                  [7:0] next write address, [8] wrapped
0x008  LOG_DATA0  RO                  bits [31:0] of the word at LOG_ADDR, 0 unless log_freeze is set
0x009  LOG_DATA1  RO                  bits [63:32]
0x00A  LOG_DATA2  RO                  bits [95:64]
0x00B  LOG_DATA3  RO                  bits [127:96]
=====  =========  ======  ==========  ==================================================================================================================================

The failing macro in ``STATUS`` is 0 for raw-beat bank 0, 1 for bank 1 and 2 for the error log. ``bist_done`` stays set
until the next ``start_bist`` that is not ignored, or a core reset. ``LOG_WPTR`` counts an error-log word once it is
written, whether it holds two records or one. A memory clear or BIST run restarts ``LOG_WPTR`` at 0 and clears
``log_wrapped``.

The counters are read-only, 32 bits, saturating:

============  ==========================  ==========================================================
addr          counter                     counts
============  ==========================  ==========================================================
0x010         flits_checked               accepted flits without framing error compared while locked
0x011         flits_unlocked              accepted flits compared while unlocked
0x012         flits_ignored               flits that started while not accepting
0x013         framing_errors              flits with a framing error
0x014         crc_errors                  accepted flits without framing error that fail the CRC
0x015         uncorrectable_flits         accepted flits with an uncorrectable interleave
0x016         lock_losses                 flits that dropped lock
0x017         records_overflow            errored bytes beyond RECORDS_PER_BEAT in their beat
0x018         records_dropped             byte records lost to a full queue or to log_freeze
0x019         log_port_drops              flit records lost to a full log queue
0x01A         stray_beats                 valid beats outside any flit
0x01B         tx_flits                    flits sent (beat 0 transferred)
0x020..0x02B  bytes by class and lane     address ``0x020 + 4*(class-1) + lane``, class 1 to 3
0x030..0x038  bytes by class, interleave  address ``0x030 + 3*(class-1) + interleave``
============  ==========================  ==========================================================

Top registers
=============

=====  =================  ======  ==========  ==========================================================================================================================
addr   name               access  reset       fields
=====  =================  ======  ==========  ==========================================================================================================================
0x000  ID                 RO      0x4C420100
0x001  CTRL               RW      0x00000001  [0] accept_enable
0x003  CMD                WO      reads 0     [0] clear_counters, [1] start_bist
0x004  STATUS             RO                  [1] clearing, [2] bist_busy, [3] bist_done, [4] bist_fail, [6:5] failing macro, [8] counter_saturated, [9] history_wrapped
0x005  HIST_ADDR          RW      0           [7:0] event-history entry to read
0x006  HIST_WPTR          RO                  [7:0] next write address, [8] wrapped
0x008  HIST_DATA_LO       RO                  entry [31:0], fetched from HIST_ADDR by this read
0x009  HIST_DATA_HI       RO                  entry [63:32] of the entry fetched last
0x00A  HISTO_ADDR         RW      0           [8:7] link, [6:0] bin
0x00B  HISTO_DATA_LO      RO                  count [31:0], fetched from the bin by this read
0x00C  HISTO_DATA_HI      RO                  count [63:32] of the bin fetched last
0x00D  STAMP              RO                  the cycle counter [31:0]
0x010  records_received   RO                  records taken from link ``k``, at ``0x010 + k``
0x014  errored_flits      RO                  history entries written for link ``k``, at ``0x014 + k``
0x018  history_writes     RO                  event-history entries written
0x019  histogram_updates  RO                  histogram bins updated
0x01A  receiver_drops     RO                  records lost at the top's receivers, 0 by design
=====  =================  ======  ==========  ==========================================================================================================================

The failing macro in the top's ``STATUS`` is 0 for the event history, 1 for histogram bank 0 and 2 for bank 1. Its
``bist_done`` clears as the partition's does.
``accept_enable`` gates ``log_ready``. ``log_ready`` is low in reset, while the top clears its SRAMs, during BIST, while
``accept_enable`` is 0, and while fewer than two entries of the link's receive queue are free. ``records_received``
counts every record taken from a port. ``STAMP`` reads the live cycle count and is not cleared by ``CMD.clear_counters``.
The memory clear after a core reset, or a BIST run, also resets the record path (queues, merge, histogram stages and
``HIST_WPTR``), and records still queued then are discarded without being counted. ``CMD.clear_counters`` clears the
counters alone and keeps the history, ``HIST_WPTR`` and the bins, and BIST keeps the counters.

Record formats
==============

Flit record, one for every accepted flit, on ``log_data``:

=======  ===========================================================
bits     field
=======  ===========================================================
[63:48]  flit number ``n[15:0]`` from the received, corrected header
[47:39]  errored bytes, 0 to 256
[38:30]  corrected bytes
[29:21]  miscorrected bytes
[20:12]  uncorrected bytes
[11:9]   uncorrectable interleaves, bit ``k`` for interleave ``k``
[8:6]    corrected interleaves (a correction was applied)
[5]      crc_ok
[4]      framing error
[3]      locked (compared while locked)
[2]      payload (received type byte is 0x01)
[1]      lock_lost (this flit dropped lock)
[0]      0
=======  ===========================================================

The byte counts are zero when the flit was unlocked or had a framing error.

Byte record, in the error log:

=======  ===========================================================
bits     field
=======  ===========================================================
[63:40]  flit number ``n[23:0]`` from the received, corrected header
[39:32]  byte index ``i``
[31:30]  class
[29:28]  interleave
[27:26]  lane
[25]     present, 1 for a record
[24]     0
[23:16]  raw byte
[15:8]   corrected byte
[7:0]    expected byte
=======  ===========================================================

An error-log word holds the first record of a pair in bits [63:0] and the second in bits [127:64]. A record written alone
leaves the second half with the present bit clear.

Event-history entry:

=======  =========================
bits     field
=======  =========================
[63:32]  arrival stamp
[31:30]  link
[29:16]  flit number ``n[13:0]``
[15:7]   errored bytes
[6]      crc_ok
[5]      framing error
[4]      locked
[3:1]    uncorrectable interleaves
[0]      payload
=======  =========================

Histogram word: a 64-bit count at word address ``{link[0], bin[6:0]}`` of the link's bank.

Requests that meet
==================

Two requests can reach one address or resource in the same cycle in the cases below.

=================================================================  ==================================================================================================================
requests                                                           outcome
=================================================================  ==================================================================================================================
histogram update and ring read of the same bin                     the read returns the count with every update issued before it, and without any update issued after it
two updates of one bin back to back                                both count, and the second is forwarded from the pending write
updates of two links in one bank together                          the merge holds the second until the bank's port is free in its read and write cycles, and neither is lost
history write and ring read of the history                         the write goes first, and the read waits for a free port cycle, at most one cycle at peak
ring read of the error log while not frozen                        returns 0, and logging is not paused for the ring
records while ``log_freeze`` is set                                dropped and counted in ``records_dropped``
error log full circle                                              the oldest word is overwritten and ``LOG_WPTR.wrapped`` is set
flit records while ``log_ready`` is low                            held in the partition's queue, and dropped and counted in ``log_port_drops`` when the queue is full
records from four links in one cycle                               all four are stamped with that cycle and written to the history in round-robin order, so their order there is free
history entries of different links                                 entries follow the merge order, so a stamp can be lower than that of the entry before it from another
                                                                   link. Within a link, stamps rise
ring read of history, bins or a frozen error log in clear or BIST  the read waits and completes after the run, returning zero
``CMD.start_bist`` while checking is enabled                       ignored, and ``STATUS.bist_busy`` stays 0
``CMD.start_bist`` while clearing or busy                          ignored
flit start during clear or BIST                                    the flit is ignored and counted in ``flits_ignored``
core reset during a ``tx_`` or ``log_`` transfer                   the flit in progress is cut off, and valid is low from the third ``clk`` edge after ``rst_n`` falls
ring reset while a frame is in the ring                            the frame is lost and the master must send it again
ring word at a node that holds a frame                             the word is dropped
write of ``CTRL`` and a counter event together                     both take effect, and the write does not mask the event
``CMD.clear_counters`` and a counter event                         the counter is cleared and the event of that cycle is lost
=================================================================  ==================================================================================================================

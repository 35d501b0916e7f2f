=============
Design review
=============

The plan was reviewed before design work by reading it against the requirements and working concrete cases through it:
line-rate traffic, limits and mode changes, and the timing, area and power budgets. A second reading later added cases
12 to 15, a review of the partition's clock structure added cases 16 to 20, and a review of the top's clock structure
added cases 21 to 23, a review of the spare-cell plan added cases 24 to 27, and a review of the power and area recovery
plan of release 1.2 added cases 28 to 38. Each row gives the failing case, its severity, the fix or the reason for none, and the bench run
or flow run that covers it. Bench runs are named by their plusargs, for example ``link_checker_tb +test=workload``, and
each one named fails when its case goes wrong.

Sizes in the fixes are those of the plan at the review, and the current ones are derived in :doc:`implementation`. The
figures in the failing cases of rows 16 to 20 were measured on the routed database of run "link_checker 22:10" with the
flow's own extraction, before its ECO. Those of rows 21 to 23 come from run "holme_lbc 02:19" (its clock stage, its
sign-off and the flat timing on it). Those of rows 24 to 27 come from the placement of run "link_checker 15:16",
whose spares were placed by the first version of the plan, and from a trial placement of the top.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Back-to-back flits at line rate: masks registered at the end of cycle 11 and used in cycles 13 to 20 were replaced by
       the next flit's at the end of cycle 19, so beat 7 of a flit (CRC and check bytes) was corrected with the next flit's
       masks.
     - high
     - Masks are decoded in cycle 12 from the flit's index register and live exactly cycles 13 to 20. Every per-flit value
       used longer than eight cycles travels with its flit.
     - ``holme_lbc_tb +test=workload``, in which every flit has an error in beat 7 and all four links run at line rate,
       and ``link_checker_tb +test=workload``. Every ``cor_`` beat is compared with the model.
   * - 2
     - Repeater flops on the valid/ready ``log_`` wires: a record held in a plain flop is overwritten when the merge serves
       another link, and arrival stamps shift by each link's repeater depth.
     - high
     - Only buffers in the channels. The port is registered at both ends, and records are stamped on arrival before
       arbitration.
     - ``holme_lbc_tb +test=workload`` (four aligned links, one stamp offset for every flit) and ``+test=skew`` (four
       link delays), with the record counts checked at the end of each top run. That the channels hold no flops is kept
       by the strip fence of the top's floorplan and is not checked.
   * - 3
     - Histogram read-modify-write on a single-port bank: updates of links 0 and 1 granted in consecutive cycles put a read
       in the cycle of the other update's write.
     - high
     - An update is issued only when the bank's port is free in its read and write cycles. Same-bin updates forward from the
       pending write.
     - ``holme_lbc_tb +test=histogram`` (queued records leave back to back, one bin is updated twice in a row) and
       ``+test=workload`` (links 0 and 1 update bank 0 in the same cycles), with every used bin read back.
   * - 4
     - ``tx_ready`` low held only the generator while beats in the CRC and FEC stages kept moving, so a stall corrupted or
       dropped a beat.
     - high
     - The transmit pipeline ends in a skid buffer of its depth plus one beat, the generator is held from its registered
       almost-full flag, and ``tx_ready`` drives only the output register and the buffer read.
     - ``link_checker_tb +test=stalls`` and ``holme_lbc_tb +test=control``, with ``tx_ready`` at random. A held beat
       must not change, and every transferred flit is compared with the generator's.
   * - 5
     - A stamped 64-bit flit record does not fit a 64-bit history word, and two words per event fill the port at peak.
     - medium
     - One word per errored flit: 32-bit stamp, link, low flit-number bits, errored-byte count and status. Writes use half the
       port at peak.
     - ``holme_lbc_tb +test=history`` (entries read in mid-traffic and compared field by field) and ``+test=workload``
       (every flit of four links errored, ``history_writes`` and ``receiver_drops`` checked).
   * - 6
     - A gap inside a flit or an early flit start: the syndromes resolve late or never, and the beats meet the previous
       flit's masks at the fixed delay.
     - high
     - A beat counter detects framing errors. The flit passes at the fixed delay with a zero mask, is not classed, and its
       record carries framing status.
     - ``link_checker_tb +test=framing`` (gaps, early starts, truncated flits, stray beats) and
       ``holme_lbc_tb +test=skew``.
   * - 7
     - No unlocked state: after reset, and after one flit lost upstream, every flit was counted as about 256 uncorrected
       bytes.
     - high
     - Unlocked after reset, locks on a CRC-passing flit and predicts from the flit after next. Bytes are counted only while
       locked, and a CRC-passing mismatch drops lock.
     - ``link_checker_tb +test=lock`` (lost flits, ``CMD.drop_lock``, a new seed), ``+test=reset_core``, and
       ``holme_lbc_tb +test=skew`` (a flit lost on link 1).
   * - 8
     - SRAMs keep stale contents across reset, and BIST started in mid-traffic took over the delay line and the top's banks.
     - high
     - Each level clears its SRAMs after a core reset before taking traffic. BIST starts only while checking is stopped and
       ends with every word zero.
     - ``link_checker_tb +test=bist`` and ``holme_lbc_tb +test=bist`` (BIST refused while checking, the words read back
       zero after it), ``link_checker_tb +test=reset_core`` (reset in mid-traffic, flits ignored during the clear, then
       the error log read back through the ring, with the records of the flits taken since the reset from word 0 and
       zeros in the words written before it) and ``holme_lbc_tb +test=core_reset`` (reset in mid-traffic after the event
       history has wrapped, flits ignored during the clear, then all 256 history words read back with ``HIST_WPTR``,
       the errored flits taken since the reset from word 0 and zeros in the rest, and the histograms read back at the
       end). In run benchhist the history read-back passes, and it fails on copies of the RTL whose clear skips the
       history or its upper half, or whose reset leaves ``wrapped`` set.
   * - 9
     - The single-port error log could not serve ring reads while written every cycle, and at 3 or 4 records a beat needed
       1.5 or 2 words a cycle. Limiting the parameter to 1 and 2 was rejected, since 1 to 4 is required.
     - medium
     - A short queue drains one word a cycle and counts drops when full. The ring reads the log only while logging is frozen.
     - ``link_checker_tb +test=records`` (more errored bytes in a beat than it records, the log frozen and read in
       mid-traffic, and five flits in a row with every beat errored, whose records must all reach the log or be counted
       in ``records_dropped``), ``+test=classes`` and ``holme_lbc_tb +test=errors`` (``LOG_DATA`` reads 0 until
       frozen). ``make check-records-per-beat`` runs the partition bench at ``RECORDS_PER_BEAT`` 3 and 4, where that
       burst fills the queue and 28 and 68 of its records are dropped and counted.
   * - 10
     - Port budgets count from the mean clock arrival at the top's own registers, while the port registers sit behind the
       spine and the partition's tree. With a stock tree ``cor_`` missed by about 250 ps.
     - high
     - The top's registers are clocked at the partitions' leaf arrival, the partition's tree targets about 300 ps, and the
       partition budgets are the top's tightened by the top's buffers and wires.
     - The clock stage of each level, which prints the partition's insertion and the offset of the top's registers, and
       sign-off's ``clocks`` and ``slack`` checks at both levels, with ``scripts/flat_timing.py`` across the hierarchy.
   * - 11
     - No room north of ``u_link0`` for its clock tap, port buffers and north pins.
     - medium
     - A 10 um north margin. With the partition's outline from its first synthesis the top's die is 146.34 by 743.58 um
       (:doc:`implementation`).
     - The top's floorplan (``TOP_PLAN``, derived in :doc:`implementation`), its placement and clock stages, and
       sign-off's ``clocks`` and ``placement`` checks at the top.
   * - 12
     - ``log_`` handshake with a ready that the partition registered: the partition shows record A, ready rises in cycle 10 and
       the top takes A, the partition sees ready only in cycle 11 and the top takes A again. When ready falls, a record is
       retired that the top never took.
     - high
     - ``log_ready`` comes from a flop at the top and is used unregistered in the partition as its output register's enable.
       A record moves only in a cycle with valid and ready both high.
     - ``link_checker_tb +test=backpressure`` (``log_ready`` at random, a held record must not change, every record
       matched once and in order, drops counted) and ``holme_lbc_tb +test=histogram`` (``log_ready`` held low, records
       received equal records sent less counted drops).
   * - 13
     - Drop along the partition's M6 straps between the top's M7 straps falls in neither share of the IR budget. With both
       levels at their limits and 0.3% in that span, the total at 1.25 times the workload's power is 3.4%.
     - medium
     - The partition's analysis takes its supply only where the top's M7 straps cross its M6 straps, so the lateral M6 drop
       is inside its 0.8% share, and the four instances' drops are added to the top's by location.
     - The supply configuration of :doc:`power`, sign-off's ``ir`` check at each level against its share, and
       ``scripts/ir_instances.py``, which adds the drops by location at the four instances.
   * - 14
     - A byte threshold for dropping lock misses a lost idle flit: idle flits differ only in number, seed, CRC and check
       bytes, so lock is kept and up to 16 good bytes of every later idle flit count as uncorrected.
     - medium
     - Lock drops when a CRC-passing flit differs from its expected flit in any byte from 0 to 249.
     - ``link_checker_tb +test=lock`` (a flit lost from idle-only traffic) and ``holme_lbc_tb +test=control`` (link 2
       restarted into idle traffic must lose lock once).
   * - 15
     - ``tx_ready`` had no input budget but enables the transmit output register directly. A PHY that drives it late makes
       part of a beat advance while the rest holds.
     - high
     - ``tx_ready`` has an input delay of 380 ps at the top, as ``rx_`` has, and 430 ps at the partition, stated in
       :doc:`interface` and in both levels' constraints.
     - Both levels' ``func.sdc`` and ``shift.sdc``, held to the budgets of the sign-off configurations by sign-off's
       ``sdc`` check, and ``link_checker_tb +test=stalls`` for the stall itself.
   * - 16
     - The SRAM clock buffers are driven from the input net of the leaf nearest the pin, chosen by distance alone. Bank
       0's buffer hangs on ``clknet_5_29_0_clk_regs``, whose driver stands 96 um south and 32 um west of the pin and
       whose leaves are already the tree's latest (their registers at +73 to +80 ps at SS). The bank's clock arrives 93.8
       ps after the mean at SS and 78.6 ps at FF, 87 ps after the register that writes ``wd_in[24]``, and hold at FF into
       bank 0 is -11.8 ps. At global routing, before repair, that hold was -29.8 ps against -16.9 ps in run "link_checker
       16:32", so the buffer made the case it was meant to fix worse. Bank 1 is at +37.1 ps.
     - high
     - Fixed: each SRAM gets a branch of two buffers from a net chosen by arrival, timed and built again until it lands
       within 10 ps of its target (10 ps before the mean), and the clock stage stops if an SRAM ends more than 40 ps from
       the mean at either corner. In run "link_checker 23:37" the three SRAMs came at -12.6, -9.1 and -12.4 ps at SS.
     - Sign-off of run "link_checker 23:37": hold +5.1 ps at FF, PASS.
   * - 17
     - The buffers for late port registers stand beside their source nets' drivers in the middle of the core and drive
       one to three ``cor_`` registers on the east edge over 104 to 117 um of wire. At the typical corner these seven
       clock pins see 69 to 76 ps of slew, over sign-off's 60 ps clock slew limit for ASAP7, while the other 7,012 clock
       pins stay at or below 38 ps. The flow has no typical corner and repairs clock slew only to the Liberty limits, so
       nothing in it sees this.
     - high
     - Fixed: the late registers' branch has a second buffer beside them. The clock stage now ends with a clock slew
       report (lines ``Clock slew: ...``): the worst slew at register and SRAM clock pins at SS and FF, how many pins
       exceed sign-off's 60 ps (a typical-corner limit, set against the flow's two corners), and the five worst pins.
       Run on the clock-stage database of run "link_checker 23:37", it read 40.7 ps at SS and 34.2 ps at FF, none over,
       and in the clock stage of run "link_checker 16:46" 39.5 and 34.3 ps.
     - Sign-off of run "link_checker 23:37": clock slew 37.3 ps, PASS, and 35.1 ps on run "link_checker 16:46".
   * - 18
     - The ECO reads the constraints before the parasitics, so the budgets' reference pin is chosen from arrivals without
       wire delay. On the routed database of run "link_checker 22:10" it picks ``flit_number[0]``, 8.8 ps before the mean
       at both corners, where sign-off, which reads the parasitics first, picks a register 0.1 ps from the mean. Every
       port budget in the ECO is then 8 to 9 ps off. Input setup and output hold look that much better than at sign-off
       (``tx_data[17]`` output hold 45.3 against 37.2 ps at FF), while the ECO repairs to a 5 ps margin.
     - medium
     - Fixed: the ECO reads the parasitics first, and then prints the chosen pin with its arrival against the mean
       at both corners (line ``Port budgets: reference pin ...``). On the final database of run "link_checker 23:37"
       with its extracted parasitics, this is ``u_recorder.g_entry[3].stored[35]``, 0.3 ps before the mean at both
       corners. The ECO of run "link_checker 16:46" chose ``u_recorder.totals[1][5]``, +1.6 ps at SS and -1.1 ps at FF.
     - Sign-off of run "link_checker 23:37": slack PASS on the ECO's database.
   * - 19
     - The ECO judges its edits on the previous routing and then routes every net again, the clock tree included (51,886
       nets in the ECO of run "link_checker 22:10"). It repaired hold into bank 0 from -11.8 to +6.0 ps with its 5 ps
       margin on the old parasitics, and its closing port skew and slack lines describe wires that no longer exist. These
       hold paths lost 20 ps between global and detailed routing before (record *Partition clock stage, run 22:10*). A
       net made for moved registers is not annotated in the ECO, since nothing estimates parasitics after the edit, so
       their arrival is read without the long wire.
     - medium
     - Partly fixed: unchanged clock nets keep their wires. After its detailed route the ECO extracts the new wires as
       the flow's final report does, and reports port skew, the port registers and the worst setup and hold slack at
       both corners on them (lines ``ECO slack: ...``). The edits are still judged on the old wires. This part was run
       on the final database of run "link_checker 23:37", which holds that ECO's wires. It took 98 s and gave setup
       +46.6 ps at SS and hold +5.1 ps at FF, the figures of sign-off. The ECO of run "link_checker 16:46" read setup
       +58.9 ps and hold +5.9 ps at FF on its new wires, and its sign-off +61.6 and +6.4 ps.
     - Sign-off of run "link_checker 23:37": slack and clocks PASS on the ECO's database.
   * - 20
     - The move and the port skew report cover only the west, east and south groups (881 registers), and registers are
       moved on the slow corner's figure and only when late. Sign-off takes the registers of every port path. On the same
       database 898 ``clk`` registers sit on port paths, and the other 17 (the ends of scan chains 0 to 7 and the core
       reset synchroniser's first stage) are never reported by the flow. The end of chain 1 (``u_selector.raw_q[88]``) is
       at -41.5 ps at SS, 8.5 ps inside the limit, and an early register is never moved. The moved registers themselves
       came out at -27.8 ps.
     - low
     - Take the registers from every port with a ``clk`` budget, as sign-off does, and judge the size of the offset
       rather than its sign.
     - Sign-off's ``clocks`` check (``port_skew``). The clock stage and the ECO now report every ``clk`` register on
       a port path, found with the test controls at 0 as in sign-off's functional mode, count those more than 50 ps
       from the mean either way, and list the registers outside the three groups (lines ``Port registers: ...``). On
       the clock-stage database of run 23:37 this found 898 registers, 17 of them outside the groups, at -49.1 to
       +41.8 ps at SS (``u_selector.raw_q[88]`` earliest), and on its final database -36.4 to +38.2 ps. The move still
       takes only late registers of the three groups.
   * - 21
     - The clock stage balances the top's registers against the partitions' mean leaf at the slow corner alone, on
       placement parasitics, and accepts them within the last delay cell's step (20 ps at least) of the target. In run
       "holme_lbc 02:19" it stopped with the top's ``clk`` registers 6.1 ps early at SS (989.6 against 995.7 ps) and
       1.7 ps early at FF (616.1 against about 617.8 ps). Once routed, sign-off puts them at 544.9 ps at FF, while the
       partition pins arrive at 361.6 to 365.5 ps late-derated (about 347 ps), so they are about 8.5 ps ahead of the
       partitions' mean leaf (about 553 ps with 206.8 ps of insertion). The flat timing at FF then passes hold by only
       2.2 ps on ``rx_data[382]`` into ``u_link1/u_rx.beat_data[126]`` (reference at 515.7 ps, capture at 609.8 ps).
       Landing 3 ps earlier, well inside the stage's window, fails that path, and only the flat timing sees it, since
       the top's sign-off times the partitions through their views (its +13.5 ps is ``u_histograms`` bank 1).
     - high
     - Set the target at both corners from the views' ``.clock`` files and stop the clock stage when either corner
       ends more than 5 ps off. Report the routed offset at both corners in the final stage, since 02:19 moved by about
       7 ps at FF between placement and routing. Fixed: the clock stage takes both targets from the views'
       ``.clock`` files, tries the trunk nets and delay cells of both flavours and sizes, keeps the trial whose worse
       corner is closest, and stops beyond ``CLOCK_BALANCE_LIMIT`` (5 ps). ``flow/holme_lbc/clock_report.tcl`` reports
       the routed offsets in ``clock_balance.rpt``. The flat hold of the cross-level paths also rested on the
       partition's own port margin, which the top's clock branches cut by 25 to 30 ps, so the partition now repairs
       its port paths to 45 ps (``flow/lib/port_hold.tcl``).
     - The flat timing on the sign-off of run 02:19 (``scripts/flat_timing.py``): hold at FF +2.0 ps, PASS, and
       +2.1 ps on run "holme_lbc 04:53", the same path. The trial run "holme_lbc 15:51", on the views of release 1.0,
       ended its clock stage within 3.0 ps at both corners and routed within 4.3 ps (``clock_balance.rpt``).
   * - 22
     - The top's figures for run 02:19 overstate its margins. The run record *Top closure* quotes hold +13.5 ps at FF
       and ``PASS`` for slack and clocks, while the flat timing of the same run passes hold at FF by 2.0 ps
       (``ring_in_data[3]`` into ``u_link0/access_write_data[3]``, reference at 412.9 ps, capture at 475.7 ps), and the
       sign-off log of the run reads ``FAIL`` for slack, clocks and levels (pending rows with nothing left under them).
       The implementation still says that the ``clk`` register tree needed no delay cells, but the clock stage of
       02:19 put in one (``clock_register_delay5507``, a ``BUFx4``) for the partition's larger insertion (333.9 against
       312.3 ps at SS). It takes 62.1 ps at SS with 58.2 ps of output slew on 15.8 fF, against a 23 ps step in the
       script and 14 to 28 ps of slew on the spine's buffers.
     - medium
     - Quote the flat hold and setup at both corners beside sign-off's figures for every top run, take the verdicts
       from the run's log, and state the delay cells of the current run. Fixed: ``scripts/flat_timing.py`` prints the
       worst setup and hold of each path group at each corner, the routed clock report lists the delay cells, and the
       run records quote both.
     - The run record and the implementation, against the sign-off log and the flat timing of run 02:19.
   * - 23
     - The balance can only be moved later. ``clk`` can only gain delay cells, while ``ring_clk`` joins the trunk at a
       fixed point one buffer short of the root (about 56 ps earlier) and no cell can be taken out. In run 02:19 the
       top's ``ring_clk`` registers were 3.8 ps early (800.6 against 804.4 ps) with no delay cell. If a partition ECO
       lowers the ``ring_clk`` insertion in ``link_checker_slow.clock`` by 4 to 26 ps from its 140.8 ps, the top's
       registers stay up to 23 ps late, which comes off hold on every path from the partitions' ring outputs into
       them, and the stage does not stop. A larger drop stops it with an error. If ``link_checker_slow.clock`` is
       missing, ``clk`` takes ``LINK_INSERTION`` with one printed line (360 ps, 26 ps above the current views),
       whereas ``ring_clk`` stops.
     - low
     - Choose the join net on the trunk by arrival, as the SRAM branches are chosen, so that delay cells settle less
       than one spine segment. Make the missing ``.clock`` file an error for both clocks. Fixed: each clock joins the
       latest trunk net from which its registers are not late at SS, and a missing view of either corner stops the
       stage for both clocks. ``LINK_INSERTION`` is gone.
     - Sign-off's ``slack`` check of the top, which times ring paths through the partitions' views, and the flat
       timing. In run "holme_lbc 15:51" ``ring_clk`` joined one buffer short of the root by this rule (+60.0 ps at
       SS from the root, +3.0 ps from there). No run has been made with a lower insertion.
   * - 24
     - The spares have no supply. ``place_spare_clusters`` set dont_touch on the gates and ties and only then ran
       ``global_connect``, which skips every dont_touch cell (540 lines of ODB-0383 in ``3_3_place_gp.log``). Every
       later ``global_connect`` skips them too, so the VDD and VSS pins of all 540 gates and ties stayed open (1,080
       pins), and 30 pins in each of the top's 12 clusters. The CI check fails on each pin, and so does sign-off's
       ``grid`` check.
     - high
     - Fixed: ``global_connect`` runs before ``set_dont_touch``. The spare-cell check now fails on an open supply pin.
       Run "link_checker 15:16" was stopped and the partition placed again.
     - The CI check on the globally placed partition, sign-off's ``grid`` check at both levels and
       ``make check-spares``.
   * - 25
     - The spare registers are plain flip-flops with their clock tied low. ``check_timing`` lists their 72 clock pins
       as unclocked, which fails the CI check. ``scripts/check_floorplan.py`` counts 36 plain registers and
       ``scripts/scan_shift_sim.py`` 72 flops without scan, and both fail.
     - high
     - Fixed in the project's checks: a register whose clock pin a tie cell holds is counted as a spare by all three,
       and left out of their failures. The registers stay, since a spare register must be off the trees and out of
       the chains. Sign-off's ``constrained`` check does not count a clock pin that a constant holds.
     - ``ci-flow``, ``make check-scan`` and sign-off's ``constrained`` check on the next runs of both levels.
   * - 26
     - ``scripts/spare_report.py`` passed damaged spares. With a cluster deleted, a spare moved by 20 um and set FIRM
       again, and a dont_touch cleared, it still printed PASS. It knew no cluster count, no position, no dont_touch and
       no supply pin, and its test for a clock net could never fire.
     - medium
     - Fixed: the placement writes ``spare_plan.txt`` (each spare's master, position and orientation), and the check
       fails on a planned spare that is missing, moved or of another master, on a lost dont_touch and on an open
       supply pin. The dead test is gone. The distances are reported, not bounded.
     - ``make check-spares-case``, with seven faults, one of each kind.
   * - 27
     - The spare shares in the implementation did not follow from the netlists (the partition's 540 spares are 1.3%
       of its 42,711 synthesised cells, not 2.2%, and the top's 180 are 1.8% of 9,741). The page said that clusters
       keep clear of the channel repeaters as fixed cells, but the repeaters are PLACED, and the clusters miss them by
       position alone (5.7 um apart in the trial).
     - low
     - Fixed in the implementation, which now says that the clusters miss the repeaters by position.
     - The implementation against ``synth_stat.txt`` of both levels and the top's trial placement.
   * - 28
     - The chain order breaks every synchroniser and delay-line segment. ``chain_segments`` (``scan_order.tcl``
       line 95) calls ``only_register_load`` on a register's ``QN`` net after stitching, when that net also carries
       the next register's ``SI``. It therefore sees two loads and finds no segment. On the clock-stage database of
       run "link_checker 05:29" (``4_cts.odb``), 637 of the 644 registers whose output feeds only the ``D`` pin of
       one register now feed the ``SI`` of another register as well. On release 1.1's clock-stage database the count
       is 0 of 651. Among them are ``u_crossing.u_request_sync.first_stage`` (now followed by
       ``u_log.read_returning``), ``u_acknowledge_sync.first_stage`` and ``u_core_reset_sync.first_stage``. Each
       first stage now drives a second load and its wire, which the implementation rules out ("no first stage feeds
       anything else"). ``scan_order.tcl`` also lacks the stitch's check that no chain ends on a first stage
       (``scan_stitch.tcl`` line 162). No chain ends on one in this run, but nothing in the order prevents it.
     - medium
     - Fixed: segments are taken from the ``D`` loads alone, not counting ``SI`` pins, and only a synchroniser's
       first stage (its ``D`` from a port or from a register of another clock) is kept ahead of its second stage.
       Pipeline stages that feed one register are free to move. The order stops with an error on a chain that would
       end on a first stage.
     - The order's own check, which stops the clock stage when a first stage is not followed by its second stage or
       ends a chain (added after run "link_checker 06:08"). On the clock-stage database of that run, the 4
       synchroniser first stages feed no scan input but their second stage's, by a query of the database.
   * - 29
     - The reordered chain ends are late port registers. The new head and tail of each chain sit on the
       ``scan_in`` and ``scan_out`` port paths. In the clock stage of run "link_checker 05:29" (``4_1_cts.log``
       lines 4913 to 4926), ``report_port_registers`` reads ``898 on clk from 889 ports, slow -37.6 to +56.0 ps, 3
       over 50 ps``. The three are tails of chains 7, 6 and 5: ``u_counters.g_counter[21].high_value[18]``
       (+56.0 ps at SS), ``counter_read_data[25]`` (+55.7 ps) and ``counter_read_data[0]`` (+55.6 ps). Release 1.1's
       clock stage read -42.9 to +25.9 ps with none over. The ECO moves only late registers of the west, east and
       south groups (``eco.tcl`` line 24, row 20), so these three stay late unless routing moves them back, and
       sign-off's ``port_skew`` takes every port path register against 50 ps.
     - high
     - Fixed: each chain's first and last segments stay at its ends, as stitched, and only the registers between them
       are ordered.
     - Sign-off's ``clocks`` check (``port_skew``) on the partition of the next run, and the ECO's ``Port
       registers:`` lines. Run 05:29 had not reached routing when this was checked, so its routed figure is unknown.
   * - 30
     - The top's power recovery can resize the channel repeaters. ``held_cells`` (``power_recovery.tcl`` lines 100
       to 119) holds cells with a pin on a clock net or on a net with a port. The ``log_`` repeaters join partition
       pins, not ports. On release 1.1's top database, all 288 instances named ``*repeater*`` fall outside the list,
       while every clock driver (282), ``clkload`` (192) and spine cell (50) is held. ``repair_timing -recover_power``
       can therefore take a ``BUFx6f`` repeater back down on a path with over 20 ps of setup. ``global_place_done.tcl``
       chose ``BUFx6f`` because ``BUFx4`` left 0.317 ns of slew, against the 0.310 ns target. Any slew restored by
       the following ``repair_design`` is restored with new buffers outside the repeater columns.
     - medium
     - Fixed: the channel repeaters are held by name. The top's ECO takes a repeater to ``BUFx6f`` only where its hop
       passes the 15% slew margin on the extracted wires, and the placement keeps ``BUFx4`` (row 35).
     - Sign-off's ``electrical`` check at the top, and a count of repeater masters on the top's ECO database. No top
       ECO has been run with recovery.
   * - 31
     - The held list covers the other cell kinds. Spares are held by name, ties by master and port buffers by their
       port nets. The clock cells are held through their clock nets, which the flow's own branch nets also carry
       (``port_registers.tcl`` line 78). On release 1.1's partition database, 10,183 cells are held, and none of
       the 796 cells that drive a register, SRAM or gate clock pin is missing. This includes 27 ``delaybuf``, 549
       ``clkload`` and 6 ``clkbuf_branch``. Dont_touch is cleared only on cells it set (line 125), and the spares'
       own 540 stay set. Every register is held as well, since its ``CLK`` pin is on a clock net, so recovery
       never swaps a flop. Recovery judges setup slack only. Functional hold that it reduces is then repaired by the
       ECO to ``ECO_HOLD_MARGIN`` (7 ps), while the plan says functional paths keep the flow's 15 ps.
     - low
     - Fixed: only the cells that drive a clock net are held, so registers are free to recovery. The plan states the
       ECO's 7 ps hold margin for every path on the routed database.
     - ``make check-vt`` for the SLVT share, sign-off's ``slack`` check at FF, and ``make check-spares`` for the
       spares' dont_touch. Recovery has not run on any database yet.
   * - 32
     - The shift-hop margin against sign-off's shift mode was checked. In sign-off's shift mode (``test_mode`` and
       ``scan_en`` at 1), the clock passes the clock gates. Release 1.1's ``timing/shift/FF/hold.rpt`` shows a
       rising edge through ``u_mbist.u_clock_gate.u_icg/GCLK`` and ``_73552_/GCLK``. Hold does not depend on the
       100 MHz shift period. With the same corner, derate and 8 ps uncertainty, a hop is timed as in the flow's
       functional constraints, so the case of a clock gate that blocks the edge in shift mode does not occur in
       release 1.1. The first pass of ``repair_timing_helper`` (``scan_hold.tcl`` line 14) disables ``CLK`` to
       ``SI`` for setup as well as hold, and the second pass repairs only hold, so ``SI`` setup is not repaired in
       the clock stage or at global routing. Chain heads are held by the partition's 45 ps port round, which keeps
       ``scan_in``.
     - low
     - None needed for hold. Shift-mode setup is checked by sign-off at the 100 MHz shift clock.
     - Sign-off's ``slack`` check in shift mode at both levels.
   * - 33
     - Several figures in the plan have no source in the repository. The plan sends the reader to a run record
       *Release 1.1 baseline*, but ``runs/`` holds no such record. ``scripts/power_groups.py`` and
       ``tests/activity/`` are untracked. The partition's 50.0 mW at the peak workload "at the typical corner on the
       routed netlist" does not match the 42.5 mW at TT that *Release 1.1* (Results) gives for the same database,
       and the plan does not explain the difference. The split of 7,016 hops (1,137 below 5 ps, 1,131 from 5 to
       15 ps), the gap percentiles (0.1, 5.8 and 32.5 ps) and the 2,876 scan-hop buffers cannot be recomputed from
       anything committed.
     - medium
     - Fixed: the run record *Release 1.1 baseline* gives every figure with its source, and ``scripts/power_groups.py``,
       its Tcl part and the idle-flit bench are committed. The 50.0 mW is the bench's line-rate window, the 42.5 mW
       sign-off's whole-run average, which also holds set-up and ring accesses.
     - The baseline run record, checked against ``make cell-purpose`` and ``scripts/power_groups.py`` on release
       1.1's databases. Not rerun here.
   * - 34
     - The chain figures come from placement, not from routing. In ``scan_order.rpt`` of run "link_checker 05:29",
       the "wire" is the sum of Manhattan distances between register origins (``order_cost``, line 164), and the
       "late hops" use placement-parasitic arrivals at FF. The plan quotes these as "the chains' wire from 22,270 to
       15,911 um" and 623 to 47 late hops. Both sums match the report, but neither is a routed figure. The hops that
       matter after routing are those below 5 ps in sign-off. ``scan_chains.rpt`` still gives the stitch's head and
       tail registers (for example chain 7 ending on ``g_counter[17].high_value[12]``), while the ordered database
       ends chain 7 on ``g_counter[21].high_value[18]``. The implementation says that the report gives the end
       registers.
     - low
     - Fixed: the implementation calls the figures distances at placement, and the order writes the new ends to
       ``scan_chains.rpt``.
     - The routed database of run "link_checker 05:29", once finished, and ``make check-scan``, which takes only
       lengths from ``scan_chains.rpt``.
   * - 35
     - The top's balance trial handles only early trees at SS. The new join rule moves the join one trunk net
       earlier when the tree is late at FF alone. Delay cells are then added only while SS is early by more than
       the limit (``flow/holme_lbc/clock.tcl`` line 240). A tree within the limit at SS but more than 5 ps early at
       FF gets no delay cell, and the stage stops at the final check. In trial run "holme_lbc 05:35" the rule gave
       up a join at -0.0 ps (SS) and +6.9 ps (FF) for one at -57.0 and -31.4 ps (``4_1_cts.tmp.log`` lines 1467
       and 1468). Every trial logged by 05:47, with one and two delay cells, is still outside 5 ps at one corner or
       over the 60 ps slew. The trunk-to-cell ratio (about 1.8 from SS to FF) lies between those of the two delay
       flavours. The chain also adds about 57 ps at SS of clock path outside the shared trunk, on which the 5% derate
       comes off the paths across the partitions' edges.
     - medium
     - Fixed at the cause: the ``BUFx6f`` repeaters of the first trial moved the top's placement and slowed its
       register tree, so the placement keeps ``BUFx4`` and the ECO takes slow hops to ``BUFx6f`` (row 30). The join
       moves one net earlier when the tree is late at either corner, and the chain's other cells are tried in both
       flavours. Trial run "holme_lbc 06:10" joined ``clk`` at the root with one ``BUFx8`` (+0.4 ps at SS, +0.6 ps
       at FF) and ``ring_clk`` with none (+2.8 and +1.1 ps).
     - The clock stage of run "holme_lbc 05:35" (in progress when checked, outcome unknown), ``clock_balance.rpt``,
       and the flat timing across the hierarchy.
   * - 36
     - The crossing-hold round repairs every data pin of the partitions to 30 ps (``port_hold.tcl`` lines 184 to
       208), including ``scan_en``, ``test_mode``, ``rst_n`` and the partitions' ``scan_in`` bits. The partition's
       own round leaves the first four out because shift mode and the reset synchronisers time them. At the top, a
       30 ps round on these nets puts hold buffers on the test-control and reset trees of all four partitions, if
       the top's constraints leave them free. This could not be checked, because run "holme_lbc 05:35" had not
       reached the round.
     - low
     - Fixed: ``scan_en``, ``test_mode``, ``rst_n`` and ``ring_rst_n`` are left out, as in ``repair_port_hold``. The
       ``scan_in`` bits were kept at first, and in run "holme_lbc 07:06" three hold buffers on each of four top scan
       ports broke their setup at SS by up to 16.0 ps, so the scan ports are left out too (not yet run).
     - The ``Crossing hold:`` lines of the top's clock stage and ECO, and the flat timing at FF in each direction.
   * - 37
     - The repair wrapper and the stage hooks were checked for a clean rebuild. The rename is guarded (``scan_hold.tcl``
       line 8) and runs once per OpenROAD process. It runs once in the clock stage and once in global routing (hook
       ``PRE_GLOBAL_ROUTE_TCL``, sourced inside ``global_route_helper`` before its ``repair_timing_helper``). The
       global-route log of run 05:29 shows the wrapper at work (``Scan hold: worst hold -13.2 ps``, 39 buffers).
       ``SCAN_HOLD_MARGIN``, ``RECOVER_SETUP_MARGIN`` and ``CROSSING_HOLD_MARGIN`` are exported. ``clock_source``
       and ``only_register_load`` are now defined only in ``scan_common.tcl``. Run 05:29 starts from release 1.1's
       synthesis and placement (logs of 22:10 to 22:17), and the top's trial from release 1.1's partition views.
       Neither has been repeated from a clean checkout. Because a stage follows files and not scripts, an existing
       build must be cleaned before its clock stage can pick up the new scripts.
     - low
     - None needed in the scripts. Release 1.2 must be a clean rebuild, as planned.
     - ``make signoff`` from a clean checkout (release 1.2).
   * - 38
     - The buffers that the order deletes were checked for functional loads. ``scan_order.tcl`` deletes a buffer only
       when its output net keeps no load and no port once the ``SI`` pins are moved (line 253). The order runs before
       the first hold repair of either level (``SKIP_CTS_REPAIR_TIMING``, ``clock.tcl`` lines 38 to 45), so no hold
       buffer exists on a chain when it runs, and no buffer shared with a functional load can be removed. Run 05:29
       removed 43. The first repair pass disables only ``CLK`` to ``SI``, so functional loads on a net shared with
       an ``SI`` are repaired to 15 ps on their own. Release 1.1's buffers that served both kinds of load are not
       carried over, because every stage inserts its own.
     - low
     - None needed.
     - Sign-off's ``slack`` check at FF on the partition of run 05:29 once finished. The first pass of the clock stage
       found 1,610 hold endpoints and inserted 3,426 buffers (``4_1_cts.log`` lines 4079 and 4296).

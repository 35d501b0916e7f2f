# Holme-LBC

Holme-LBC is the flit-mode loopback checker of a PCIe 6.0 protocol tester, built in ASAP7 for 1.0 GHz. The tester's
x16 port is bifurcated into four x4 links at 64 GT/s, and each link has one checker partition, `link_checker`. The
partition sends generated idle and payload flits (pseudo-random payload, 8-byte CRC, three-way interleaved FEC) to the
transmit PHY. On receive it regenerates the expected flit, corrects one byte per interleave, checks the CRC and holds
every byte against its expected, raw and corrected copies, for its counters and error log. The partition is hardened
once and placed four times in the top level, `holme_lbc`, which merges the four links' flit records into a timestamped
event history and per-link histograms. A register ring on its own 100 MHz clock runs through all five levels.

![link_checker routed](doc/img/link_checker.png)

*`link_checker` routed, run "link_checker 07:31" (release 1.3; 125.93 x 163.11 um, made by `make pictures`). The two
raw-beat banks stand in the centre with their pins facing east, the error log in the south-west corner, and receive
enters on the west.*

![holme_lbc column](doc/img/holme_lbc_column.png) ![holme_lbc strip](doc/img/holme_lbc_strip.png)

*`holme_lbc` from the final database of run "holme_lbc 09:27" (release 1.3) with the power grid and wiring hidden, whole
and as a close-up of the south 60 um (made by `make pictures`). The four partitions stand in their column over the strip
and its three SRAMs. Orange dots are channel repeaters, yellow the core clock spine and its taps (east margin), magenta
the ring spine and its taps (west margin), and cyan boxes the spare clusters.*

![link_checker spares](doc/img/link_checker_spares.png) ![holme_lbc spares](doc/img/holme_lbc_spares.png)

*The spare clusters of `link_checker` and `holme_lbc` in cyan boxes, over the final layouts of runs "link_checker
07:31" and "holme_lbc 09:27" (release 1.3) up to M4, dimmed (made by `make pictures`).*

## Release 1.3

Both levels are signed off. Release 1.3 is the clean rebuild of commit bb1b603, with the commits brought into the clone
while it ran up to e24729e (`runs/release_1.3.rst`): runs "link_checker 07:31" and "holme_lbc 09:27", `SIGNOFF PASS`
with `--record` (28 and 29 checks) and with `--release` (29 and 30 checks). Its views and sign-off runs make up the
hand-off package (`make handoff`, `doc/integration.rst`). Release 1.3 does the following:

* The expected generator is held unlocked while `CTRL.check_enable` is 0. Checking resumes unlocked and relocks from
  the received flits, with no lock loss and no errored byte on clean traffic (bench run `check_pause`).
* The record queue pairs consecutive byte records across beats, so the error log holds 512 records. A lone record waits
  for the next one and is written alone once `log_freeze` is set. A memory clear or BIST run empties the queue (bench
  run `records`).
* Sign-off's power check, and its IR check with it, take the workload run's line-rate window, the peak workload. The
  partition draws 49.39 mW there, against 42.05 mW over the whole run (estimates).
* The shift mode times `scan_en` into every scan enable pin against both shift clocks. `test_mode` and both resets are
  held as constants there, since the tester sets them before the first shift and holds them to the end of the test.
* The top's signal nets are held to 48 pins from placement on, and the partition's ECO ends with a slew round on its
  new wires (an LVT driver and RVT buffers on a net within 5% of the slew limit).
* Scan chains are ordered down the clock tree, shift hops are repaired apart, and SLVT cells are swapped to LVT after
  the repairs wherever 20 ps of slack remains (*Power and area recovery* in `doc/implementation.rst`).

Power and IR figures rest on the SRAMs' typical views and the specification's SRAM power, so they are estimates. One
figure of the own checks misses the flow's own margin, and `signoff/pending` lists it (see *Targets and results*).

| figure | release 1.1 | release 1.3 | target |
|---|---|---|---|
| setup at SS, func, partition / top | +61.9 / +51.7 ps | +27.8 / +34.2 ps | at least 0 |
| hold at FF, partition / top | +3.9 / +7.4 ps | +6.0 / +8.1 ps | at least 0 |
| worst slew at SS, partition / top | 0.309 / 0.317 ns | 0.296 / 0.267 ns | at most 0.32 ns |
| IR drop, VSS / VDD, partition | 0.70 / 0.56% (whole run) | 0.48 / 0.51% (peak) | 0.8% share |
| IR drop, VSS / VDD, top | 1.39 / 1.37% (whole run) | 1.41 / 1.39% (peak) | 1.6% share |
| IR at the instances, 1.25 x power | VDD 1.55 to 1.80%, VSS 1.97 to 2.20% (whole run) | VDD 1.63 to 1.92%, VSS 1.88 to 2.14% (peak) | 3% |
| power at TT, partition / chip | 42.54 / 192.0 mW (whole run) | 49.39 / 221.7 mW (peak) | |
| placed cells, partition / top | 53,335 / 14,689 | 49,559 / 14,620 | |
| cell area, partition / top | 7,567.7 / 1,944.7 um2 | 7,315.0 / 1,937.9 um2 | |
| scan-hop hold buffers, partition / top | 2,876 / 271 | 45 / 9 | |
| SLVT share, partition / top | 8.21 / 5.78% | 0.13 / 0.05% | at most 25% |
| flat hold at FF across the partitions' edges | +6.2 ps | +14.7 ps (listed) | at least 15 ps (flow) |

## Release 1.2

Release 1.2 was not made. Its rebuild signed off the partition, but the top failed on slew and setup, both from a fanout
split in its ECO that judged its new nets without parasitics (`runs/release_1.2.rst`). Its development runs and the
release 1.1 baseline that they were measured against are in `runs/recovery_1.2.rst` and `runs/baseline_1.1.rst`.

## Release 1.1

Both levels were signed off. Release 1.1 is the clean rebuild of commit b804445 (records in 904cf01 and db1af3e): a fresh
clone, built by `make signoff SIGNOFF_FLAGS=--record` into an empty build folder, then `signoff run --release` on each
level. Its runs are "link_checker 22:08" (the partition, its ECO and views) and "holme_lbc 00:59" (the top on those
views, with its ECO). The build stopped twice on faults in steps that no run had used before, the partition ECO's second
slew repair (RSZ-0074) and 44 slew pins at the routed top; each was fixed in its own commit (ed7753a, b804445), and the
clone was brought forward and resumed from the stage that changed. `runs/release_1.1.rst` records the rebuild, and
`runs/signoff.csv` the figures that sign-off compares a release with. Against release 1.0, both levels carry spare cells
for metal-only changes, the top's registers are balanced to the partitions at both corners, the partition repairs its
port paths to 45 ps of hold for flat timing, the top has an ECO stage on its routed database, and new own checks
simulate the whole chip as netlists and run memory BIST on SRAMs with planted faults. SRAM views are typical only, so
every figure that touches an SRAM (slack into and out of the banks and the log, power, IR drop) is an estimate.

## Release 1.0

Release 1.0 is the clean rebuild of commit 167625b (runs "link_checker 04:33" and "holme_lbc 06:37",
`runs/release_1.0.rst`), and stays buildable from that commit. Its figures were: setup +46.6 and +60.1 ps at SS, hold
+5.1 and +11.9 ps at FF, flat hold +2.1 ps at FF.

## Targets and results

Release 1.3, runs "link_checker 07:31" and "holme_lbc 09:27".

| target | specification | `link_checker` (run 07:31) | `holme_lbc` (run 09:27) |
|---|---|---|---|
| line rate, peak workload | 100% | 100% (bench `workload`) | 100% (bench `workload`, four links) |
| latency, rx to cor pins | at most 16 cycles, equal for every flit | 14 cycles, spread 0 | 14 cycles, spread 0 |
| setup slack at SS, 1.0 GHz, 5% OCV | at least 0 | +27.8 ps (func), +775.4 ps (shift) | +34.2 ps (func), +789.5 ps (shift) |
| hold slack at SS and FF | at least 0 | +31.0 ps (SS), +6.0 ps (FF) | +28.8 ps (SS), +8.1 ps (FF) |
| clock at port registers | within 50 ps of the mean | 34.1 ps | 25.5 ps |
| clock slew | at most 60 ps | 30.9 ps | 48.1 ps |
| slew and capacitance | Liberty's limits | pass (worst slew 0.296 ns at SS, limit 0.32) | pass (worst slew 0.267 ns at SS) |
| cells | about 24,000 and 11,000 own (estimates) | 43,089 synthesised, 49,559 placed | 9,734 own synthesised, 14,620 own placed |
| outline | die at most 20,750 and 110,000 um2 | 125.93 x 163.11 um (20,540 um2), height 1.30 x width | 146.34 x 743.58 um (108,815 um2) |
| channels between partitions | at most 12 um | not applicable | 9.69 um (`TOP_PLAN`) |
| routing | no violation, DRC and LVS clean | 0 router markers, DRC and LVS pass | 0 router markers, DRC and LVS pass |
| static IR drop per rail | 3% at 1.25 x peak power, shared as 0.8% / 1.6% at peak power | VSS 0.48%, VDD 0.51% (estimate) | VSS 1.41%, VDD 1.39% (estimate) |
| IR at the four instances, both levels added | 3% at 1.25 x peak power | not applicable | VDD 1.63 to 1.92%, VSS 1.88 to 2.14% (`scripts/ir_instances.py`, estimate) |
| flat timing across both levels | at least 0 | not applicable | setup +21.2 ps (func) and +775.4 ps (shift) at SS; hold +21.6 ps at SS and +6.0 ps at FF (inside the partition); across the partitions' edges +14.7 ps at FF, short of the flow's 15 ps (listed) (`scripts/flat_timing.py`) |
| SLVT share | at most 25% | 0.13% (`scripts/vt_share.py`) | 0.05% |
| spare cells | | 36 clusters, 540 spares and 72 ties; every row point within 27.6 um of each type | 12 clusters, 180 spares and 24 ties |
| power, peak workload | | 49.4 mW at TT (estimate) | 221.7 mW with the four partitions at TT (estimate) |
| sign-off | SIGNOFF PASS | PASS: 28 checks recorded, 29 with `--release` | PASS: 29 checks recorded, 30 with `--release` |

The own checks (`make checks`: four-state simulation of RTL and both netlists, scan shift through 9 and 39 chains,
SLVT share, flat timing, IR at each instance, channels, spare cells, BIST with planted faults in 58 runs, whole-chip
netlist simulation in 36 runs) and the partition bench at 2, 3 and 4 records a beat pass on these runs, but for one
figure of flat timing. Hold across the partitions' edges reads +14.7 ps at FF on the top's `scan_in[34]` into
`u_link3`'s chain head, 0.3 ps short of the flow's own 15 ps margin (sign-off asks for 0). The top's hold round across
the edges leaves the scan ports out, because its buffers broke their setup at SS in an earlier run. The miss is the one
row of `signoff/pending`, under the project's own key `flat_timing`.

## RTL freeze

The RTL was frozen at commit ead4819 and is frozen again at e817346. Between the two, the partition's RTL changed for
two receive-side repairs alone (fc85c99: the generator held unlocked while checking is off, and records paired across
beats in the error log; e817346: the record queue's depth at two records a beat). The frozen outlines are pinned as
coordinates in both levels' flow settings, and the locked limits hold the die area of each level.

| level | synthesised cells | placed cells | cell area | macro area | core | die |
|---|---|---|---|---|---|---|
| `link_checker` | 43,089 | 49,559 | 7,315 um2 | 4,517 um2 (3 SRAMs) | 19,934 um2 | 125.93 x 163.11 um |
| `holme_lbc` (own) | 9,734 | 14,620 | 1,938 um2 | 4 partitions and 3 SRAMs | 106,900 um2 | 146.34 x 743.58 um |

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macros/` holds the models of the three SRAM types |
| `tb/` | the self-checking testbenches of both levels and their flit library |
| `model/`, `tests/` | the Python reference model and its tests |
| `constraints/` | SDC of both levels by mode (`func`, `shift`) |
| `flow/` | the flow scripts: `flow/lib/` for both levels, `flow/<level>/` for setup, floorplan, pins, grid, clock and ECO |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | the project's own checks and generators |
| `doc/` | specification, interface, implementation, power grid, integration notes and design review |
| `runs/` | the run table, records of the runs that decided something, and the sign-off figures |

## Tools

The build needs these tools on the path, as installed on the implementation machine:

- `signoff`, the sign-off command. Only its `SIGNOFF PASS` counts as signed off.
- OpenROAD-flow-scripts in `$FLOW_HOME` (default `/opt/orfs/flow`) with its ASAP7 platform, OpenROAD and Yosys with
  the slang front end.
- Icarus Verilog 13 for the own four-state and scan simulations, Verilator 5 for the whole-chip netlist simulation and
  the BIST fault runs, and OpenSTA (`sta`) for flat timing.
- Python 3.11 with pytest for the model's tests. OpenROAD's Python (`openroad -python`, with NumPy) runs the spare-cell
  check, and OpenROAD's GUI without a display (`QT_QPA_PLATFORM=offscreen`) and ImageMagick's `convert` make the
  layout pictures.

## Test command

    make test

CI runs it through `.ci/run`, which first installs pytest. It runs the model's tests, `signoff lock`, and, side by side,
`signoff run --only lock,design,bench,coverage,mutants` on both levels and the partition's flow through placement. The
flow part fails on an unconstrained endpoint, an SDC name that matches nothing, an illegal macro or an unconnected
supply (`flow/lib/ci_checks.tcl`), and `scripts/check_floorplan.py` holds the placed partition to its floorplan and
scan targets. Last, `signoff run --early` checks the placed partition and the synthesised top.

## Building

| command | result |
|---|---|
| `make link_checker-route`, `make holme_lbc-final` | one level through a flow stage (ORFS results under `build/<level>/`) |
| `make link_checker-eco` | the partition's ECO round and slew round on its routed database |
| `make views` | the hand-off views of both levels in `build/<level>/views/` |
| `make handoff` | the hand-off package of both levels in `build/handoff/`, with its manifest |
| `make signoff` | both levels from a clean checkout to GDS and views, `signoff run` on each, then the own checks; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make cell-purpose` | every placed cell of both levels by purpose and hold-buffer path class, in `build/cells/` |
| `make power-groups` | power by group over the whole workload run, its line-rate window and with idle flits (partition) and in the line-rate window (top's own cells), in `build/power/`; estimates |
| `make checks` | the own checks alone: four-state simulation, scan shift, SLVT share, flat timing, IR at each instance |
| `make check-records-per-beat` | the partition bench with 2, 3 and 4 records a beat |
| `make check-chip-netlist` | the top bench on the final netlists of both levels (the partition's in all four places) in Verilator, every run from sign-off's four starts; `make check-chip-netlist-case` must fail on a partition netlist with one `cor_data` bit inverted |
| `make check-bist-faults` | memory BIST from the ring with one planted fault at a time (stuck-at, transition, coupling, address decoder) in each SRAM type, on the RTL and the final netlists; `make check-bist-faults-case` must fail it on a controller whose fail bit is never set |

Every partition run uses eight threads and every top run six (`NUM_CORES`, `TOP_CORES`), so results repeat exactly; the
release 1.0 rebuild repeated the partition's run 23:37 and the top's run 04:53 figure for figure. `build/` is created by
the build and is not part of the repository.

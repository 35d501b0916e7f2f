# Holme-LBC

Holme-LBC is the flit-mode loopback checker of a PCIe 6.0 protocol tester, built in ASAP7 for 1.0 GHz. The tester's
x16 port is bifurcated into four x4 links at 64 GT/s, and each link has one checker partition, `link_checker`. The
partition sends generated idle and payload flits (pseudo-random payload, 8-byte CRC, three-way interleaved FEC) to the
transmit PHY. On receive it regenerates the expected flit, corrects one byte per interleave, checks the CRC and holds
every byte against its expected, raw and corrected copies, for its counters and error log. The partition is hardened
once and placed four times in the top level, `holme_lbc`, which merges the four links' flit records into a timestamped
event history and per-link histograms. A register ring on its own 100 MHz clock runs through all five levels.

![link_checker routed](doc/img/link_checker.png)

*`link_checker` routed, run "link_checker 16:46" (125.93 x 163.11 um, made by `make pictures`). The two
raw-beat banks stand in the centre with their pins facing east, the error log in the south-west corner, and receive
enters on the west.*

![holme_lbc column](doc/img/holme_lbc_column.png) ![holme_lbc strip](doc/img/holme_lbc_strip.png)

*`holme_lbc` from the final database of run "holme_lbc 00:59" (release 1.1) with the power grid and wiring hidden, whole
and as a close-up of the south 60 um (made by `make pictures`). The four partitions stand in their column over the strip
and its three SRAMs. Orange dots are channel repeaters, yellow the core clock spine and its taps (east margin), magenta
the ring spine and its taps (west margin), and cyan boxes the spare clusters.*

![link_checker spares](doc/img/link_checker_spares.png) ![holme_lbc spares](doc/img/holme_lbc_spares.png)

*The spare clusters of `link_checker` and `holme_lbc` in cyan boxes, over the final layouts of runs "link_checker
22:08" and "holme_lbc 00:59" (release 1.1) up to M4, dimmed (made by `make pictures`).*

## Release 1.2, in development

Release 1.2 recovers power and area at their causes and closes the margins that release 1.1 left open (implementation
notes, *Power and area recovery*). Its flow ran first as development runs, "link_checker 06:08" and "holme_lbc 07:06"
(`runs/recovery_1.2.rst`), measured against the release 1.1 baseline (`runs/baseline_1.1.rst`). The clean rebuild of
release 1.2 (`runs/release_1.2.rst`) has signed off the partition: run "link_checker 14:02" passes its record run
(commit 9eb4b75) and its release run (`SIGNOFF PASS`, 29 checks), with 43 scan-hop hold buffers (release 1.1: 2,876),
hold +7.1 ps at FF, worst slew 0.268 ns and SLVT 0.04%. The top of the same rebuild, run "holme_lbc 16:19", failed
sign-off on `electrical` (1,382 pins over the slew limit at SS) and `slack` (-47.1 ps at SS), both from a fanout split
in its ECO that judged its new nets without parasitics; the split has been taken out, and the top must run again.
Release 1.1 therefore remains the chip's signed-off release, and `signoff/pending` lists the top's misses. The table
below is from the development runs.

| figure | release 1.1 | development runs | target |
|---|---|---|---|
| scan-hop hold buffers, partition / top | 2,876 / 271 | 153 / 3 | at most 287 / 27 |
| hold buffers, partition / top | 9,158 / 936 | 5,904 / 773 | |
| placed cells, partition / top | 53,335 / 14,689 | 50,074 / 14,535 | |
| cell area, partition / top | 7,567.7 / 1,944.7 um2 | 7,330.2 / 1,934.1 um2 | |
| SLVT share, partition / top | 8.21% / 5.78% | 0.02% / 0.12% | under 7% / 5% |
| partition power, line-rate window / idle flits (estimate) | 50.01 / 37.37 mW | 49.09 / 37.10 mW | |
| partition hold at FF (sign-off) | +3.9 ps | +8.7 ps | at least 5 ps |
| partition worst slew at SS | 0.309 ns | 0.273 ns | at most 0.310 ns |
| partition setup at SS, func (sign-off) | +61.9 ps | +42.8 ps | at least 0 |
| top setup at SS, func / hold at FF (sign-off) | +51.7 / +7.4 ps | -16.0 / +9.1 ps | at least 0 |
| top worst slew at SS | 0.317 ns | 0.282 ns | at most 0.310 ns |
| flat hold at FF into / out of the partitions | +6.2 / +13.3 ps | +16.2 / +32.2 ps | at least 15 ps |
| flat setup at SS into the partitions | +19.1 ps (all paths) | -35.2 ps | at least 0 |

The development runs meet every target of the release but one. The top's round across the partitions' edges put three
hold buffers on each of four scan port paths that pass straight from the top's `scan_in` ports into a partition, and
their setup at SS fails by up to 16.0 ps at the top (-35.2 ps flat). The round now leaves the scan ports out, as the
partition's own round leaves out its test controls; that change has not run yet, and the pending list holds the miss.
The partition passes every sign-off check but `record`, which compares with release 1.1's figures. Power figures rest on
the SRAMs' typical views and the specification's SRAM power, so they are estimates.


## Release 1.1

Both levels are signed off. Release 1.1 is the clean rebuild of commit b804445 (records in 904cf01 and db1af3e): a fresh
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

Release 1.1, runs "link_checker 22:08" and "holme_lbc 00:59".

| target | specification | `link_checker` (run 22:08) | `holme_lbc` (run 00:59) |
|---|---|---|---|
| line rate, peak workload | 100% | 100% (bench `workload`) | 100% (bench `workload`, four links) |
| latency, rx to cor pins | at most 16 cycles, equal for every flit | 14 cycles, spread 0 | 14 cycles, spread 0 |
| setup slack at SS, 1.0 GHz, 5% OCV | at least 0 | +61.9 ps (func), +37.8 ps (shift) | +51.7 ps (func), +445.9 ps (shift) |
| hold slack at SS and FF | at least 0 | +21.3 ps (SS), +3.9 ps (FF) | +29.5 ps (SS), +7.4 ps (FF) |
| clock at port registers | within 50 ps of the mean | 35.2 ps | 14.4 ps |
| clock slew | at most 60 ps | 37.3 ps | 38.0 ps |
| slew and capacitance | Liberty's limits | pass (worst slew 0.309 ns at SS, limit 0.32) | pass (worst slew 0.317 ns at SS) |
| cells | about 24,000 and 11,000 own (estimates) | 42,708 synthesised, 53,335 placed | 9,734 own synthesised, 14,689 own placed |
| outline | die at most 20,750 and 110,000 um2 | 125.93 x 163.11 um (20,540 um2), height 1.30 x width | 146.34 x 743.58 um (108,815 um2) |
| channels between partitions | at most 12 um | not applicable | 9.69 um (`TOP_PLAN`) |
| routing | no violation, DRC and LVS clean | 0 router markers, DRC and LVS pass | 0 router markers, DRC and LVS pass |
| static IR drop per rail | 3% at 1.25 x workload power, shared as 0.8% / 1.6% at workload power | VSS 0.70%, VDD 0.56% (estimate) | VSS 1.39%, VDD 1.37% (estimate) |
| IR at the four instances, both levels added | 3% at 1.25 x workload power | not applicable | VDD 1.55 to 1.80%, VSS 1.97 to 2.20% (`scripts/ir_instances.py`, estimate) |
| flat timing across both levels | at least 0 | not applicable | setup +19.1 ps (func) and +18.8 ps (shift) at SS; hold +21.3 ps at SS and +3.9 ps at FF (inside the partition; cross-level +6.2 ps, `runs/release_1.1.rst`) (`scripts/flat_timing.py`) |
| SLVT share | at most 25% | 8.2% (`scripts/vt_share.py`) | 5.8% |
| spare cells | | 36 clusters, 540 spares and 72 ties; every row point within 27.6 um of each type | 12 clusters, 180 spares and 24 ties |
| power, workload | | 42.5 mW at TT (estimate) | 192.0 mW with the four partitions at TT (estimate) |
| sign-off | SIGNOFF PASS | PASS: 27 checks recorded, 29 with `--release` | PASS: 28 checks recorded, 30 with `--release` |

The own checks (`make checks`: four-state simulation of RTL and both netlists, scan shift through 9 and 39 chains,
SLVT share, flat timing, IR at each instance, channels, spare cells, BIST with planted faults, whole-chip netlist
simulation) pass on these runs. `signoff/pending` is empty.

## RTL freeze

The RTL is frozen at commit ead4819. The runs above called for no RTL change: every change since is in the flow, the
clock trees, the grid, the ECO and the benches. The frozen outlines are pinned as coordinates in both levels' flow
settings, and the locked limits hold the die area of each level.

| level | synthesised cells | placed cells | cell area | macro area | core | die |
|---|---|---|---|---|---|---|
| `link_checker` | 42,708 | 53,335 | 7,568 um2 | 4,517 um2 (3 SRAMs) | 19,934 um2 | 125.93 x 163.11 um |
| `holme_lbc` (own) | 9,734 | 14,689 | 1,945 um2 | 4 partitions and 3 SRAMs | 106,900 um2 | 146.34 x 743.58 um |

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
| `make link_checker-eco` | the partition's ECO round on its routed database |
| `make views` | the hand-off views of both levels in `build/<level>/views/` |
| `make handoff` | the hand-off package of both levels in `build/handoff/`, with its manifest |
| `make signoff` | both levels from a clean checkout to GDS and views, `signoff run` on each, then the own checks; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make cell-purpose` | every placed cell of both levels by purpose and hold-buffer path class, in `build/cells/` |
| `make power-groups` | power by group at the workload, the line-rate window and with idle flits (partition) and at the workload (top's own cells), in `build/power/`; estimates |
| `make checks` | the own checks alone: four-state simulation, scan shift, SLVT share, flat timing, IR at each instance |
| `make check-records-per-beat` | the partition bench with 3 and 4 records a beat |
| `make check-chip-netlist` | the top bench on the final netlists of both levels (the partition's in all four places) in Verilator, every run from sign-off's four starts; `make check-chip-netlist-case` must fail on a partition netlist with one `cor_data` bit inverted |
| `make check-bist-faults` | memory BIST from the ring with one planted fault at a time (stuck-at, transition, coupling, address decoder) in each SRAM type, on the RTL and the final netlists; `make check-bist-faults-case` must fail it on a controller whose fail bit is never set |

Every partition run uses eight threads and every top run six (`NUM_CORES`, `TOP_CORES`), so results repeat exactly; the
release 1.0 rebuild repeated the partition's run 23:37 and the top's run 04:53 figure for figure. `build/` is created by
the build and is not part of the repository.

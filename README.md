# Holme-LBC

Holme-LBC is the flit-mode loopback checker of a PCIe 6.0 protocol tester, built in ASAP7 for 1.0 GHz. The tester's
x16 port is bifurcated into four x4 links at 64 GT/s, and each link has one checker partition, `link_checker`. The
partition sends generated idle and payload flits (pseudo-random payload, 8-byte CRC, three-way interleaved FEC) to the
transmit PHY. On receive it regenerates the expected flit, corrects one byte per interleave, checks the CRC and holds
every byte against its expected, raw and corrected copies, for its counters and error log. The partition is hardened
once and placed four times in the top level, `holme_lbc`, which merges the four links' flit records into a timestamped
event history and per-link histograms. A register ring on its own 100 MHz clock runs through all five levels.

![link_checker routed](doc/img/link_checker.png)

*`link_checker` routed, run "link_checker 23:37" (125.93 x 163.11 um, made by `make pictures`). The two raw-beat banks
stand in the centre with their pins facing east, the error log in the south-west corner, and receive enters on the
west.*

## Targets and results

The partition is signed off: run "link_checker 23:37" gave SIGNOFF PASS. The top is not signed off: run "holme_lbc
02:19", built on that partition's views, fails the IR share and the slew limit. Both runs are at commit 52c4a91 and are
named by the time they started; `runs/runs.csv` lists every run and `runs/signoff.csv` the figures of both sign-offs.
SRAM views are typical only, so every figure that touches an SRAM (slack into and out of the banks and the log, power,
IR drop) is an estimate.

| target | specification | `link_checker` (run 23:37) | `holme_lbc` (run 02:19) |
|---|---|---|---|
| line rate, peak workload | 100% | 100% (bench `workload`) | 100% (bench `workload`, four links) |
| latency, rx to cor pins | at most 16 cycles, equal for every flit | 14 cycles, spread 0 | 14 cycles, spread 0 |
| setup slack at SS, 1.0 GHz, 5% OCV | at least 0 | +46.6 ps | +44.7 ps |
| hold slack at SS and FF | at least 0 | +5.1 ps (FF) | +13.5 ps (FF) |
| clock at port registers | within 50 ps of the mean | 38.2 ps | 14.2 ps |
| clock slew | at most 60 ps | 37.3 ps | 38.3 ps |
| slew and capacitance | Liberty's limits | pass | 47 pins up to 0.349 ns at SS (limit 0.32) |
| cells | about 24,000 and 11,000 own (estimates) | 42,708 synthesised, 50,945 placed | 9,734 own synthesised, 15,307 own placed |
| outline | die at most 20,750 and 110,000 um2 | 125.93 x 163.11 um (20,540 um2), height 1.30 x width | 146.34 x 743.58 um (108,815 um2) |
| channels between partitions | at most 12 um | not applicable | 9.69 um (`TOP_PLAN`) |
| routing | no violation, DRC and LVS clean | 0 router markers, DRC and LVS pass | 0 router markers, DRC and LVS pass |
| static IR drop per rail | 3% at 1.25 x workload power, shared as 0.8% / 1.6% at workload power | 0.62% (estimate) | VSS 1.66%, VDD 1.70% of 1.6% (estimate) |
| IR at the four instances, both levels added | 3% at 1.25 x workload power | not applicable | VDD 1.49 to 1.92%, VSS 2.25 to 2.51% (`scripts/ir_instances.py`, estimate) |
| flat timing across both levels | at least 0 | not applicable | setup +38.0 ps (func) and +27.8 ps (shift) at SS, hold +2.0 ps at FF (`scripts/flat_timing.py`) |
| SLVT share | at most 25% | 8.6% (`scripts/vt_share.py`) | 5.6% |
| power, workload | | 42.0 mW at TT (estimate) | 189.7 mW with the four partitions at TT (estimate) |
| sign-off | SIGNOFF PASS | PASS, 28 checks | FAIL: ir, electrical; 24 checks pass |

The own checks (`make checks`: four-state simulation of RTL and both netlists, scan shift through 9 and 39 chains,
SLVT share, flat timing, IR at each instance, channels) pass on these runs. The design is not signed off. Each open
item stands in `signoff/pending` with its figure and reason. The top's slew
misses are scan and logic connections between the receivers' entry registers, whose cause has not been read. The IR
miss appeared once sign-off drew the partitions' own power through the top's grid, which it does once their run
passes; the grid of run "holme_lbc F14" read 1.47% and 1.50% without it.

## RTL freeze

The RTL is frozen at commit ead4819. The runs above called for no RTL change: every change since is in the flow, the
clock trees, the grid, the ECO and the benches. The frozen outlines are pinned as coordinates in both levels' flow
settings, and the locked limits hold the die area of each level.

| level | synthesised cells | placed cells | cell area | macro area | core | die |
|---|---|---|---|---|---|---|
| `link_checker` | 42,708 | 50,945 | 7,364 um2 | 4,517 um2 (3 SRAMs) | 19,934 um2 | 125.93 x 163.11 um |
| `holme_lbc` (own) | 9,734 | 15,307 | 1,973 um2 | 4 partitions and 3 SRAMs | 106,900 um2 | 146.34 x 743.58 um |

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
- Icarus Verilog 13 for the own four-state and scan simulations, and OpenSTA (`sta`) for flat timing.
- Python 3.11 with pytest for the model's tests, and KLayout's Python module for the layout picture.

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
| `make signoff` | both levels from a clean checkout to GDS and views, `signoff run` on each, then the own checks |
| `make checks` | the own checks alone: four-state simulation, scan shift, SLVT share, flat timing, IR at each instance |
| `make check-records-per-beat` | the partition bench with 3 and 4 records a beat |

Every flow run uses eight threads (`NUM_CORES`), so results repeat exactly. `build/` is created by the build and is not
part of the repository.

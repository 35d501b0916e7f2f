# Holme-LBC

Holme-LBC is the flit-mode loopback checker of a PCIe 6.0 protocol tester, built in ASAP7 for 1.0 GHz. The tester's
x16 port is bifurcated into four x4 links at 64 GT/s, and each link has one checker partition, `link_checker`. The
partition sends generated idle and payload flits (pseudo-random payload, 8-byte CRC, three-way interleaved FEC) to the
transmit PHY. On receive it regenerates the expected flit, corrects one byte per interleave, checks the CRC and holds
every byte against its expected, raw and corrected copies, for its counters and error log. The partition is hardened
once and placed four times in the top level, `holme_lbc`, which merges the four links' flit records into a timestamped
event history and per-link histograms. A register ring on its own 100 MHz clock runs through all five levels.

![link_checker routed](doc/img/link_checker.png)

*`link_checker` routed, run "link_checker 16:32" (125.93 x 163.11 um, made by `make pictures`). The two raw-beat banks
stand in the centre with their pins facing east, the error log in the south-west corner, and receive enters on the
west.*

## Targets and results

Figures of the partition come from the sign-off of run "link_checker 16:32" (commit 622cb69), the layout that the views
and the top use, and those of the top from the sign-off of run "holme_lbc F6" (commit ead4819). SRAM views are typical
only, so every figure that touches an SRAM (slack into and out of the banks and the log, power, IR drop) is an estimate.
Runs are named by the time they started; `runs/runs.csv` lists them.

| target | specification | `link_checker` | `holme_lbc` |
|---|---|---|---|
| line rate, peak workload | 100% | 100% (bench `workload`) | 100% (bench `workload`, four links) |
| latency, rx to cor pins | at most 16 cycles, equal for every flit | 14 cycles, spread 0 | 14 cycles, spread 0 |
| setup slack at SS, 1.0 GHz, 5% OCV | at least 0 | -4.3 ps (one output port register) | -16.0 ps (`u_link0/log_ready`) |
| hold slack at SS and FF | at least 0 | -4.9 ps (5 endpoints into a raw-beat bank) | -25.2 ps (2 ring-clock scan inputs) |
| clock at port registers | within 50 ps of the mean | 56.4 ps (9 of 895 registers) | clock slew 78 ps at 19 pins (limit 60) |
| slew and capacitance | Liberty's limits | 15 pins up to 0.337 ns (limit 0.32) | 39 pins up to 0.400 ns |
| cells | about 24,000 and 11,000 own (estimates) | 42,708 synthesised, 51,625 placed | 9,734 own synthesised, 14,782 own placed |
| utilisation, aspect | 53% start, height 1.3 x width | 55.8% placed, 1.30 | not applicable |
| outline | | die 125.93 x 163.11 um, core 19,934 um2, macros 4,517 um2, cells 7,411 um2 | die 146.34 x 743.58 um |
| channels between partitions | at most 12 um | not applicable | 9.69 um (`TOP_PLAN`) |
| routing | no violation, DRC and LVS clean | 0 router markers, DRC and LVS pass | 0 router markers, DRC and LVS pass |
| static IR drop per rail | 3% at 1.25 x workload power, shared as 0.8% / 1.6% at workload power | 0.46% of 0.8% (estimate) | VSS 2.68%, VDD 1.70% of 1.6% (estimate); 0.58 to 0.69% at 1.25 x power, both levels added at the four instances (`scripts/ir_instances.py`) |
| SLVT share | at most 25% | 8.5% (`scripts/vt_share.py`) | 5.8% |
| power, workload | | 42.2 mW at TT (estimate) | 21.9 mW own at TT (estimate) |
| sign-off | SIGNOFF PASS | FAIL: slack, clocks, electrical; 25 checks pass | FAIL: slack, clocks, electrical, ir, gatesim, levels; 23 checks pass |

The design is not signed off. Open items, each with its figure and reason, are listed in `signoff/pending`. The ECO that
would clear the partition's misses (`make link_checker-eco`, record in `runs/partition_eco.rst`) does not route yet.

## RTL freeze

The RTL is frozen at commit ead4819. The runs above called for no RTL change: every open item is in the floorplan, the
clock trees, the grid or the ECO. From here on an RTL change needs a reason from a report, a review or a failing test,
and CI also runs coverage. The frozen outlines, from the frozen netlists:

| level | synthesised cells | placed cells | cell area | macro area | core | die |
|---|---|---|---|---|---|---|
| `link_checker` | 42,708 | 51,625 | 7,411 um2 | 4,517 um2 (3 SRAMs) | 19,934 um2 | 125.93 x 163.11 um |
| `holme_lbc` (own) | 9,734 | 14,782 | 1,940 um2 | 4 partitions and 3 SRAMs | 106,900 um2 | 146.34 x 743.58 um |

The outlines are not yet part of the locked limits, which this repository cannot change.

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
| `make views` | the hand-off views of both levels in `build/<level>/views/` |
| `make signoff` | both levels from a clean checkout to GDS and views, `signoff run` on each, then the own checks |
| `make checks` | the own checks alone: four-state simulation, scan shift, SLVT share, flat timing, IR at each instance |

Every flow run uses eight threads (`NUM_CORES`), so results repeat exactly. `build/` is created by the build and is not
part of the repository.

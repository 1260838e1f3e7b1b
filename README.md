# Hit readout engine

The hit readout engine is the part of a barrel RPC coincidence-matrix trigger
ASIC that samples the strip levels of four chamber layers, tags each hit with
its crossing number and fine time, holds it for the trigger latency, and on
each accept ships one CRC-protected event frame to the off-detector readout.
It is implemented in IHP SG13G2 at 120.24 MHz as four copies of a hardened
lane (`hre_lane`) under a block top (`hre_top`) with 11 SRAMs.

![hre_top after routing](doc/images/hre_top_final.png)

*The routed block of release 1.2 (run R032): the four lanes, as hardened
blocks, along the south edge above one row of strip buffers; the top band
along the north edge with the coincidence SRAM at the centre and the
derandomizer pair flush with the north-east corner. Only the top's own wires
are drawn. The routed lane is in `doc/images/hre_lane_final.png`.*

## Status

Release 1.2 (commit 4055ee4) is **signed off**; its build and sign-off
inputs are those of commit 59fd3f7, at which the release runs were made. It is release 1.1 at
a quarter of its power: at the bench's sustained workload the block draws
46.11 mW against 161.5 mW (goal: at most 120 mW), and each lane 8.29 mW
against 35.40 mW. The ring SRAM of each lane is written and read only when a
slot is used, and 138 clock gates in each lane and 37 in the top stop the
banks that hold. The outline, floorplan, pins, constraints and what is seen
at the ports and registers are those of release 1.1. `make signoff` from a
clean checkout of 59fd3f7 gives `SIGNOFF PASS` for `hre_lane` (29 passed) and
for `hre_top` (30 passed, the power goal among them) in both modes at the
slow, typical and fast corners, and every own check passes (run R032);
`make handoff` reads every view back, and `signoff run signoff/NAME.toml
--release` passes for both levels in the same run. The pending list
(`signoff/pending`) is empty. The release notes, with the gain of each lever
and every RTL change since release 1.1, are in `doc/release.rst`.

Earlier releases rebuild from their commits with `make signoff`:

| Release | Commit | Rebuild |
|---|---|---|
| 1.1 | 35c65f6 | `git checkout 35c65f6 && make signoff` |
| 1.0 | a56cec0 | `git checkout a56cec0 && make signoff` |

Closed:

- Specification (`doc/plan.rst`, with the power derivation, the ring access
  scheme and the clock gating plan of release 1.2), interface
  (`doc/interface.rst`), review table (`doc/design_review.rst`, DR22 to DR25
  from the review of the ring access and clock gating) and integration notes
  (`doc/integration.rst`).
- RTL of every unit at full size with `STRIPS` = 48, reopened for release 1.2
  with the power report as its reason and frozen again.
- Reference model and self-checking testbench of `hre_top`: 12 bench entries,
  all passing on the RTL and on the synthesized and final netlists of both
  levels; coverage 99.7% of lines and 99.2% of branches in the lane, 99.0%
  and 98.4% in the block; mutant draws of 26 of 30 at both levels.
- Synthesis, scan, floorplan, power grid, placement, clock trees with the
  clock gates in them, routing, an ECO stage on the routed database, fill,
  GDS, lane views and hand-off views of both levels, driven by make.
- The project's own checks: flat timing in both modes, clock insertion and
  skew, sampling spread, reset release, channels and utilization, TopMetal2
  spacing, four-state reset, scan shift, strip-to-write latency, stale ring
  slots, stop-restart on the RTL and the final netlists, and the workload
  with late synchronizer bits.

Open: nothing is open against a target.

Known limitations are listed in `doc/release.rst`.

## Targets and measured results

Every figure of release 1.2 is from the whole sign-off of both levels and
the own checks in run R032 (commit 59fd3f7, `make signoff` from a clean
checkout, parasitics extracted by the sign-off command or, for the own
checks, by the flow and scaled by corner); the release 1.1 figures are from
run R023.

| Target | Specification | Release 1.2 (R032) | Release 1.1 (R023) |
|---|---|---|---|
| Block power, bench activity, typical corner | at most 120 mW (release 1.2 goal) | 46.11 mW; lane 8.29 mW | 161.5 mW; lane 35.40 mW |
| Power by group, block (lane) | | clock 3.67 (2.79), sequential 7.25 (4.37), combinational 0.79 (0.38), macros 34.40 (0.75), leakage 0.004 (0.005) mW | clock 5.29 (6.27), sequential 12.57 (18.94), combinational 0.78 (0.72), macros 142.87 (9.47), leakage 0.004 (0.005) mW |
| Die area and outline | about 2.5:1; block at most 5,000,000 um2 and 2.4:1 to 2.6:1 | 3,548.64 x 1,406.58 um, 4,991,446 um2, 2.52:1; lane 873.60 x 1,073.52 um | the same |
| Sustained accept rate | one accept per 120 core cycles, 24 hits per event | 120 cycles, 24 hits, 0 events lost | the same |
| Stop and restart, 5 times each domain and lane, 50,000 core cycles | 0 events lost or corrupted beyond those flagged | 0 on the RTL and on the final netlists, 5 seeds each | the same |
| Strip to pipeline write | at most 12 core cycles (99.8 ns) | 95.534 ns (11.49 cycles), RTL and final lane netlist | 95.534 ns |
| Setup, slow corner, 5% OCV, both modes | slack >= 0 | lane +0.377 ns, block +0.584 ns, flat +0.446 ns | +0.689, +1.003, +0.642 ns |
| Hold, slow and fast corners, both modes | slack >= 0 | lane +0.096 ns, block +0.143 ns, flat +0.093 ns; flat shift output hold +0.307 ns | +0.102, +0.100, +0.078 ns; +0.101 ns |
| Recovery and removal, slow corner | slack >= 0 | lane +0.377 / +0.443 ns, block +2.431 / +0.994 ns, flat +0.646 / +0.970 ns | lane +0.816 / +0.789, block +2.383 / +0.908, flat +0.978 / +0.899 ns |
| Recovery and removal, fast corner | slack >= 0 | lane +1.466 / +0.153 ns, block +3.440 / +0.341 ns, flat +2.582 / +0.327 ns | lane +1.620 / +0.269, block +3.389 / +0.319, flat +2.757 / +0.313 ns |
| Reset release on one edge in every region | each domain's release reaches all its flops in one cycle | every release flop reaches only its own region and all its registers; `make reset-release` | the same |
| `clk_lhc` insertion and skew, lanes and top | at most 5.1 ns and 0.7 ns | 3.103 and 0.489 ns (slow), 1.920 and 0.287 ns (typical), 1.239 and 0.181 ns (fast) | 3.321 and 0.270 ns (slow) |
| `clk_ro` insertion and skew | at most 2.7 ns and 0.5 ns | 1.345 and 0.035 ns (slow), 0.533 and 0.016 ns (fast) | 1.052 and 0.020 ns (slow) |
| Sampling spread within a lane | at most 0.4 ns | lanes 0 to 3: 0.199, 0.197, 0.196, 0.201 ns (slow); 0.078, 0.076, 0.077, 0.071 ns (fast) | at most 0.212 ns (slow) |
| Static IR drop | 1.5% per level (3% in all) | lane 0.043%, block 0.040% | lane 0.054%, block 0.049% |
| Lane utilization | 56% of the core less macros and halos | 55.7% | 55.9% |
| Channels between lanes | at most 30 um | 14.88 um | 14.88 um |
| TopMetal2 spacing (TM2.bR) | 5 um | no fault | no fault |
| DRC and LVS | clean | clean at both levels | clean |
| Coverage | 90% of lines and branches | lane 99.7% and 99.2%, block 99.0% and 98.4% | lane 99.6% and 99.4%, block 98.7% and 98.2% |
| Mutants | 85% of 30, 70% of 20 in control logic | lane 86.7% and 80%, block 86.7% and 70% | lane 90% and 90%, block 86.7% and 85% |
| Cells after routing | about 73,000 placed (the specification's estimate) | 93,954 (4 x 19,494 + 15,978) at `STRIPS` = 48 | 96,278 |

The runs are recorded in `runs/` with the commit of each; the sign-off
figures of each level are in `runs/signoff.csv`, and the power breakdown by
unit and register bank is in `runs/R028_power_1_2.txt` and
`runs/R032_power_1_2.txt`.

## Repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `hre_pkg`, wrappers (`common/`), lane units (`lane/`), top units (`top/`) |
| `tb/` | self-checking testbench of `hre_top` and its reference model |
| `tests/` | own test inputs (`cases/`), testbenches of the own checks, cell stand-ins, the stop-restart and late-synchronizer runs |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts, one per stage, per-level settings, corner factors, hand-off views |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `scripts/` | the project's own checks and layout reports |
| `signoff/` | sign-off configurations, locked limits, the pending list |
| `designs/` | design descriptions read by sign-off |
| `doc/` | specification (`plan.rst`), interface, review table, integration notes, release notes |
| `runs/` | run table, run records and the recorded sign-off figures |

## Building and testing

The tools needed are those listed in `tools/README.rst` (synthesis, layout,
simulation and equivalence), Verilator, KLayout and OpenROAD for the GDS
merge and pictures, and the `signoff` command, which is the project's
sign-off. Every output goes to `build/`, which may be a link to a cache
folder.

| Command | What it does |
|---|---|
| `make lane-final`, `make top-final` | synthesis through routing, ECO, fill, GDS and (for the lane) the views the top reads |
| `make own-checks` | the project's own checks on the final layouts |
| `make stop-restart`, `make stop-restart-netlist` | the stop-restart simulation on the RTL and on the final netlists |
| `make handoff` | the hand-off views of both levels, read back once |
| `make cell-breakdown`, `make worst-paths` | cells added by each layout stage, and the worst paths of each level |
| `make signoff` | rebuilds both levels, runs the whole sign-off of the lane, then of the top, then the own checks |
| `make ci` | everything CI runs |

The test command is `make ci`, which `.ci/run` calls. From a clean checkout
with an empty `HOME` it passed in 23 minutes at 59fd3f7, beside the release
run on the same machine (R032), and in 21 minutes at fe50952 alone. It runs the sign-off checks on the sources,
testbench, coverage and mutants of both levels (the block with its lanes
simulated from their RTL, since CI builds no final layout), the lane's flow
through global placement with its own checks, the equivalence of that
netlist with the RTL, the early sign-off of both levels, every bad-input
case of the own checks, which build the final layouts they edit, and the
workload with late synchronizer bits.

# Hit readout engine

The hit readout engine is the part of a barrel RPC coincidence-matrix trigger
ASIC that samples the strip levels of four chamber layers, tags each hit with
its crossing number and fine time, holds it for the trigger latency, and on
each accept ships one CRC-protected event frame to the off-detector readout.
It is implemented in IHP SG13G2 at 120.24 MHz as four copies of a hardened
lane (`hre_lane`) under a block top (`hre_top`) with 11 SRAMs.

![hre_top after routing](doc/images/hre_top_final.png)

*The routed block of release 1.3 (run R037), whose top is that of release
1.2: the four lanes, as hardened blocks, along the south edge above one row
of strip buffers; the top band along the north edge with the coincidence SRAM
at the centre and the derandomizer pair flush with the north-east corner.
Only the top's own wires are drawn. The routed lane of release 1.2 is in
`doc/images/hre_lane_final.png`, and the ECO'd lane with its new cells picked
out in `doc/images/hre_lane_eco_final.png`.*

## Status

Release 1.4 is in progress: the change of release 1.3 is now part of the RTL
and the testbench (`rtl/`, `tb/`), and both levels are built from them again
with spare cells, a new placement of the top and new hand-off views. Until
its release run, every figure below is that of release 1.3, which is commit
8f76bfc and rebuilds from it (`git checkout 8f76bfc && make signoff`, which
needs the RTL of release 1.2 in the lock); `make release-1.3` rebuilds its
final layouts in `build/release_1.3` from that commit.

Release 1.3 (commit 8f76bfc) is **signed off**; its build and sign-off inputs are
those of commit 7882431, at which the release runs were made (run R037). It is
release 1.2 with one change of function, made as an ECO on the routed lane:
a window that starts more than 7 crossings after its accept, which only an
accept for a future crossing can open, is closed at once, late and with no
records, instead of holding the lane's later fragments for up to about 1,780
crossings, and a window opened before a renumbering counter reset closes at
the first slot written after it (`doc/interface.rst`, sections Accepts and
windows and History marks). The RTL, testbench, scripts and databases of
release 1.2 are kept as they are; the change is a patch in `eco/` on copies
of the RTL and the testbench, and `flow/function_eco.tcl` adds its 67 cells
to the final lane of release 1.2 by query, with 35 repair buffers on the new
nets, no start cell moved, and 231 nets routed again. `make signoff` from a
clean checkout rebuilds both levels of release 1.2, applies the ECO, and
gives `SIGNOFF PASS` for `hre_lane_eco` (30 passed) and `hre_top_eco`
(30 passed) in both modes at the slow, typical and fast corners, with
every own check passing; `make handoff` writes every view from the ECO'd
databases and reads each one back, and `signoff run signoff/NAME.toml
--release` passes for both configurations. The release notes are in
`doc/release.rst`.

One item stands open in `signoff/pending`, a fault of the sign-off command
and not of the design: its power check weighs each clock-pin state of an SRAM
by the product of its enable pins' duties, which puts every SRAM low (the
ring at 0.71 mW against 2.44 mW from its accesses, run R035). `make
sram-power` stands in for those figures and gives the block 56.3 mW with the
SRAMs' enables in their joint states, within the goal of 120 mW.

Every power figure below is the sign-off's power check at the typical corner
(1.20 V, 25 C, the kit's typical Liberty for cells and SRAMs, extracted
parasitics) in `func`, on the bench's sustained workload (seed 1, the whole
run from power-on, the reset included). Its activity is each net's toggle
count and time high in a simulation of the final netlists without cell
delays, that of lane 0 for the lane, so glitches are left out and the block
counts each of its four lanes at the lane's figure. An SRAM's share is the
Liberty's energy for each state of its enables weighted as above.

Earlier releases rebuild from their commits:

| Release | Commit | Rebuild |
|---|---|---|
| 1.2 | 4055ee4 | `make signoff-1.2` here (its databases, configurations and sign-off), or `git checkout 4055ee4 && make signoff` |
| 1.1 | 35c65f6 | `git checkout 35c65f6 && make signoff` |
| 1.0 | a56cec0 | `git checkout a56cec0 && make signoff` |

A rebuild of release 1.1 or 1.0 beside the present lock fails only the lock
check, since the RTL of release 1.2 is now locked.

Closed:

- Specification (`doc/plan.rst`, with the bound on windows ahead of their
  accept and the derivation of the ECO), interface (`doc/interface.rst`),
  review table (`doc/design_review.rst`, DR26 to DR29 from the review of the
  window bound) and integration notes (`doc/integration.rst`).
- RTL of every unit at full size with `STRIPS` = 48, frozen at release 1.2;
  the change of release 1.3 is `eco/rtl.patch` on a copy.
- Reference model and self-checking testbench of `hre_top` with the patch
  `eco/tb.patch` (the bench entry `+test=future` and the tests of the mutant
  survivors): 12 sign-off runs, all passing on the patched RTL and on the
  synthesized and final netlists of both levels; coverage 99.7% of lines and
  99.2% of branches in the lane, 99.0% and 98.4% in the block; mutant draws
  of 26 of 30 and 19 of 20 in control logic at the lane and 26 of 30 and 16 of 20 at the block.
- Synthesis, scan, floorplan, power grid, placement, clock trees with the
  clock gates in them, routing, an ECO stage on the routed database, fill,
  GDS and lane views of release 1.2; the functional ECO of release 1.3 with
  its views and the block's GDS; hand-off views of both levels, driven by
  make.
- The project's own checks on the design that ships: flat timing in both
  modes, clock insertion and skew, sampling spread, reset release, channels
  and utilization, TopMetal2 spacing, four-state reset, scan shift,
  strip-to-write latency, stale ring slots, stop-restart on the RTL and the
  final netlists, the workload with late synchronizer bits, the rate
  counters' saturation and the SRAM power.

Open: the sign-off command's SRAM power figures (above); nothing is open
against a target.

Known limitations are listed in `doc/release.rst`.

## Targets and measured results

Every figure of release 1.3 is from the whole sign-off of both ECO
configurations and the own checks in run R037 (commit 7882431, `make signoff`
from a clean checkout, parasitics extracted by the sign-off command or, for
the own checks, by the flow and scaled by corner); the release 1.2 figures
are from run R032.

| Target | Specification | Release 1.3 (R037) | Release 1.2 (R032) |
|---|---|---|---|
| Block power, bench activity, typical corner | at most 120 mW (release 1.2 goal) | 46.16 mW; lane 8.30 mW (with the SRAMs in their joint states, `make sram-power`: 56.31 and 10.32 mW) | 46.11 mW; lane 8.29 mW |
| Windows ahead of their accept | held at most 7 crossings ahead (release 1.3) | `+test=future` passes; 415 errors on release 1.2 | held up to about 1,780 crossings |
| ECO of the lane | at most 134 cells added, none removed, resized or moved, at most 400 nets routed again | 102 added, 0, 0, 0; 231 nets | |
| Die area and outline | about 2.5:1; block at most 5,000,000 um2 and 2.4:1 to 2.6:1 | 3,548.64 x 1,406.58 um, 4,991,446 um2, 2.52:1; lane 873.60 x 1,073.52 um | the same |
| Sustained accept rate | one accept per 120 core cycles, 24 hits per event | 120 cycles, 24 hits, 0 events lost | the same |
| Stop and restart, 5 times each domain and lane, 50,000 core cycles | 0 events lost or corrupted beyond those flagged | 0 on the RTL and on the final netlists, 5 seeds each | the same |
| Strip to pipeline write | at most 12 core cycles (99.8 ns) | 95.534 ns (11.49 cycles), RTL and final lane netlist | 95.534 ns |
| Setup, slow corner, 5% OCV, both modes | slack >= 0 | lane +0.404 ns, block +0.584 ns, flat +0.446 ns | +0.377, +0.584, +0.446 ns |
| Hold, slow and fast corners, both modes | slack >= 0 | lane +0.096 ns, block +0.143 ns, flat +0.093 ns; flat shift output hold +0.299 ns | +0.096, +0.143, +0.093 ns; +0.307 ns |
| Recovery and removal, flat, slow and fast corners | slack >= 0 | +0.676 / +0.970 ns (slow), +2.594 / +0.327 ns (fast) | +0.646 / +0.970 ns, +2.582 / +0.327 ns |
| Reset release on one edge in every region | each domain's release reaches all its flops in one cycle | every release flop reaches only its own region and all its registers; `make reset-release` | the same |
| `clk_lhc` insertion and skew, lanes and top | at most 5.1 ns and 0.7 ns | 3.103 and 0.487 ns (slow), 1.239 and 0.180 ns (fast) | 3.103 and 0.489 ns (slow), 1.239 and 0.181 ns (fast) |
| `clk_ro` insertion and skew | at most 2.7 ns and 0.5 ns | 1.345 and 0.035 ns (slow) | 1.345 and 0.035 ns (slow) |
| Sampling spread within a lane | at most 0.4 ns | lanes 0 to 3: 0.199, 0.197, 0.196, 0.202 ns (slow); 0.078, 0.076, 0.077, 0.070 ns (fast) | 0.199, 0.197, 0.196, 0.201 ns (slow) |
| Static IR drop | 1.5% per level (3% in all) | lane 0.043%, block 0.040% | lane 0.043%, block 0.040% |
| Lane utilization | 56% of the core less macros and halos | 55.7% (the placement of release 1.2) | 55.7% |
| Channels between lanes | at most 30 um | 14.88 um | 14.88 um |
| TopMetal2 spacing (TM2.bR) | 5 um | no fault | no fault |
| DRC and LVS | clean | clean at both levels | clean |
| Coverage | 90% of lines and branches | lane 99.7% and 99.6%, block 99.0% and 98.5% | lane 99.7% and 99.2%, block 99.0% and 98.4% |
| Mutants | 85% of 30, 70% of 20 in control logic | lane 86.7% and 95%, block 86.7% and 80% | lane 86.7% and 80%, block 86.7% and 70% |
| Cells after routing | about 73,000 placed (the specification's estimate) | 94,362 (4 x 19,596 + 15,978) at `STRIPS` = 48 | 93,954 (4 x 19,494 + 15,978) |

The runs are recorded in `runs/` with the commit of each; the sign-off
figures of each configuration are in `runs/signoff.csv`.

## Repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `hre_pkg`, wrappers (`common/`), lane units (`lane/`), top units (`top/`) |
| `tb/` | self-checking testbench of `hre_top` and its reference model |
| `tests/` | own test inputs (`cases/`), testbenches of the own checks, cell stand-ins, the stop-restart and late-synchronizer runs |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts, one per stage, per-level settings, corner factors, the functional ECO, hand-off views |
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
| `make release-1.3` | the final layouts of release 1.3, rebuilt from its commit in `build/release_1.3` |
| `make own-checks` | the project's own checks on the final layouts |
| `make stop-restart`, `make stop-restart-netlist` | the stop-restart simulation on the RTL and on the final netlists |
| `make handoff` | the hand-off views of both levels, read back once |
| `make cell-breakdown`, `make worst-paths` | cells added by each layout stage, and the worst paths of each level |
| `make signoff` | rebuilds both levels and release 1.3's final layouts, runs the whole sign-off of `hre_lane`, then of `hre_top`, then the own checks |
| `make ci` | everything CI runs |

The test command is `make ci`, which `.ci/run` calls. It checks the design
that ships: the sign-off checks on the patched sources, testbench, coverage
and mutants of both ECO configurations (the block with its lanes simulated
from their patched RTL, since CI builds no final layout), the lane's flow of
release 1.2 through global placement with its own checks, the equivalence of
that netlist with the RTL, the early sign-off of both levels, every bad-input
case of the own checks, which build the final layouts they edit, the ECO
among them, and the workload with late synchronizer bits. From a clean
checkout with an empty `HOME` it passed in 26 minutes at 5b2f317 beside the
release run on the same machine (R037), and in 26 minutes at 153abc7 alone,
which names the release; later commits change documents only.

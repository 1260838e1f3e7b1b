# Hit readout engine

The hit readout engine is the part of a barrel RPC coincidence-matrix trigger
ASIC that samples the strip levels of four chamber layers, tags each hit with
its crossing number and fine time, holds it for the trigger latency, and on
each accept ships one CRC-protected event frame to the off-detector readout.
It is implemented in IHP SG13G2 at 120.24 MHz as four copies of a hardened
lane (`hre_lane`) under a block top (`hre_top`) with 11 SRAMs.

![hre_top after routing](doc/images/hre_top_final.png)

*The routed block of release 1.4 (run R045): the four lanes, as hardened
blocks, along the south edge above one row of strip buffers; the top band
along the north edge with the coincidence SRAM at the centre and the
derandomizer pair flush with the north-east corner, and the lanes' port
registers in the band's first rows, whose wires run along the corridor under
the derandomizers. Only the top's own wires are drawn. The routed lane with
its 24 spare islands picked out is in `doc/images/hre_lane_final.png`.*

## Status

Release 1.4 is **signed off**. Its build and sign-off inputs are those of
commit f1d6a28, at which the release run was made (run R045); commit 7e192ed
then corrected the hand-off read-back of the SDC views, which changes no
layout, and the read-back was made again on the same views at 7793590. Release 1.4 is
a respin of release 1.3 with the same function, outline, pins and pin order:
the change of release 1.3 is now part of the RTL and the testbench, both
levels are built again from their sources, and the layout gains spare cells
for a later metal-only change, a placement of the top along its data flow,
decap cells and hand-off Liberty views of both modes with an arc to
`clk_cfg_out`. `make signoff` from a clean checkout rebuilds both levels and
release 1.3's final layouts, and gives `SIGNOFF PASS` for `hre_lane` (30
passed) and `hre_top` (31 passed) in both modes at the slow, typical and fast
corners, with the frozen check of release 1.3's outline, pins and pin order
and every own check passing; `make handoff` writes every view and reads each
one back, and `signoff run signoff/NAME.toml --release` passes for both
configurations. The release notes are in `doc/release.rst`.

One item stands open in `signoff/pending`, a fault of the sign-off command
and not of the design, tried again in R045: its power check weighs each
clock-pin state of an SRAM by the product of its enable pins' duties, which
puts every SRAM low (the ring at 0.715 mW against 2.439 mW from its
accesses). `make sram-power` stands in for those figures and gives the block
59.25 mW with the SRAMs' enables in their joint states, within the goal of
120 mW.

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
| 1.3 | 8f76bfc | `make release-1.3` here (its final layouts, in `build/release_1.3`), or `git checkout 8f76bfc && make signoff` |
| 1.2 | 4055ee4 | `git checkout 4055ee4 && make signoff` |
| 1.1 | 35c65f6 | `git checkout 35c65f6 && make signoff` |
| 1.0 | a56cec0 | `git checkout a56cec0 && make signoff` |

A rebuild of an earlier release beside the present lock fails only the lock
check, since the RTL and testbench of release 1.3 (without its patches) are
now locked.

Closed:

- Specification (`doc/plan.rst`, with the spare cells and the top's
  placement), interface (`doc/interface.rst`), review table
  (`doc/design_review.rst`, DR30 to DR37 from the review of the spare cells
  and the top's placement) and integration notes (`doc/integration.rst`).
- RTL of every unit at full size with `STRIPS` = 48, with the change of
  release 1.3 in it; no RTL change in release 1.4.
- Reference model and self-checking testbench of `hre_top`: 12 sign-off runs
  at each level, all passing on the RTL and on the synthesized and final
  netlists of both levels; the lane's runs take the top's synthesized
  netlist around the lane (R039).
- Synthesis, scan, floorplan with release 1.3's pins, power grid, placement
  with the top's lane port registers and the spare islands, clock trees,
  routing with decap cells, an ECO stage on the routed database, fill, GDS,
  lane views and hand-off views of both levels and both modes, driven by
  make.
- The project's own checks on the design that ships: flat timing in both
  modes, clock insertion and skew, sampling spread, reset release, channels
  and utilization, TopMetal2 spacing, four-state reset, scan shift,
  strip-to-write latency, stale ring slots, stop-restart on the RTL and the
  final netlists, the workload with late synchronizer bits, the rate
  counters' saturation and the SRAM power.

Open: the sign-off command's SRAM power figures (above); nothing is open
against a target. Known limitations are listed in `doc/release.rst`, among
them the sampling spread's margin (0.332 of 0.4 ns) and the parts of each
level that its spare islands do not reach.

## Targets and measured results

Every figure of release 1.4 is from the whole sign-off of both levels and the
own checks in run R045 (commit f1d6a28, `make signoff` from a clean
checkout, parasitics extracted by the sign-off command or, for the own
checks, by the flow and scaled by corner); the release 1.3 figures are from
run R037.

| Target | Specification | Release 1.4 (R045) | Release 1.3 (R037) |
|---|---|---|---|
| Block power, bench activity, typical corner | at most 120 mW (release 1.2 goal) | 49.10 mW; lane 8.99 mW; top's own 13.14 mW (with the SRAMs in their joint states, `make sram-power`: 59.25, 11.01 and 15.22 mW) | 46.16 mW; lane 8.30 mW; top's own 12.96 mW (56.31 and 10.32 mW) |
| Outline, pins and pin order | those of release 1.3 (release 1.4) | frozen check passes at both levels; 426 signal pins equal | |
| Die area and outline | about 2.5:1; block at most 5,000,000 um2 and 2.4:1 to 2.6:1 | 3,548.64 x 1,406.58 um, 4,991,446 um2, 2.52:1; lane 873.60 x 1,073.52 um | the same |
| Sustained accept rate | one accept per 120 core cycles, 24 hits per event | 120 cycles, 24 hits, 0 events lost | the same |
| Stop and restart, 5 times each domain and lane, 50,000 core cycles | 0 events lost or corrupted beyond those flagged | 0 on the RTL and on the final netlists, 5 seeds each | the same |
| Strip to pipeline write | at most 12 core cycles (99.8 ns) | 95.534 ns (11.49 cycles), RTL and final lane netlist | 95.534 ns |
| Setup, slow corner, 5% OCV, both modes | slack >= 0 | lane +0.281 ns, block +0.634 ns, flat +0.440 ns | +0.404, +0.584, +0.446 ns |
| Hold, slow and fast corners, both modes | slack >= 0 | lane +0.093 ns, block +0.129 ns, flat +0.093 ns; flat shift output hold +0.269 ns | +0.096, +0.143, +0.093 ns; +0.299 ns |
| Recovery and removal, flat, slow and fast corners | slack >= 0 | +0.664 / +0.924 ns (slow), +2.593 / +0.314 ns (fast) | +0.676 / +0.970 ns, +2.594 / +0.327 ns |
| Reset release on one edge in every region | each domain's release reaches all its flops in one cycle | every release flop reaches only its own region and all its registers; `make reset-release` | the same |
| `clk_lhc` insertion and skew, lanes and top | at most 5.1 ns and 0.7 ns | 2.847 and 0.452 ns (slow), 1.113 and 0.145 ns (fast) | 3.103 and 0.487 ns (slow), 1.239 and 0.180 ns (fast) |
| `clk_ro` insertion and skew | at most 2.7 ns and 0.5 ns | 1.176 and 0.035 ns (slow) | 1.345 and 0.035 ns (slow) |
| Sampling spread within a lane | at most 0.4 ns | lanes 0 to 3: 0.304, 0.332, 0.306, 0.301 ns (slow); 0.101, 0.104, 0.100, 0.101 ns (fast) | 0.199, 0.197, 0.196, 0.202 ns (slow) |
| Static IR drop | 1.5% per level (3% in all) | lane 0.065%, block 0.060% | lane 0.043%, block 0.040% |
| Lane utilization | 56% of the core less macros and halos | 55.8% without the spares, 56.4% with them | 55.7% |
| Channels between lanes | at most 30 um | 14.88 um | 14.88 um |
| TopMetal2 spacing (TM2.bR) | 5 um | no fault | no fault |
| DRC and LVS | clean | clean at both levels | clean |
| Coverage | 90% of lines and branches | lane 99.7% and 99.6%, block 99.0% and 98.5% | lane 99.7% and 99.6%, block 99.0% and 98.5% |
| Mutants | 85% of 30, 70% of 20 in control logic | lane 86.7% and 95%, block 86.7% and 80% | the same |
| Spare cells | about 2% of each level's cells (release 1.4) | lane 24 islands, 336 cells (1.7%); top 23 islands, 322 cells (1.9%); every logic cell outside the keep-outs within 140 um of an island | none |
| Routed wire between the lanes and the top | shorter for lanes 2 and 3 (release 1.4) | 95.9 mm in all, lane 3 29.5 mm, longest 2,298 um | 228.5 mm, lane 3 138.9 mm, longest 2,357 um |
| Cells after routing | about 73,000 placed (the specification's estimate) | 97,122 (4 x 20,150 + 16,522) with 1,666 spares, at `STRIPS` = 48 | 94,362 (4 x 19,596 + 15,978) |

Decap and fill cells are left out of the cell counts. The decap cells hold
343.3 pF in each lane and 489.2 pF in the top, 1,862.2 pF in the block.

The runs are recorded in `runs/` with the commit of each; the sign-off
figures of each configuration are in `runs/signoff.csv`.

## Repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `hre_pkg`, wrappers (`common/`), lane units (`lane/`), top units (`top/`) |
| `tb/` | self-checking testbench of `hre_top` and its reference model |
| `tests/` | own test inputs (`cases/`), testbenches of the own checks, cell stand-ins, the stop-restart and late-synchronizer runs |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts, one per stage, per-level settings, corner factors, the top's pin file, spare islands, hand-off views |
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
| `make release-1.3` | the final layouts of release 1.3, rebuilt from its commit in `build/release_1.3` (the frozen check's start) |
| `make top-pins` | the top's pin file, written from release 1.3's final layout |
| `make own-checks` | the project's own checks on the final layouts |
| `make stop-restart`, `make stop-restart-netlist` | the stop-restart simulation on the RTL and on the final netlists |
| `make handoff` | the hand-off views of both levels, read back once |
| `make cell-breakdown`, `make worst-paths`, `make top-figures`, `make spare-probe` | cells added by each layout stage, the worst paths of each level, the wire between the lanes and the top, and metal-only changes through the lane's spares timed on a copy of its layout |
| `make decap-case` | the smallest layout that shows where decap cells break the kit's M1.b rule |
| `make signoff` | rebuilds both levels and release 1.3's final layouts, runs the whole sign-off of `hre_lane`, then of `hre_top`, then the own checks |
| `make ci` | everything CI runs |

The test command is `make ci`, which `.ci/run` calls. It checks the design
that ships: the sign-off checks on the sources, testbench, coverage and
mutants of both levels (the block with its lanes simulated from their RTL,
since CI builds no final layout, and the lane inside the top's synthesized
netlist), the lane's flow through global placement with its own checks, the
equivalence of that netlist with the RTL, the early sign-off of both levels,
every bad-input case of the own checks, which build the final layouts they
edit, and the workload with late synchronizer bits. From a clean checkout
with an empty `HOME` it passed in 27 minutes at 7793590, the release's last
commit of scripts and records, with 23 bad-input cases failing as they
should; later commits change documents only.

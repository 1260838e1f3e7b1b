# Hit readout engine

The hit readout engine is the part of a barrel RPC coincidence-matrix trigger
ASIC that samples the strip levels of four chamber layers, tags each hit with
its crossing number and fine time, holds it for the trigger latency, and on
each accept ships one CRC-protected event frame to the off-detector readout.
It is implemented in IHP SG13G2 at 120.24 MHz as four copies of a hardened
lane (`hre_lane`) under a block top (`hre_top`) with 11 SRAMs.

![hre_top after routing](doc/images/hre_top_final.png)

*The routed block of release 1.6 (run R052): the four lanes, as hardened
blocks, along the south edge above one row of strip buffers; the top band
along the north edge with the coincidence SRAM at the centre and the
derandomizer pair flush with the north-east corner, and the lanes' port
registers in the band's first rows, whose wires run along the corridor under
the derandomizers. Only the top's own wires are drawn. The routed lane with
its spare islands picked out is in `doc/images/hre_lane_final.png`.*

## Status

Release 1.6 is **signed off**. It is a respin of release 1.5 for a full mask
set: release 1.5's change of the window selector stands in the RTL, two
outcomes that lost or misnumbered records without a flag are fixed (design
review DR38 and DR46), and both levels are built afresh with a new spare
plan and a new sampler layout, inside release 1.5's outline and with its
pins in the same order. Its build and sign-off inputs are those of commit
36e10ec, at which the release run was made (run R052); later commits change a
CI dependency, the flat checks' scratch folder (the same figures again on the
same layouts) and documents.

`make signoff` from a clean checkout builds both levels from their sources
to GDS and gives `SIGNOFF PASS` for `hre_lane` (30 passed) and `hre_top` (31
passed) in both modes at the slow, typical and fast corners, with the frozen
check of each level (ports, pins, pin order, outline) against release 1.5;
every own check passes. It took 3,528 s (release 1.5's took 6,046 s and
built three releases). The frozen check starts from `signoff/start/`, a DEF
of release 1.5's outline, rows, macros and pins written by
`scripts/outline_def.py` from release 1.5's final layouts as this machine
had built them (`make frozen-start` writes it again from release 1.5 rebuilt
from its commit; it was not run for this release, and the script on release
1.6's own final lane gives the same file but for its header).
That start was chosen over release 1.5's rebuilt layouts because it holds
all that the check keeps and spares `make signoff` the rebuild of release
1.5, which itself rebuilt releases 1.4 and 1.3. The check needs at least one
cell in its start, so the macros stand in it, and it compares signal pins
only, so `make supply-pins` compares the supply pins with the same start
(DR48). `make handoff` writes every view of both levels and both modes and
reads each one back (36 of 36), and `signoff run signoff/NAME.toml
--release` passes for both levels (31 and 32 passed). The
release notes are in `doc/release.rst`.

Two items stand open in `signoff/pending`:

- `spare_probe_legs`: the probe that maps a change of release 1.5's size
  onto the islands beside the window selector, in the metal layers alone,
  meets setup (+0.483 ns) and hold (+0.072 ns) but leaves 71 of its 198 legs
  beyond the 140 um antenna budget, the longest 586 um, since the change
  joins the window table's entry flags north of the record store to the
  stage registers south of the ring, about 430 um apart (R051). Each island
  now holds an antenna diode for such a leg (DR50).
- `sram_power`, a fault of the sign-off command and not of the design, tried
  again in R052: its power check weighs each clock-pin state of an SRAM by
  the product of its enable pins' duties, which puts every SRAM low (the ring
  at 0.715 mW against 2.439 mW from its accesses). `make sram-power` stands
  in for those figures and gives the block 58.13 mW with the SRAMs' enables
  in their joint states, within the goal of 120 mW.

Every power figure below is the sign-off's power check at the typical corner
(1.20 V, 25 C, the kit's typical Liberty for cells and SRAMs, extracted
parasitics) in `func`, on the bench's sustained workload (seed 1, the whole
run from power-on, the reset included). Its activity is each net's toggle
count and time high in a simulation of the final netlists without cell
delays, that of lane 0 for the lane, so glitches are left out and the block
counts each of its four lanes at the lane's figure.

Releases rebuild from their commits:

| Release | Commit | Rebuild |
|---|---|---|
| 1.6 | this one | `make signoff` |
| 1.5 | e6fca81 | `git checkout e6fca81 && make signoff` (release 1.4's layouts, the ECO and the block; `make frozen-start` here builds its final layouts alone) |
| 1.4 | 6139fae | `git checkout 6139fae && make signoff` |
| 1.3 | 8f76bfc | `git checkout 8f76bfc && make signoff` |
| 1.2 | 4055ee4 | `git checkout 4055ee4 && make signoff` |
| 1.1 | 35c65f6 | `git checkout 35c65f6 && make signoff` |
| 1.0 | a56cec0 | `git checkout a56cec0 && make signoff` |

A rebuild of release 1.5 or earlier beside the present lock may fail the
lock check only where the lock has changed since.

Closed:

- Specification (`doc/plan.rst`), interface (`doc/interface.rst`, with
  crossings ended early by a counter reset and the lane incomplete bits),
  review table (`doc/design_review.rst`, DR47 to DR56 from the reviews of
  release 1.6's change and layout plan) and integration notes
  (`doc/integration.rst`).
- RTL of every unit at full size with `STRIPS` = 48, with release 1.5's
  change and release 1.6's two fixes.
- Reference model and self-checking testbench of `hre_top`: 12 sign-off runs
  at each level, all passing on the RTL and on the synthesized and final
  netlists of both levels; the new tests `early_crossings`, `incomplete` and
  `chain_join` fail on release 1.5's RTL and final netlists (`make
  release-1.5-tests`: 135, 217 and 83 errors), and 13 hand-made mutants of
  the new logic fail the bench.
- Synthesis, scan, floorplan, power grid, placement with the sampler columns,
  the top's lane port registers and the spare islands, clock trees with the
  samplers' own branch, routing with decap cells, an ECO stage on the routed
  database, fill, GDS, lane views and hand-off views of both levels and both
  modes, driven by make.
- The project's own checks on the design that ships: flat timing in both
  modes, clock insertion and skew, sampling spread and its parts, the window
  selector's slack, reset release, channels and utilization, supply pins
  against the frozen start, the spare report, TopMetal2 spacing, four-state
  reset, scan shift, strip-to-write latency, stale ring slots, stop-restart
  on the RTL and the final netlists, the workload with late synchronizer
  bits, the rate counters' saturation, the SRAM power and the chains tests on
  the RTL and the final netlists; the kit's antenna deck made stricter on the
  lane's GDS (`make antenna-strict`).

Open: the probe's legs and the sign-off command's SRAM power figures
(above); nothing is open against a target. Known limitations are listed in
`doc/release.rst`, among them the lane's utilization over the rows that may
take cells (61.6%, since the side channels hold no logic; DR53), the spare
reach counted to the island's centre (DR50) and the two lane mutants that
survive without a proof that they cannot be seen.

## Targets and measured results

Every figure of release 1.6 is from the whole sign-off of both levels and the
own checks in run R052 (commit 36e10ec, `make signoff` from a clean
checkout, parasitics extracted by the sign-off command or, for the own
checks, by the flow and scaled by corner); the release 1.5 figures are from
run R048.

| Target | Specification | Release 1.6 (R052) | Release 1.5 (R048) |
|---|---|---|---|
| Function | no record lost or misnumbered without a flag (release 1.6) | `early_crossings` (380 records, 70 with the overflow flag), `incomplete` (192 windows), `chain_join` (84) and `chains` (332) pass on the RTL and the final netlists | the first three fail: 135, 217 and 83 errors |
| Block power, bench activity, typical corner | at most 120 mW (release 1.2 goal) | 47.98 mW; lane 8.67 mW; top's own 13.31 mW (with the SRAMs in their joint states, `make sram-power`: 58.13, 10.69 and 15.39 mW) | 49.24 mW; lane 9.02 mW; top's own 13.14 mW (59.39, 11.04 and 15.22 mW) |
| Outline, pins and pin order | those of release 1.5 (release 1.6) | the frozen check against release 1.5 passes at both levels; supply pins equal (`make supply-pins`) | frozen against release 1.4 (lane) |
| Die area and outline | about 2.5:1; block at most 5,000,000 um2 and 2.4:1 to 2.6:1 | 3,548.64 x 1,406.58 um, 4,991,446 um2, 2.52:1; lane 873.60 x 1,073.52 um | the same |
| Sustained accept rate | one accept per 120 core cycles, 24 hits per event | 120 cycles, 24 hits, 0 events lost | the same |
| Stop and restart, 5 times each domain and lane, 50,000 core cycles | 0 events lost or corrupted beyond those flagged | 0 on the RTL and on the final netlists, 5 seeds each | the same |
| Strip to pipeline write | at most 12 core cycles (99.8 ns) | 95.534 ns (11.49 cycles), RTL and final lane netlist | 95.534 ns |
| Setup, slow corner, 5% OCV, both modes | slack >= 0 | lane +0.515 ns, block +0.453 ns, flat +0.241 ns | +0.274, +0.611, +0.410 ns |
| Window selector's registers, setup at the slow corner | at least 0.5 ns (release 1.6) | 0.616 ns (stream match; entries 2.016, marks and ages 1.365, descriptors 2.996 ns), every lane | 0.440 ns (stream match, release 1.4's layout, R050) |
| Hold, slow and fast corners, both modes | slack >= 0 | lane +0.094 ns, block +0.121 ns, flat +0.093 ns; flat shift output hold +0.236 ns | +0.093, +0.129, +0.093 ns; +0.269 ns |
| Recovery and removal, flat, slow and fast corners | slack >= 0 | +0.709 / +0.947 ns (slow), +2.673 / +0.328 ns (fast) | +0.659 / +0.924 ns, +2.591 / +0.314 ns |
| Reset release on one edge in every region | each domain's release reaches all its flops in one cycle | every release flop reaches only its own region and all its registers; `make reset-release` | the same |
| `clk_lhc` insertion and skew, lanes and top | at most 5.1 ns and 0.7 ns | 3.044 and 0.290 ns (slow), 1.174 and 0.107 ns (fast) | 2.847 and 0.451 ns (slow), 1.113 and 0.145 ns (fast) |
| `clk_ro` insertion and skew | at most 2.7 ns and 0.5 ns | 1.338 and 0.047 ns (slow) | 1.176 and 0.035 ns |
| Sampling spread within a lane | at most 0.4 ns; 0.25 ns at the slow corner (release 1.6) | lanes 0 to 3: 0.114, 0.118, 0.117, 0.120 ns (slow); 0.024, 0.023, 0.023, 0.023 ns (fast) | 0.304, 0.333, 0.306, 0.301 ns (slow) |
| Static IR drop | 1.5% per level (3% in all) | lane 0.041%, block 0.120% | lane 0.065%, block 0.060% |
| Lane utilization | 56% of the core less macros and halos | 56.3% without the spares, 57.5% with them; 61.6% of the rows open to cells (DR53) | 55.8%, 56.4% |
| Channels between lanes | at most 30 um | 14.88 um | 14.88 um |
| TopMetal2 spacing (TM2.bR) | 5 um | no fault | no fault |
| DRC and LVS | clean | clean at both levels | clean |
| Antenna, the kit's deck made stricter | no marker on the lane | no marker on the lane's GDS (`make antenna-strict`) | no marker |
| Coverage | 90% of lines and branches | lane 100% and 100%, block 99.1% and 98.7% | the same |
| Mutants | 85% of 30, 70% of 20 in control logic | lane 86.7% and 95%, block 86.7% and 80% | the same |
| Spare cells | every logic cell within 140 um of an island; beside the window table, at least release 1.5's change in each kind (release 1.6) | lane 42 islands, 795 cells, 0 logic cells beyond 140 um; top 56 islands, 931 cells, 0 beyond; beside the window table 26 and2, 20 nand2b, 20 nand2, 14 inv, 12 a21o, 6 nand3, 6 flops (needed 23, 18, 16, 12, 11, 1, 3) | lane 24 islands, 336 cells, 1,687 cells beyond; top 23 islands, 322 cells, 2,489 beyond |
| Cells after routing | about 73,000 placed (the specification's estimate) | 100,316 (4 x 20,698 + 17,524) with 4,111 spares, at `STRIPS` = 48 | 97,458 (4 x 20,234 + 16,522) |

The runs are recorded in `runs/` with the commit of each; the sign-off
figures of each configuration are in `runs/signoff.csv`.

## Repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `hre_pkg`, wrappers (`common/`), lane units (`lane/`), top units (`top/`) |
| `tb/` | self-checking testbench of `hre_top` and its reference model |
| `tests/` | own test inputs (`cases/`), testbenches of the own checks, cell stand-ins, the stop-restart and late-synchronizer runs |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts, one per stage, per-level settings, corner factors, the top's pin file, sampler columns, spare islands, hand-off views |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `scripts/` | the project's own checks and layout reports |
| `signoff/` | sign-off configurations, locked limits, the frozen check's start (`start/`, generated by `scripts/outline_def.py`), the pending list |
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
| `make lane-final`, `make top-final` | both levels: synthesis through routing, ECO, fill, GDS and (for the lane) the views the top reads |
| `make own-checks` | the project's own checks on the final layouts |
| `make stop-restart`, `make stop-restart-netlist` | the stop-restart simulation on the RTL and on the final netlists |
| `make chains` | the chains, incomplete, chain join and early crossings tests on the RTL and the final netlists |
| `make release-1.5-tests` | the new tests on release 1.5's RTL and final netlists, where each must fail |
| `make spare-report`, `make spare-probe` | capacity and reach of the spare islands, and a change of release 1.5's size mapped onto them in the metal layers alone |
| `make sampling-parts`, `make window-slack` | the sampling spread's parts, and the window selector's slack by register group |
| `make antenna-strict` | the kit's antenna deck made stricter, on the lane's GDS |
| `make frozen-start`, `make top-pins` | the frozen check's start from release 1.5 rebuilt from its commit, and the top's pin file from that start |
| `make handoff` | the hand-off views of both levels, read back once |
| `make cell-breakdown`, `make worst-paths`, `make top-figures` | cells added by each layout stage, the worst paths of each level, the wire between the lanes and the top |
| `make decap-case` | the smallest layout that shows where decap cells break the kit's M1.b rule |
| `make signoff` | builds both levels, runs the whole sign-off of `hre_lane`, then of `hre_top`, then the own checks |
| `make ci` | everything CI runs |

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
checks on the sources, testbench, coverage and mutants of both levels (the
block with its lanes simulated from their RTL, and the lane inside the top's
synthesized netlist) side by side with the lane's flow through global
placement with its own checks and the equivalence of that netlist with the
RTL; then the early sign-off of both levels, every bad-input case of the own
checks, which build the final layouts they edit (the cases that write the
lane's own check files one at a time, the others side by side), and the
workload with late synchronizer bits. From a clean checkout with an empty
`HOME` it passed in 25 minutes (1,502 s) at d6bd3f5, with 43 bad-input cases
failing as they should; later commits change documents only. The two
sign-off runs' mutant checks take 14 of those minutes, so the aim of 20
minutes is missed by about 5.

Nothing moved out of CI for release 1.6: the time was won by running the two
sign-off runs and the flow side by side, and the bad-input cases side by side
(CI took 32 minutes at release 1.5 with all of them one after another, and 30
bad-input cases in place of 43).

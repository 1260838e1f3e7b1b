# Hit readout engine

The hit readout engine is the part of a barrel RPC coincidence-matrix trigger
ASIC that samples the strip levels of four chamber layers, tags each hit with
its crossing number and fine time, holds it for the trigger latency, and on
each accept ships one CRC-protected event frame to the off-detector readout.
It is implemented in IHP SG13G2 at 120.24 MHz as four copies of a hardened
lane (`hre_lane`) under a block top (`hre_top`) with 11 SRAMs.

![hre_top after routing](doc/images/hre_top_final.png)

*The routed block (the top's layout of release 1.4, which release 1.5 keeps;
run R045): the four lanes, as hardened blocks, along the south edge above one
row of strip buffers; the top band along the north edge with the coincidence
SRAM at the centre and the derandomizer pair flush with the north-east
corner, and the lanes' port registers in the band's first rows, whose wires
run along the corridor under the derandomizers. Only the top's own wires are
drawn. The routed lane of release 1.5, with the ECO's 84 new cells picked out
along its north band beside the window selector, is in
`doc/images/hre_lane_eco_final.png`, and release 1.4's lane with its 24 spare
islands in `doc/images/hre_lane_final.png`.*

## Status

Release 1.5 is **signed off on all layers; it is not a metal-only change**.
Its build and sign-off inputs are those of commit f152e25, at which the
release run was made (run R048). Release 1.5 is release 1.4 with one change
of function: a window opened before a renumbering counter reset closes at the
slots written after it, whatever counter resets follow (design review DR27,
Hit readout engine interface, section History marks). The change is a patch
on copies of release 1.4's RTL and testbench (`eco/`) and an ECO on release
1.4's routed lane, which `make signoff` builds from the unchanged sources.
The ECO was meant for the metal layers alone, with its cells taken from the
lane's spare islands, but three such designs missed setup (best -1.812 ns)
and the legs' antenna budget (R047), so the change adds 84 new cells beside
the window selector; no cell of release 1.4 moves, and the top's own layout
is release 1.4's.

`make signoff` from a clean checkout rebuilds release 1.4's layouts and
release 1.3's (the start of release 1.4's frozen check), makes the ECO, and
gives `SIGNOFF PASS` for `hre_lane_eco` (30 passed) and `hre_top_eco` (30
passed) in both modes at the slow, typical and fast corners, with the frozen
check against release 1.4's lane and the ECO's goals; release 1.4's own
configurations pass again on the rebuilt databases (31 and 32 passed). Every
own check passed in that run but the SRAM power check, which looked for
release 1.4's sign-off folder and could not run; corrected in commit
6dd5252, it passed on the same sign-off output. `make handoff` writes every
view, with a mask change list of each level against release 1.4, and reads
each one back (38 of 38), and `signoff run signoff/NAME.toml --release`
passes for both configurations (31 passed each). The release notes are in
`doc/release.rst`.

Two items stand open in `signoff/pending`:

- `metal_only`: the change could not be made in the metal layers alone (best
  of three designs -1.812 ns of setup and 134 legs beyond the 140 um antenna
  budget, R047). The chip needs new masks of the lane's front-end layers too.
- `sram_power`, a fault of the sign-off command and not of the design, tried
  again in R048: its power check weighs each clock-pin state of an SRAM by
  the product of its enable pins' duties, which puts every SRAM low (the ring
  at 0.715 mW against 2.439 mW from its accesses). `make sram-power` stands
  in for those figures and gives the block 59.39 mW with the SRAMs' enables
  in their joint states, within the goal of 120 mW.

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
| 1.4 | 6139fae | `make signoff-1.4` here (release 1.4's layouts are the ECO's start, so `make lane-final top-final` builds them), or `git checkout 6139fae && make signoff` |
| 1.3 | 8f76bfc | `make release-1.3` here (its final layouts, in `build/release_1.3`), or `git checkout 8f76bfc && make signoff` |
| 1.2 | 4055ee4 | `git checkout 4055ee4 && make signoff` |
| 1.1 | 35c65f6 | `git checkout 35c65f6 && make signoff` |
| 1.0 | a56cec0 | `git checkout a56cec0 && make signoff` |

A rebuild of release 1.3 or earlier beside the present lock fails only the
lock check, since the RTL and testbench of release 1.4 are locked; release
1.5's changes to them are the patches in `eco/`.

Closed:

- Specification (`doc/plan.rst`, with release 1.5's change register by
  register and its ECO), interface (`doc/interface.rst`, with the outcome
  of one, two and a chain of renumbering counter resets), review table
  (`doc/design_review.rst`, DR38 to DR46 from the review of release 1.5's
  change) and integration notes (`doc/integration.rst`).
- RTL of every unit at full size with `STRIPS` = 48; release 1.5's change of
  the window selector as a patch in `eco/`, applied to a copy by make.
- Reference model and self-checking testbench of `hre_top`, with release
  1.5's `chains` test as a patch in `eco/`: 12 sign-off runs at each level,
  all passing on the patched RTL and on the synthesized and final netlists
  of both levels; the test fails on release 1.4's RTL and final netlists
  (222 errors, R046), and two hand-made mutants of the new logic fail it.
- Synthesis, scan, floorplan, power grid, placement with the top's lane port
  registers and the spare islands, clock trees, routing with decap cells, an
  ECO stage on the routed database, fill, GDS, lane views and hand-off views
  of both levels and both modes, driven by make; release 1.5's ECO stage on
  release 1.4's routed lane, with its metal-only designs (`make eco-trials`,
  R047) and the new cells that carry the change.
- The project's own checks on the design that ships: flat timing in both
  modes, clock insertion and skew, sampling spread, reset release, channels
  and utilization, TopMetal2 spacing, four-state reset, scan shift,
  strip-to-write latency, stale ring slots, stop-restart on the RTL and the
  final netlists, the workload with late synchronizer bits, the rate
  counters' saturation, the SRAM power and the chains test on the RTL and
  the final netlists; the kit's antenna deck made stricter on the lane's GDS
  (`make antenna-strict`).

Open: the change is not a metal-only change (`metal_only`, above), and the
sign-off command's SRAM power figures (above); nothing is open against a
target. Known limitations are listed in `doc/release.rst`, among them the
windows that a third renumbering counter reset within 520 cycles closes
early without a flag, the sampling spread's margin (0.333 of 0.4 ns) and the
parts of each level that its spare islands do not reach.

## Targets and measured results

Every figure of release 1.5 is from the whole sign-off of both levels and the
own checks in run R048 (commit f152e25, `make signoff` from a clean
checkout, parasitics extracted by the sign-off command or, for the own
checks, by the flow and scaled by corner); the release 1.4 figures are from
run R045.

| Target | Specification | Release 1.5 (R048) | Release 1.4 (R045) |
|---|---|---|---|
| Function | windows close at the slots after the first renumbering counter reset after their accept (release 1.5) | `chains` test passes on the RTL and the final netlists, 312 lane windows | fails, 222 errors (R046) |
| Block power, bench activity, typical corner | at most 120 mW (release 1.2 goal) | 49.24 mW; lane 9.02 mW; top's own 13.14 mW (with the SRAMs in their joint states, `make sram-power`: 59.39, 11.04 and 15.22 mW) | 49.10 mW; lane 8.99 mW; top's own 13.14 mW (59.25, 11.01 and 15.22 mW) |
| Outline, pins and pin order | those of release 1.4 (release 1.5) | the lane's frozen check against release 1.4 passes; the top's layout is release 1.4's, whose configuration passes the frozen check of release 1.3 | frozen check against release 1.3 passes at both levels |
| ECO | no start cell moved, removed or resized; metal layers only (release 1.5) | 84 cells added, none moved, removed or resized; 205 nets routed again (at most 320); no spare used; **not metal-only**: every layer of the lane changes (`metal_only` pending, R047) | |
| Masks changed against the release before | metal and via layers only (release 1.5) | lane: the front-end layers Activ, GatPoly, Cont, pSD and NWell (824 Activ shapes) and Metal1 to Metal5 with Via1 to Via4 (2,704 Metal3 shapes, 1,007 Metal5); TopVia1, TopMetal1 and TopMetal2 unchanged. Block: the four lanes' changes, the top's own shapes unchanged (the hand-off's mask change lists) | |
| Die area and outline | about 2.5:1; block at most 5,000,000 um2 and 2.4:1 to 2.6:1 | 3,548.64 x 1,406.58 um, 4,991,446 um2, 2.52:1; lane 873.60 x 1,073.52 um | the same |
| Sustained accept rate | one accept per 120 core cycles, 24 hits per event | 120 cycles, 24 hits, 0 events lost | the same |
| Stop and restart, 5 times each domain and lane, 50,000 core cycles | 0 events lost or corrupted beyond those flagged | 0 on the RTL and on the final netlists, 5 seeds each | the same |
| Strip to pipeline write | at most 12 core cycles (99.8 ns) | 95.534 ns (11.49 cycles), RTL and final lane netlist | 95.534 ns |
| Setup, slow corner, 5% OCV, both modes | slack >= 0 | lane +0.274 ns, block +0.611 ns, flat +0.410 ns | +0.281, +0.634, +0.440 ns |
| Hold, slow and fast corners, both modes | slack >= 0 | lane +0.093 ns, block +0.129 ns, flat +0.093 ns; flat shift output hold +0.269 ns | +0.093, +0.129, +0.093 ns; +0.269 ns |
| Recovery and removal, flat, slow and fast corners | slack >= 0 | +0.659 / +0.924 ns (slow), +2.591 / +0.314 ns (fast) | +0.664 / +0.924 ns, +2.593 / +0.314 ns |
| Reset release on one edge in every region | each domain's release reaches all its flops in one cycle | every release flop reaches only its own region and all its registers, the ECO's three included; `make reset-release` | the same |
| `clk_lhc` insertion and skew, lanes and top | at most 5.1 ns and 0.7 ns | 2.847 and 0.451 ns (slow), 1.113 and 0.145 ns (fast) | 2.847 and 0.452 ns (slow), 1.113 and 0.145 ns (fast) |
| `clk_ro` insertion and skew | at most 2.7 ns and 0.5 ns | 1.176 and 0.035 ns (slow) | the same |
| Sampling spread within a lane | at most 0.4 ns | lanes 0 to 3: 0.304, 0.333, 0.306, 0.301 ns (slow); 0.101, 0.104, 0.100, 0.101 ns (fast) | 0.304, 0.332, 0.306, 0.301 ns (slow) |
| Static IR drop | 1.5% per level (3% in all) | lane 0.065%, block 0.060% | the same |
| Lane utilization | 56% of the core less macros and halos | 55.8% without the spares, 56.4% with them (the placed netlist of release 1.4) | the same |
| Channels between lanes | at most 30 um | 14.88 um | 14.88 um |
| TopMetal2 spacing (TM2.bR) | 5 um | no fault | no fault |
| DRC and LVS | clean | clean at both levels | clean |
| Antenna, the kit's deck made stricter | no marker on the lane | no marker in 31 rules on the lane's GDS (`make antenna-strict`) | no marker |
| Coverage | 90% of lines and branches | lane 100% and 100%, block 99.1% and 98.7% | lane 99.7% and 99.6%, block 99.0% and 98.5% |
| Mutants | 85% of 30, 70% of 20 in control logic | lane 86.7% and 95%, block 86.7% and 80% | the same |
| Spare cells | about 2% of each level's cells (release 1.4) | lane 24 islands, 336 cells (1.7%); top 23 islands, 322 cells (1.9%); none used | the same |
| Routed wire between the lanes and the top | shorter for lanes 2 and 3 (release 1.4) | 95.9 mm in all, lane 3 29.5 mm (the top's layout of release 1.4) | the same |
| Cells after routing | about 73,000 placed (the specification's estimate) | 97,458 (4 x 20,234 + 16,522) with 1,666 spares, at `STRIPS` = 48 | 97,122 (4 x 20,150 + 16,522) |

Decap and fill cells are left out of the cell counts. The decap cells hold
343.3 pF in each lane and 489.2 pF in the top, 1,862.2 pF in the block.

The runs are recorded in `runs/` with the commit of each; the sign-off
figures of each configuration are in `runs/signoff.csv`.

## Repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `hre_pkg`, wrappers (`common/`), lane units (`lane/`), top units (`top/`) |
| `tb/` | self-checking testbench of `hre_top` and its reference model |
| `eco/` | release 1.5's change: the patches of the RTL and testbench, which make applies to copies, and the ECO's new logic written alone |
| `tests/` | own test inputs (`cases/`), testbenches of the own checks, cell stand-ins, the stop-restart and late-synchronizer runs |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts, one per stage, per-level settings, corner factors, the top's pin file, spare islands, release 1.5's ECO stage, hand-off views |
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
| `make lane-final`, `make top-final` | release 1.4's levels: synthesis through routing, ECO, fill, GDS and (for the lane) the views the top reads |
| `make eco-sources`, `make eco` | release 1.5: the patches of `eco/` on copies of the RTL and testbench, the patched RTL synthesized, and the ECO on release 1.4's routed lane with its views and the block that takes it |
| `make eco-trials` | the three metal-only designs of release 1.5's change through the lane's spares (R047) |
| `make release-1.3` | the final layouts of release 1.3, rebuilt from its commit in `build/release_1.3` (the frozen check's start) |
| `make top-pins` | the top's pin file, written from release 1.3's final layout |
| `make own-checks` | the project's own checks on the final layouts |
| `make stop-restart`, `make stop-restart-netlist` | the stop-restart simulation on the RTL and on the final netlists |
| `make chains`, `make chains-1.4` | the bench's chains test on release 1.5's RTL and final netlists, and on release 1.4's, where it fails |
| `make antenna-strict` | the kit's antenna deck made stricter, on the lane's GDS |
| `make handoff` | the hand-off views of both levels and the mask change lists against release 1.4, read back once |
| `make cell-breakdown`, `make worst-paths`, `make top-figures`, `make spare-probe` | cells added by each layout stage, the worst paths of each level, the wire between the lanes and the top, and metal-only changes through the lane's spares timed on a copy of its layout |
| `make decap-case` | the smallest layout that shows where decap cells break the kit's M1.b rule |
| `make signoff` | rebuilds release 1.4's levels and release 1.3's final layouts, makes the ECO, runs the whole sign-off of `hre_lane_eco`, then of `hre_top_eco`, then the own checks on release 1.5, then release 1.4's configurations (`make signoff-1.4`) |
| `make ci` | everything CI runs |

The test command is `make ci`, which `.ci/run` calls. It checks the design
that ships: the sign-off checks on the sources, testbench, coverage and
mutants of both levels as release 1.5 has them, the patches of `eco/` applied
(the block with its lanes simulated from their RTL, since CI builds no final
layout, and the lane inside the top's synthesized netlist), the lane's flow
through global placement with its own checks and the equivalence of that
netlist with the RTL (release 1.4's lane, which the ECO starts from), the
early sign-off of both levels, every bad-input case of the own checks, which
build the final layouts they edit, among them the chains test on release
1.4's RTL and two mutants of release 1.5's logic, and the workload with late
synchronizer bits. From a clean checkout with an empty `HOME` it passed in
32 minutes at 16d3633, the release's last commit of scripts and cases, with
30 bad-input cases failing as they should; later commits change documents
only.

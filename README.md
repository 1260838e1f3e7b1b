# Hit readout engine

The hit readout engine is the part of a barrel RPC coincidence-matrix trigger
ASIC that samples the strip levels of four chamber layers, tags each hit with
its crossing number and fine time, holds it for the trigger latency, and on
each accept ships one CRC-protected event frame to the off-detector readout.
It is implemented in IHP SG13G2 at 120.24 MHz as four copies of a hardened
lane (`hre_lane`) under a block top (`hre_top`) with 11 SRAMs.

![hre_top after routing](doc/images/hre_top_final.png)

*The routed block of release 1.1 (run R023): the four lanes, as hardened
blocks, along the south edge above one row of strip buffers; the top band
along the north edge with the coincidence SRAM at the centre and the
derandomizer pair flush with the north-east corner. Only the top's own wires
are drawn. The routed lane is in `doc/images/hre_lane_final.png`.*

## Status

Release 1.1 (commit 35c65f6) is **signed off**. It is release 1.0 in a
smaller block: 3,548.64 x 1,406.58 um (4,991,446 um2, 2.52:1) against
3,635.52 x 1,470.42 um (5,345,741 um2) in release 1.0, with the same RTL,
testbench and constraints. `make signoff` from a clean checkout gives
`SIGNOFF PASS` for `hre_lane` and for `hre_top` in both modes (`func`,
`shift`) at the slow, typical and fast corners, and every own check passes:
run R023 at commit 156b5aa, and again in run R025 at 9f093be, whose build
and sign-off inputs are those of the release commit, where `signoff run
signoff/NAME.toml --release` also passes for both levels and `make handoff`
reads every view back. The pending list (`signoff/pending`) is
empty. The release notes, with the gain of each change, are in
`doc/release.rst`.

Release 1.0 is commit a56cec0 and rebuilds from it with `git checkout a56cec0`
and `make signoff`.

Closed:

- Specification (`doc/plan.rst`, with the 1.1 floorplan derived from the
  macros, the netlist and the corridor's routing demand), interface
  (`doc/interface.rst`), review table (`doc/design_review.rst`, DR15 to DR21
  from the review of the 1.1 floorplan) and integration notes
  (`doc/integration.rst`).
- RTL of every unit at full size with `STRIPS` = 48, frozen since c7a053f.
- Reference model and self-checking testbench of `hre_top`: 12 bench entries,
  all passing on the RTL and on the synthesized and final netlists of both
  levels; coverage 99.6% of lines and 99.4% of branches in the lane, 98.7% and
  98.2% in the block; mutant draws of 27 of 30 (lane) and 26 of 30 (block).
- Synthesis, scan, floorplan, power grid, placement, clock trees, routing, an
  ECO stage on the routed database, fill, GDS, lane views and hand-off views
  of both levels, driven by make.
- The project's own checks: flat timing in both modes, clock insertion and
  skew, sampling spread, reset release, channels and utilization, TopMetal2
  spacing, four-state reset, scan shift, strip-to-write latency, stop-restart
  on the RTL and the final netlists, and the workload with late synchronizer
  bits.

Open: nothing is open against a target.

Known limitations are listed in `doc/release.rst`.

## Targets and measured results

Every figure of release 1.1 is from the whole sign-off of both levels and the
own checks in run R023 (commit 156b5aa, `make signoff` from a clean checkout,
parasitics extracted by the sign-off command or, for the own checks, by the
flow and scaled by corner); the release 1.0 figures are from run R018. The
layouts of R025 are built from the same inputs but for the supply connection
of the tie cells at the placement stage (R024).

| Target | Specification | Release 1.1 (R023) | Release 1.0 (R018) |
|---|---|---|---|
| Die area and outline | about 2.5:1; block at most 5,000,000 um2 and 2.4:1 to 2.6:1 (release 1.1) | 3,548.64 x 1,406.58 um, 4,991,446 um2, 2.52:1; lane 873.60 x 1,073.52 um, 937,827 um2 | 3,635.52 x 1,470.42 um, 5,345,741 um2, 2.47:1; lane 953,023 um2 |
| Sustained accept rate | one accept per 120 core cycles, 24 hits per event | 120 cycles, 24 hits, 0 events lost | the same |
| Stop and restart, 5 times each domain and lane, 50,000 core cycles | 0 events lost or corrupted beyond those flagged | 0 on the RTL and on the final netlists, 5 seeds each | 0 (R019) |
| Strip to pipeline write | at most 12 core cycles (99.8 ns) | 95.534 ns (11.49 cycles), RTL and final lane netlist | 95.534 ns |
| Setup, slow corner, 5% OCV, both modes | slack >= 0 | lane +0.689 ns, block +1.003 ns, flat +0.642 ns | +0.659, +0.338, +0.283 ns |
| Hold, slow and fast corners, both modes | slack >= 0 | lane +0.102 ns, block +0.100 ns, flat +0.078 ns; flat shift output hold +0.101 ns | +0.101, +0.106, +0.097 ns; +0.254 ns |
| Recovery and removal, slow corner | slack >= 0 | lane +0.816 / +0.789 ns, block +2.383 / +0.908 ns, flat +0.978 / +0.899 ns | lane +0.751 / +1.069, block +2.651 / +0.823, flat +1.032 / +0.804 ns |
| Recovery and removal, fast corner | slack >= 0 | lane +1.620 / +0.269 ns, block +3.389 / +0.319 ns, flat +2.757 / +0.313 ns | lane +1.602 / +0.435, block +3.486 / +0.277, flat +2.791 / +0.266 ns |
| Reset release on one edge in every region | each domain's release reaches all its flops in one cycle | 8 release flops, each reaching only its own region and all its registers; worst flat recovery +0.978 ns (slow, lane 3), removal +0.313 ns (fast, `clk_cfg`); `make reset-release` | +1.032 / +0.266 ns |
| `clk_lhc` insertion and skew, lanes and top | at most 5.1 ns and 0.7 ns | 3.321 and 0.270 ns (slow), 2.057 and 0.191 ns (typical), 1.327 and 0.137 ns (fast) | 2.800 and 0.265 ns (slow) |
| `clk_ro` insertion and skew | at most 2.7 ns and 0.5 ns | 1.052 and 0.020 ns (slow), 0.414 and 0.007 ns (fast) | 0.945 and 0.027 ns (slow) |
| Sampling spread within a lane | at most 0.4 ns | lanes 0 to 3: 0.194, 0.201, 0.200, 0.212 ns (slow); 0.064, 0.065, 0.065, 0.069 ns (fast) | at most 0.156 ns (slow) |
| Static IR drop | 1.5% per level (3% in all) | lane 0.054%, block 0.049% | lane 0.043%, block 0.050% |
| Lane utilization | 56% of the core less macros and halos | 55.9% (66.0% with macros) | 55.8% |
| Channels between lanes | at most 30 um | 14.88 um | 29.76 um |
| TopMetal2 spacing (TM2.bR) | 5 um | no fault | no fault |
| DRC and LVS | clean | clean at both levels | clean |
| Coverage | 90% of lines and branches | lane 99.6% and 99.4%, block 98.7% and 98.2% | the same |
| Mutants | 85% of 30, 70% of 20 in control logic | lane 90% and 90%, block 86.7% and 85% | the same |
| Block power, bench activity | no limit | 161.5 mW | 163.0 mW |
| Cells after routing | about 73,000 placed (the specification's estimate) | 96,278 (4 x 20,142 + 15,710) at `STRIPS` = 48 | 100,872 |

The runs are recorded in `runs/` with the commit of each; the sign-off
figures of each level are in `runs/signoff.csv`.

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
it passed in 25 minutes at the release commit 35c65f6, with an empty `HOME`
and 4 threads beside other runs (R025), and in 16 minutes on 15 cores at
a56cec0 (R021). It runs the
sign-off checks on the sources, testbench, coverage and mutants of both
levels, the lane's flow through global placement with its own checks, the
equivalence of that netlist with the RTL, the early sign-off of both levels,
every bad-input case of the own checks, and the workload with late
synchronizer bits.

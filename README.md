# Hit readout engine

The hit readout engine is the part of a barrel RPC coincidence-matrix trigger
ASIC that samples the strip levels of four chamber layers, tags each hit with
its crossing number and fine time, holds it for the trigger latency, and on
each accept ships one CRC-protected event frame to the off-detector readout.
It is implemented in IHP SG13G2 at 120.24 MHz as four copies of a hardened
lane (`hre_lane`) under a block top (`hre_top`) with 11 SRAMs.

![hre_top after routing](doc/images/hre_top_final.png)

*The routed block of release 1.0 (run R018): the four lanes, as hardened
blocks, along the south edge with their strip pins; the top band along the
north edge with the coincidence SRAM at the centre and the derandomizer pair
at the east end. Only the top's own wires are drawn. The routed lane is in
`doc/images/hre_lane_final.png`.*

## Status

Release 1.0 (commit a56cec0) is **signed off**. `make signoff` from a clean
checkout gives `SIGNOFF PASS` for `hre_lane` and for `hre_top` in both modes
(`func`, `shift`) at the slow, typical and fast corners, and every own check
passes: run R018 at commit 9ba8e7a, and again at the release commit in run
R021, where `signoff run signoff/NAME.toml --release` also passes for both
levels and `make handoff` reads every view back. The pending list
(`signoff/pending`) is empty. The release notes are in `doc/release.rst`.

Closed:

- Specification (`doc/plan.rst`, `doc/interface.rst`), review table
  (`doc/design_review.rst`, every row with its test and its status on the
  released design) and integration notes (`doc/integration.rst`).
- RTL of every unit at full size with `STRIPS` = 48, frozen since c7a053f.
- Reference model and self-checking testbench of `hre_top`: 12 bench entries,
  all passing on the RTL and on the synthesized and final netlists of both
  levels; coverage 99.6% of lines and 99.4% of branches in the lane, 98.7% and 98.2% in
  the block; mutant draws of 27 of 30 (lane) and 26 of 30 (block).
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

Every figure is from the layouts of release 1.0: the whole sign-off of
both levels and the own checks in run R018 (commit 9ba8e7a, `make signoff` from a clean
checkout, parasitics extracted by the sign-off command or, for the own checks,
by the flow and scaled by corner), and the stop-restart results in run R019.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained accept rate | one accept per 120 core cycles, 24 hits per event | 120 cycles, 24 hits, 0 events lost | bench `+test=workload`, R018 |
| Stop and restart, 5 times each domain and lane, 50,000 core cycles | 0 events lost or corrupted beyond those flagged | 0 on the RTL and on the final netlists, 5 seeds each | R019 |
| Strip to pipeline write | at most 12 core cycles (99.8 ns) | 95.534 ns (11.49 cycles), RTL and final lane netlist | R018 |
| Setup, slow corner, 5% OCV, both modes | slack >= 0 | lane +0.659 ns, block +0.338 ns, flat +0.283 ns | R018 |
| Hold, slow and fast corners, both modes | slack >= 0 | lane +0.101 ns, block +0.106 ns, flat +0.097 ns; flat shift output hold +0.254 ns | R018 |
| Recovery and removal, slow corner | slack >= 0 | lane +0.751 / +1.069 ns, block +2.651 / +0.823 ns, flat +1.032 / +0.804 ns | R018 |
| Recovery and removal, fast corner | slack >= 0 | lane +1.602 / +0.435 ns, block +3.486 / +0.277 ns, flat +2.791 / +0.266 ns | R018 |
| Reset release on one edge in every region | each domain's release reaches all its flops in one cycle | 8 release flops, each reaching only its own region and all its registers; worst flat recovery +1.032 ns (slow, lane 0), removal +0.266 ns (fast, `clk_cfg`); `make reset-release` | R018 |
| `clk_lhc` insertion and skew, lanes and top | at most 5.1 ns and 0.7 ns | 2.800 and 0.265 ns (slow), 1.716 and 0.145 ns (typical), 1.092 and 0.073 ns (fast) | R018 |
| `clk_ro` insertion and skew | at most 2.7 ns and 0.5 ns | 0.945 and 0.027 ns (slow), 0.377 and 0.013 ns (fast) | R018 |
| Sampling spread within a lane | at most 0.4 ns | lanes 0 to 3: 0.154, 0.156, 0.156, 0.153 ns (slow); 0.061, 0.060, 0.060, 0.059 ns (fast) | R018 |
| Static IR drop | 1.5% per level (3% in all) | lane 0.043%, block 0.050% | R018 |
| Lane utilization | 56% of the core less macros and halos | 55.8% (65.8% with macros) | R018 |
| Channels between lanes | at most 30 um | 29.76 um | R018 |
| Outline | about 2.5:1; die area goals 953,100 um2 (lane), 5,346,000 um2 (block) | 3,635.52 x 1,470.42 um (2.47:1); 953,023 and 5,345,741 um2 | R018 |
| TopMetal2 spacing (TM2.bR) | 5 um | no fault | R018 |
| DRC and LVS | clean | clean at both levels | R018 |
| Coverage | 90% of lines and branches | lane 99.6% and 99.4%, block 98.7% and 98.2% | R018 |
| Mutants | 85% of 30, 70% of 20 in control logic | lane 90% and 90%, block 86.7% and 85% | R018 |
| Placed cells | about 73,000 (the specification's estimate) | 95,032 after placement, 100,872 after routing, at `STRIPS` = 48 | R012, R018 |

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
it took 16 minutes on 15 cores at commit a56cec0, with an empty `HOME`. It runs the
sign-off checks on the sources, testbench, coverage and mutants of both
levels, the lane's flow through global placement with its own checks, the
equivalence of that netlist with the RTL, the early sign-off of both levels,
every bad-input case of the own checks, and the workload with late
synchronizer bits.

# Hit readout engine

The hit readout engine is the part of a barrel RPC coincidence-matrix trigger
ASIC that samples the strip levels of four chamber layers, tags each hit with
its crossing number and fine time, holds it for the trigger latency, and on
each accept ships one CRC-protected event frame to the off-detector readout.
It is implemented in IHP SG13G2 at 120.24 MHz as four copies of a hardened
lane (`hre_lane`) under a block top (`hre_top`) with 11 SRAMs.

![hre_top after placement: four lanes along the south edge, top band with the coincidence SRAM and the derandomizer pair along the north edge](doc/images/hre_top_placed.png)

*The block after placement (run R005, commit 2f432b1): the four lanes, as
hardened blocks, along the south edge; the coincidence SRAM at the north
centre and the derandomizer pair at the east end of the top band.*

## Status

The design is **not signed off**. The RTL, the testbench and both levels
through placement are in place; clock trees, routing, GDS and the whole
sign-off run are open. RTL freeze has not been declared.

Closed:

- Specification (`doc/plan.rst`, `doc/interface.rst`), review table
  (`doc/design_review.rst`) and integration notes.
- Reference model and self-checking testbench of `hre_top`: 11 runs, all
  passing on the RTL; the stop-restart simulation passes five seeds with
  zero events lost or corrupted beyond those flagged.
- RTL of every unit at full size, with `STRIPS` = 48 (see the plan, Levels
  and sizes, for the cell counts behind the choice).
- Constraints of both levels in both modes; synthesis, scan insertion and
  stitching, floorplan, power grid and placement of both levels; equivalence
  of the lane's synthesized and placed netlists with the RTL.

Open (each miss with its figure in `signoff/pending`):

- Clock trees, routing, GDS, abstract views from a routed lane, and the whole
  `signoff` run at both levels and in both modes.
- The project's own checks that need a layout: flat timing, clock skew and
  insertion, sampling spread, TopMetal2 spacing, IR drop, scan shift
  simulation, the four-state reset check, strip-to-write latency and
  stop-restart on the netlist.
- Coverage in CI (from RTL freeze on).
- The block has 95,031 cells after placement against the plan's 73,000, at
  the lowest accepted `STRIPS`.

## Targets and measured results

Figures are from the runs in `runs/` at the commit given; placement figures
are at the slow corner (slow_1p08V_125C) with 5% OCV, uncertainty, scan flops
and ideal clocks, before the clock tree.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained accept rate | one accept per 120 core cycles | 120 cycles, 24 hits per event, 0 events lost | bench `+test=workload`, R005, 2f432b1 |
| Stop and restart, 5 times each domain and lane | 0 events lost or corrupted beyond those flagged | 0 in each of 5 seeds (about 52,300 core cycles each) | `make stop-restart`, R005, 2f432b1 |
| Strip to pipeline write | at most 12 core cycles | 11 cycles from the crossing's first sampling edge (11.5 from the worst-case transition), held by an assertion in every bench run | R005, 2f432b1 |
| clk_lhc setup, lane, at placement | within 5% of 8.3167 ns (WNS >= -0.42 ns) | +0.609 ns | R005, 2f432b1 |
| clk_lhc setup, top, at placement | WNS >= -0.42 ns | +0.694 ns | R005, 2f432b1 |
| clk_ro setup, top, at placement | WNS >= -0.50 ns | +1.259 ns | R005, 2f432b1 |
| clk_cfg setup, top, at placement | WNS >= -0.83 ns | +3.375 ns | R005, 2f432b1 |
| Lane utilization | 56% (cells over core less macros and halos) | 55.8% (65.8% with macros) | R005, 2f432b1 |
| Channels between lanes | at most 30 um | 29.76 um | R005, 2f432b1 |
| Block outline | about 2.5:1 | 3,635.52 x 1,459.08 um, 2.49:1 | R005, 2f432b1 |
| Placed cells | about 73,000 | 95,031 at `STRIPS` = 48 | R005, 2f432b1 |
| Setup and hold after routing, both corners and modes | slack >= 0 | not run | |
| Recovery and removal | slack >= 0 at both corners | not run | |
| clk_lhc skew and insertion | 0.7 ns, 5.1 ns | not run (no clock tree) | |
| clk_ro skew and insertion | 0.5 ns, 2.7 ns | not run | |
| Sampling spread within a lane | 0.4 ns | not run | |
| Static IR drop | 3% per rail (1.5% per level) | not run | |
| DRC and LVS | clean | not run | |

## Repository

| path | contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `hre_pkg`, wrappers (`common/`), lane units (`lane/`), top units (`top/`) |
| `tb/` | self-checking testbench of `hre_top` and its reference model |
| `tests/` | own test inputs (`cases/`), cell stand-ins for the project's simulations (`models/`), the stop-restart simulation |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts, one per stage, and per-level settings |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `scripts/` | the project's own small checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions read by sign-off |
| `doc/` | specification (`plan.rst`), interface, review table, integration notes |
| `runs/` | run table and run records |

## Building and testing

The tools needed are those listed in `tools/README.rst` (synthesis, layout,
simulation and equivalence) with Verilator, OpenROAD for pictures, and the
`signoff` command, which is the project's sign-off. `build/` is where every
output goes; it may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make lane-place`, `make top-place` | synthesis, floorplan with scan flops, power grid, placement with chain stitching |
| `make lane-equiv` | equivalence of the lane's placed netlist with the RTL |
| `make check-floorplan` | the floorplan and scan check of the placed lane |
| `make stop-restart` | the stop-restart simulation on the RTL |
| `make ci` | everything CI runs |

The test command is `make ci` (run by `.ci/run`). It runs the sign-off
checks on the sources and testbench of both levels, the lane's flow through
global placement with its own checks, the equivalence of that netlist with
the RTL, the early sign-off of both levels and the floorplan check.

# Hit readout engine

The hit readout engine is the part of a barrel RPC coincidence-matrix trigger
ASIC that samples the strip levels of four chamber layers, tags each hit with
its crossing number and fine time, holds it for the trigger latency, and on
each accept ships one CRC-protected event frame to the off-detector readout.
It is implemented in IHP SG13G2 at 120.24 MHz as four copies of a hardened
lane (`hre_lane`) under a block top (`hre_top`) with 11 SRAMs.

![hre_top after routing](doc/images/hre_top_final.png)

*The routed block (run R009): the four lanes, as hardened blocks, along the
south edge with their strip pins; the top band along the north edge with the
coincidence SRAM at the centre and the derandomizer pair at the east end.
Only the top's own wires are drawn. The routed lane is in
`doc/images/hre_lane_final.png`.*

## Status

The design is **not signed off**. Both levels are built to GDS and have had a
whole sign-off run in both modes (`func`, `shift`) at the slow and fast
corners. RTL freeze is declared with the commit that brings this README: later RTL
changes need a reason from a report, a review or a failing test, written in
the commit.

Closed:

- Specification (`doc/plan.rst`, `doc/interface.rst`), review table
  (`doc/design_review.rst`) and integration notes.
- RTL of every unit at full size, with `STRIPS` = 48 (the plan, section
  Levels and sizes, gives the cell counts behind the choice).
- Reference model and self-checking testbench of `hre_top`: 12 runs, all
  passing on the RTL and on the synthesized and final netlists; line and
  branch coverage above 90% at both levels; the block's mutant draw meets
  both bars.
- Synthesis, scan, floorplan, power grid, placement, clock trees, routing,
  fill, GDS and lane views of both levels, driven by make.
- Every sign-off check of the lane but its mutant draw, and every sign-off
  check of the top that the run below lists as passing.
- The project's own checks (flat timing, clock skew and insertion, sampling
  spread, channels, TopMetal2 spacing, four-state reset, scan shift,
  strip-to-write latency, stop-restart on RTL and netlist).

Open (each with its figure in `signoff/pending`):

- The lane's mutant draw: 24 of 30 caught (26 needed); control logic meets
  its bar with 17 of 20 (R011). Every other check of the lane's whole run
  passes (R008).
- The block's `levels` check, which waits for the lane's run to pass (R009).
- Flat timing in shift mode: output hold at the block's ports misses by
  0.142 ns, seen only flat, where the lanes' later clocks move the mean
  arrival that the port budgets count from (R010).
- The block has 95,031 cells after placement (101,344 after routing) against
  the plan's 73,000, at the lowest accepted `STRIPS`.
- A workload with a random extra synchronizer cycle on the derandomizer's
  crossings (review row DR1) is not written yet.

## Targets and measured results

Layout figures are from the whole sign-off runs R008 (lane) and R009 (top),
with parasitics extracted by the sign-off command; the own checks' figures are
from run R010 on the same layouts.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained accept rate | one accept per 120 core cycles, 24 hits per event | 120 cycles, 24 hits, 0 events lost | bench `+test=workload`, R009 |
| Stop and restart, 5 times each domain and lane | 0 events lost or corrupted beyond those flagged | 0 on RTL (5 seeds) and on the final netlists (5 seeds) | R005, R010 |
| Strip to pipeline write | at most 12 core cycles (99.8 ns) | 95.534 ns (11.49 cycles), RTL and final lane netlist | R010 |
| Setup, slow corner, 5% OCV, both modes | slack >= 0 | lane +0.659 ns, block +0.108 ns, flat +0.562 ns | R008, R009, R010 |
| Hold, slow and fast corners, both modes | slack >= 0 | lane +0.101 ns, block +0.017 ns; flat: func +0.165 ns, shift ports -0.142 ns | R008, R009, R010 |
| Recovery and removal | slack >= 0 at both corners | met (in the sign-off slack check) | R008, R009 |
| clk_lhc insertion and skew, lanes and top | at most 5.1 ns and 0.7 ns | 2.848 ns and 0.234 ns (slow) | R010 |
| clk_ro insertion and skew | at most 2.7 ns and 0.5 ns | 0.945 ns and 0.044 ns (slow) | R010 |
| Sampling spread within a lane | at most 0.4 ns | within 0.4 ns at both corners | R010 |
| Static IR drop | 1.5% per level (3% in all) | lane 0.04%, block 0.05% | R008, R009 |
| Lane utilization | 56% of the core less macros and halos | 55.8% (65.8% with macros) | R010 |
| Channels between lanes | at most 30 um | 29.76 um | R010 |
| Block outline | about 2.5:1 | 3,635.52 x 1,470.42 um (2.47:1) | R009 |
| TopMetal2 spacing (TM2.bR) | 5 um | no fault | R010 |
| DRC and LVS | clean | clean at both levels | R008, R009 |
| Coverage | 90% of lines and branches | met at both levels | R008, R009 |
| Mutants | 85% of 30, 70% of 20 in control | block met; lane 80% and 85% | R009, R011 |
| Placed cells | about 73,000 | 95,031 at `STRIPS` = 48 | R005 |

The runs are recorded in `runs/` with the commit of each; the main
sign-off figures of each level are in `runs/signoff.csv`.

## Repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `hre_pkg`, wrappers (`common/`), lane units (`lane/`), top units (`top/`) |
| `tb/` | self-checking testbench of `hre_top` and its reference model |
| `tests/` | own test inputs (`cases/`), testbenches of the own checks, cell stand-ins, the stop-restart simulation |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts, one per stage, and per-level settings |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits, the pending list |
| `designs/` | design descriptions read by sign-off |
| `doc/` | specification (`plan.rst`), interface, review table, integration notes |
| `runs/` | run table, run records and the recorded sign-off figures |

## Building and testing

The tools needed are those listed in `tools/README.rst` (synthesis, layout,
simulation and equivalence), Verilator, KLayout and OpenROAD for the GDS
merge and pictures, and the `signoff` command, which is the project's
sign-off. Every output goes to `build/`, which may be a link to a cache
folder.

| Command | What it does |
|---|---|
| `make lane-final`, `make top-final` | synthesis through routing, fill, GDS and (for the lane) the views the top reads |
| `make own-checks` | the project's own checks on the final layouts |
| `make stop-restart` | the stop-restart simulation on the RTL |
| `make signoff` | rebuilds both levels, runs the whole sign-off of the lane, then of the top, then the own checks |
| `make ci` | everything CI runs |

The test command is `make ci` (run by `.ci/run`); from a clean checkout it
took 21 minutes on 15 cores at commit c7a053f. It runs the sign-off
checks on the sources, testbench, coverage and mutants of both levels, the
lane's flow through global placement with its own checks, the equivalence of
that netlist with the RTL, the early sign-off of both levels, and every
bad-input case of the own checks.

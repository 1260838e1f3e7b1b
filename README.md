# Hit readout engine

The hit readout engine is the part of a barrel RPC coincidence-matrix trigger
ASIC that samples the strip levels of four chamber layers, tags each hit with
its crossing number and fine time, holds it for the trigger latency, and on
each accept ships one CRC-protected event frame to the off-detector readout.
It is implemented in IHP SG13G2 at 120.24 MHz as four copies of a hardened
lane (`hre_lane`) under a block top (`hre_top`) with 11 SRAMs.

![hre_top after routing](doc/images/hre_top_final.png)

*The routed block of release 1.9 (run R063): the four lanes, as hardened
blocks, along the south edge above one row of strip buffers; the top band
along the north edge with the coincidence SRAM at the centre and the
derandomizer pair flush with the north-east corner, and the lanes' port
registers in the band's first rows, whose wires run along the corridor under
the derandomizers. Only the top's own wires are drawn. The routed lane with
its spare islands picked out is in `doc/images/hre_lane_final.png` (the same
picture for release 1.8's lane and release 1.9's, whose layouts are equal).
Both pictures are written by `flow/picture.tcl` (`make lane-final-picture
top-final-picture`).*

## Status

Release 1.9 is signed off by the sign-off command at both levels in both
modes: SIGNOFF PASS for `hre_lane` (30 checks) and `hre_top` (31), and with
`--release` (31 and 32), in the release run R063, a clean clone of commit
5a7cff8 running `make signoff`. The figures below, the pictures and the
figures of the integration notes are those of R063. The build inputs are
those of commit 5a7cff8; later commits add run records and documents, name
the pending list's items more exactly, put R063's recorded figures into
`runs/signoff.csv` and add the bench run `join_bounds` (below). The sign-off
has not been run again with that run in its bench; the RTL, constraints and
flow are unchanged.

For every input that the interface allows, release 1.9 has release 1.8's
function at the block's pins, and release 1.8 meets the interface. Release
1.9's coincidence pipeline also takes accepts closer than the one per
crossing that the interface allows for `acc_strobe` (Block ports), which the
interface still forbids (DR81, which closes DR80): its entries follow a
crossing count that counter resets do not reset, and a queued read whose
entry is about to be written takes a copy first. The test `coin_queue`,
whose accepts come that close, fails on release 1.8's RTL (`make
release-1.8-tests`, run R062) and passes on release 1.9's RTL and final
netlists. The lane is release 1.8's: its final DEF and GDS are equal byte
for byte. Release notes: `doc/release.rst`.

`make signoff` took 6,793 s and ended with exit 2, only because `make
spare-report` finds two slew repair buffers of the top on the net of
`rst_lhc_n` beyond the 140 um reach of a spare island (278.3 and 177.3 um;
`spare_reach_top` in `signoff/pending`). Every other own check, both
equivalence proofs (EQUIVALENT) and `make handoff` (36 of 36 read-back lines)
passed.

`signoff/pending` holds two rows: `sram_power` is a `tool:` row (the
sign-off's power check weighs an SRAM's clock-pin states as if pins on one
net switched apart; tried again in R064, with the same result), and `make
sram-power` stands in with the joint states;
`spare_reach_top` above.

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
| 1.9 | this one | `make signoff` |
| 1.8 | 55b794f | `git checkout 55b794f && make signoff` |
| 1.7 | 18b27b2 | `git checkout 18b27b2 && make signoff` (release 1.6's layouts, the metal-only ECO and the block) |
| 1.6 | d92cbce | `git checkout d92cbce && make signoff` |
| 1.5 | e6fca81 | `git checkout e6fca81 && make signoff` (release 1.4's layouts, the ECO and the block; `make frozen-start` here builds its final layouts alone) |
| 1.4 | 6139fae | `git checkout 6139fae && make signoff` |
| 1.3 | 8f76bfc | `git checkout 8f76bfc && make signoff` |
| 1.2 | 4055ee4 | `git checkout 4055ee4 && make signoff` |
| 1.1 | 35c65f6 | `git checkout 35c65f6 && make signoff` |
| 1.0 | a56cec0 | `git checkout a56cec0 && make signoff` |

A rebuild of release 1.7 or earlier beside the present lock may fail the lock
check only where the lock has changed since. Release 1.7's ECO scripts and
patches (`eco/`, `flow/lane_eco.mk`, `flow/spare_eco.tcl` and the scripts
that it calls, `tools/eco.mk`, `signoff/*_eco.toml`, `tests/cases/eco/`) stay
in the tree outside the build and CI, and run at commit 18b27b2.

Closed:

- Specification (`doc/plan.rst`, sections Release 1.8 and Release 1.9 and
  the units that they change), interface (`doc/interface.rst`: the joining distance after a reset
  or a `clk_lhc` stop, fifteen outcomes that it had left open, two results for
  one crossing, the divider's stop and restart), review table
  (`doc/design_review.rst`, DR67 to DR73 for the faults, DR74 to DR80 from the
  review of their mends, DR81) and integration notes (`doc/integration.rst`,
  with release 1.9's figures).
- RTL of every unit at full size with `STRIPS` = 48, release 1.7's change
  included, and the mends of DR67 to DR73 and DR81: coincidence entries
  written only with a result, addressed by a crossing count that counter
  resets do not reset, cleared 16 crossings ahead, and copied for a queued
  read before they are written; the absent bound; the finished-frame count through `rst_ro_n`
  with the write side's flush level; the AXI slave's view of the `clk_lhc`
  side cleared by either reset; the divider stopped on a `clk_lhc` edge; the
  derandomizer's write enable cleared at once with address and data held;
  the ring's latency assertion against the sampling count of its own
  numbering.
- Reference model and self-checking testbench of `hre_top`, with a test of
  each fault (`make regressions`): on the RTL and the final netlists all
  eight pass; the seven of DR67 to DR73 fail on release 1.7's RTL (`make
  release-1.7-tests`) and `coin_queue` on release 1.8's (`make
  release-1.8-tests`). Bad-input cases make the ring's latency assertion and
  the coincidence pipeline's assertions fire (`tests/cases/ring_latency_late`,
  `tests/cases/coin_keep_off`).
- The joining distance after a reset or a `clk_lhc` stop is held at the pins
  on both sides of the interface's bound: the bench's `join_bounds` (in the
  sign-off's run with `resets` and `lhc_reset`) samples a counter reset at the
  last edge less than 11 periods after the release of `rst_lhc_n` or the fall
  of `stop_lhc_req`, which must join no lane, and at the first edge at least
  12 periods after it, which must join every lane. With the lanes' wait before
  joining one cycle shorter in the RTL, it fails on both
  (`tests/cases/join_delay_short`). It was added after R063, so R063's bench,
  coverage and mutant figures below are of the bench without it.
- The top's equivalence: the sign-off's register comparison lists three accept
  queue flags under `[[retimed]]`, whose reason says that nothing is retimed
  and which proof covers them; `make signoff` proves the top's synthesized and
  final netlists equal to the RTL with the registers unpaired, and fails when
  either proof fails (EQUIVALENT for both).
- The window selector's margin (release 1.7's `window_slack`): with the change
  synthesized, the stream match group keeps 1.046 ns against 0.5 ns.
- The project's own checks on the design that ships, every one passing but
  `make spare-report` (see Open).

Open:

- `spare_reach_top`: two slew repair buffers of the top on the net of
  `rst_lhc_n`, along the north edge near the west corner, lie beyond the
  140 um reach of a spare island (`load_slew19709` at 278.3 um and
  `load_slew23457` at 177.3 um); no fix was tried.
- Mutants of the top configuration 99 and 101 survive in the flush logic
  of the derandomizer: the case that needs it, a committed-frame count that
  has wrapped at 1,024 (DR75), has no run of the sign-off's bench, and
  `ro_reset_lost` is not in the sign-off's list of runs. The top's control
  mutants stand at 70%, the bar itself. Lane mutants 19, 20, 31 and 104
  survive as in release 1.7; 31 and 104 are proved unseen at the block's pins
  (R057), 19 only within the interface's allowance, 20 is read by `make
  rate-saturation` alone.
- DR79 (the AXI readies fall between `clk_cfg` edges at the assertion of
  `rst_lhc_n`, accepted with its reason).
- `make mutant-proofs` was not run for release 1.9. `make antenna-strict`
  found no marker on release 1.9's lane GDS (R065); the top's GDS is not
  checked by it.
- The flow's timer and the sign-off's differ on some paths and pins: the
  sign-off read a slew at a clock gate's test enable over the kit's limit
  where the flow read it under, which the ECO stage's slew margin now covers
  (R060).
- `sram_power` (`tool:`, above).
- From earlier releases: DR50 (part), DR53 to DR56; the three figures traced
  in R053 (flat setup in the configuration bridge, block IR drop above lane
  2, `clk_lhc` insertion at the clock mux) were not judged again against
  release 1.6's layout.
- CI time: over the aim of 20 minutes (section Building and testing).

## Targets and measured results

Every figure of release 1.9 is from run R063 (a clean clone of commit
5a7cff8, `make signoff THREADS=8 SIGNOFF_CORES=8`: the whole sign-off of
`hre_lane` and `hre_top` and the own checks on release 1.9's layouts,
parasitics extracted by the sign-off command or, for the own checks, by the
flow and scaled by corner); those of release 1.8 are from run R061 (commit
55b794f) unless named otherwise.

| Target | Specification | Release 1.9 (R063) | Release 1.8 (R061) |
|---|---|---|---|
| Function | the interface's outcomes, in the cases of DR67 to DR73 and DR80 | `make regressions`: the eight tests pass on the RTL and the final netlists | the seven tests of DR67 to DR73 pass; `coin_queue` fails (R062), in cases that the interface does not allow |
| Window selector's registers, setup at the slow corner | at least 0.5 ns (release 1.6) | stream match 1.046 ns, entries 2.662, marks and ages 1.818, descriptors 2.098 ns, every lane | the same |
| Block power, bench activity, typical corner | at most 120 mW (release 1.2 goal) | 49.19 mW; lane 8.71 mW; top's own 14.34 mW (joint states, `make sram-power`: 59.38, 10.74 and 16.42 mW) | 48.97 mW; lane 8.71 mW; top's own 14.12 mW (59.16, 10.74 and 16.19 mW) |
| Outline, pins and pin order | those of release 1.5 | the frozen check of each level against the DEF of release 1.5's outline, rows, macros and pins passes; supply pins equal (`make supply-pins`) | the same |
| Die area and outline | about 2.5:1; block at most 5,000,000 um2 and 2.4:1 to 2.6:1 | 3,548.64 x 1,406.58 um, 4,991,446 um2, 2.52:1; lane 873.60 x 1,073.52 um | the same |
| Sustained accept rate | one accept per 120 core cycles, 24 hits per event | 120 cycles, 24 hits, 0 events lost | the same |
| Stop and restart, 5 times each domain and lane, 50,000 core cycles | 0 events lost or corrupted beyond those flagged | 0 on the RTL and on the final netlists, 5 seeds each | the same |
| Strip to pipeline write | at most 12 core cycles (99.8 ns) | 95.534 ns (11.49 cycles), RTL and final lane netlist | the same |
| Setup, slow corner, 5% OCV, both modes | slack >= 0 | lane +0.452 ns, block +0.315 ns, flat +0.259 ns | +0.452, +0.698, +0.587 ns |
| Hold, slow and fast corners, both modes | slack >= 0 | lane +0.095 ns, block +0.124 ns, flat +0.068 ns; flat shift output hold +0.294 ns | +0.095, +0.129, +0.095 ns; +0.275 ns |
| Recovery and removal, flat, slow and fast corners | slack >= 0 | +0.417 / +0.639 ns (slow), +2.578 / +0.217 ns (fast) | +0.703 / +0.691 ns, +2.602 / +0.234 ns |
| Reset release on one edge in every region | each domain's release reaches all its flops in one cycle | every release flop reaches only its own region and all its registers: 3,878 ends a lane, 2,610 at the top; `make reset-release` | 3,878 ends a lane, 2,780 at the top |
| `clk_lhc` insertion and skew, lanes and top | at most 5.1 ns and 0.7 ns | 3.236 and 0.472 ns (slow), 1.263 and 0.188 ns (fast) | 2.816 and 0.365 ns, 1.114 and 0.150 ns |
| `clk_ro` insertion and skew | at most 2.7 ns and 0.5 ns | 1.182 and 0.097 ns (slow) | 1.074 and 0.041 ns |
| Sampling spread within a lane | at most 0.4 ns; 0.25 ns at the slow corner (release 1.6) | lanes 0 to 3: 0.126, 0.128, 0.127, 0.124 ns (slow); 0.031, 0.029, 0.030, 0.033 ns (fast) | 0.110, 0.110, 0.114, 0.111 ns (slow) |
| Static IR drop | 1.5% per level (3% in all) | lane 0.040%, block 0.116% (the lanes count 0 W inside the block) | 0.040%, 0.047% |
| Scan | every flop on a chain | lane chains of 1,939 and 1,939 flops, top chains of 788, 788, 787 and 787; 12 chains shift their pattern through (`make scan-shift`) | top chains of 830 |
| Lane utilization | 56% of the core less macros and halos | 56.4% without the spares, 57.7% with them | the same |
| Spare reach | every logic cell within 140 um of a spare island (implementation plan) | lane 134.9 um; top: two buffers beyond, at 278.3 and 177.3 um (`spare_reach_top`) | within 140 um at both levels |
| Channels between lanes | at most 30 um | 14.88 um | 14.88 um |
| TopMetal2 spacing (TM2.bR) | 5 um | no fault | no fault |
| DRC and LVS | clean | clean at both levels | clean |
| Coverage | 90% of lines and branches | lane 100% and 100%, block 99.0% and 98.6% | the same |
| Mutants | 85% of 30, 70% of 20 in control logic | lane 90% and 95%, block 86.7% and 70% | the same |
| Cells after routing | about 73,000 placed (the specification's estimate) | 102,805 (4 x 20,894 + 19,229) | 105,529 (4 x 20,894 + 21,953) |

The runs are recorded in `runs/` with the commit of each; the sign-off
figures of each configuration are in `runs/signoff.csv`.

## Repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `hre_pkg`, wrappers (`common/`), lane units (`lane/`), top units (`top/`) |
| `tb/` | self-checking testbench of `hre_top` and its reference model, and the derandomizer write-port watch that only the regression runs compile |
| `eco/` | release 1.7's change as it was made: the patches of the RTL and testbench, and the new logic as its ECO stage mapped it onto the spares (run at commit 18b27b2) |
| `tests/` | own test inputs (`cases/`, with release 1.7's ECO cases in `cases/eco/`), testbenches of the own checks, cell stand-ins, the stop-restart and late-synchronizer runs, the proofs of the surviving mutants (`proofs/`) |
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
| `make lane-final`, `make top-final` | both levels: synthesis through routing, ECO stage, fill, GDS and (for the lane) the views the top reads |
| `make own-checks` | the project's own checks on the final layouts and netlists |
| `make regressions`, `make release-1.7-tests`, `make release-1.8-tests` | the tests of the faults mended in releases 1.8 and 1.9 on the RTL and the final netlists; on release 1.7's RTL and on release 1.8's, where each must fail |
| `make top-equiv-synth`, `make top-equiv-final` | the top's synthesized and final netlists proved equal to its RTL, with the registers unpaired |
| `make stop-restart`, `make stop-restart-netlist` | the stop-restart simulation on the RTL and on the final netlists |
| `make chains` | the chains, incomplete, chain join, early crossings, closing slot, incomplete status, pending cut and reset pairs tests on the RTL and the final netlists |
| `make mutant-proofs`, `make mutant-proof-controls` | the proofs that the lane's surviving mutants cannot be seen at the block's pins, and their controls, each of which must fail |
| `make spare-report` | capacity and reach of the spare islands of both levels |
| `make sampling-parts`, `make window-slack` | the sampling spread's parts, and the window selector's slack by register group |
| `make antenna-strict` | the kit's antenna deck made stricter, on the lane's GDS |
| `make frozen-start`, `make top-pins` | the frozen check's start from release 1.5 rebuilt from its commit, and the top's pin file from that start |
| `make handoff` | the hand-off views of both levels, read back once |
| `make lane-final-picture`, `make top-final-picture` | the pictures of the routed levels |
| `make cell-breakdown`, `make worst-paths`, `make top-figures` | cells added by each layout stage, the worst paths of each level, the wire between the lanes and the top |
| `make decap-case` | the smallest layout that shows where decap cells break the kit's M1.b rule |
| `make signoff` | builds both levels, runs the whole sign-off of `hre_lane`, then of `hre_top`, then the own checks, then the top's two equivalence proofs |
| `make ci` | everything CI runs |

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
checks on the sources, testbench, coverage and mutants of both levels
(`hre_top` with its lanes simulated from the RTL on 7 cores, and `hre_lane`
inside the top's synthesized netlist on 5), and beside them at a lower
priority, one step after another on the cores that they leave: the lane's flow
through global placement with its own checks and the equivalence of that
netlist with the RTL, side by side with the layouts that the cases read (both
levels to their final netlists); the early sign-off of both levels; the 58
bad-input cases of the own checks (those that write the lane's own check files
one at a time, the others three at a time); and the workload with late
synchronizer bits. The own checks on the final layouts, the regression tests,
the whole sign-off, the hand-off and the mutant proofs are not in CI; they run
in `make signoff` (R063) and `make mutant-proofs` (R057).

CI passed in 1,285 s in a rehearsal of commit c802ddc from a clean checkout
with an empty `HOME`, its 59 bad-input cases failing as they should (R066). That is over the aim of 20 minutes; nothing was moved out of CI to
win time.

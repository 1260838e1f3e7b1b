# Hit readout engine

The hit readout engine is the part of a barrel RPC coincidence-matrix trigger
ASIC that samples the strip levels of four chamber layers, tags each hit with
its crossing number and fine time, holds it for the trigger latency, and on
each accept ships one CRC-protected event frame to the off-detector readout.
It is implemented in IHP SG13G2 at 120.24 MHz as four copies of a hardened
lane (`hre_lane`) under a block top (`hre_top`) with 11 SRAMs.

![hre_top after routing](doc/images/hre_top_final.png)

*The routed block of release 1.6 (run R052), which release 1.7 keeps: the four lanes, as hardened
blocks, along the south edge above one row of strip buffers; the top band
along the north edge with the coincidence SRAM at the centre and the
derandomizer pair flush with the north-east corner, and the lanes' port
registers in the band's first rows, whose wires run along the corridor under
the derandomizers. Only the top's own wires are drawn. The routed lane with
its spare islands picked out is in `doc/images/hre_lane_final.png`, and release 1.7's lane with
the spares in use picked out in `doc/images/hre_lane_eco_final.png`.*

## Status

Release 1.7 is signed off by the sign-off command at both levels, with one
target of the project missed: the change spends the window selector's 0.5 ns
setup margin (0.211 ns, see Open). It is release 1.6 with two changes in the
lane, made in the metal and via layers alone for a metal mask order: a window
that a third chained counter reset cuts is no longer flagged incomplete when
its closing slot is read exactly two cycles after the third (every record is
there), and `LANE_STATUS` bit 1 records a window closed with the incomplete
flag until software writes the register. Every new gate and register is a
spare cell of release 1.6's islands: no cell is added, removed, moved or
resized, and no layer below Metal1 or above Metal5 changes. Release 1.6's RTL,
testbench and flow scripts are as they were; the change is a patch in `eco/`
that make applies to copies of the RTL and testbench, and a scripted ECO stage
on release 1.6's routed lane (`flow/spare_eco.tcl`), which finds its joins in
the lane's netlist by query and proves each by simulation. Its build and
sign-off inputs are those of commit 243f8aa, at which the release run was made
(run R056). Later commits add the mutant proofs and the ECO lane's picture
(df31479), the ECO stage's taps, off in the release, whose mapping with them
rebuilds byte-identical (ff7593a, run R058), the arrangement of CI's steps
on the cores (85f4489 to 12056f1), and documents and records.

`make signoff` from a clean checkout builds release 1.6 from its sources,
applies the ECO stage and gives SIGNOFF PASS (30 passed) for `hre_lane_eco`
and SIGNOFF PASS (31 passed) for `hre_top_eco` in both modes at the slow,
typical and fast corners, then signs off release 1.6's own configurations
again (SIGNOFF PASS, 31 checks for `hre_lane` and 32 for `hre_top`, each with
its record). The lane's frozen check starts from release 1.6's final lane and
keeps its ports, pins, pin order, outline, placement and base layers, with 0
cells added, removed, resized and moved; its `layers` list the top metals and
their vias, which the change leaves as they are (Metal1 carries the landings
of the new Via1, DR60). The top's own layout is release 1.6's and only its GDS
takes the new lane; the command refuses a frozen table whose start is release
1.6's final top ("frozen.start is the final layout itself"), so the top's
table starts from the DEF of the outline, rows, macros and pins and keeps
ports, pins, pin order, outline and placement, and the block's mask change
list compares its GDS with release 1.6's layer by layer. The whole run took
7,635 s and ended with exit 2, because `make window-slack` fails (see Open);
both sign-offs and every other own check pass. `make handoff` writes every
view of both levels and both modes, with the mask change list of each level,
and reads each one back (38 of 38 in R056; both lists name Metal1 to Metal5
and Via1 to Via4 alone, and every count of the block's is four times the
lane's, so the top's own shapes do not change); `signoff run signoff/NAME.toml
--release` gives SIGNOFF PASS for `hre_lane_eco` (31 passed, 2,207 s) and
`hre_top_eco` (32 passed, 2,135 s). The release notes are in
`doc/release.rst`.

`signoff/pending` holds two rows. `sram_power` stays a `tool:` row: the
sign-off's power check weighs an SRAM's clock-pin states as if pins on one
net switched apart; tried again in R056, it reads the lane's ring at 0.715
mW where its accesses give 2.439 mW, and `make sram-power` stands in with
the joint states. `window_slack` is release 1.7's own miss (R058).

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
| 1.7 | this one | `make signoff` (release 1.6's layouts, the ECO and the block) |
| 1.6 | d92cbce | `git checkout d92cbce && make signoff`; here `make signoff-1.6` signs off the same layouts |
| 1.5 | e6fca81 | `git checkout e6fca81 && make signoff` (release 1.4's layouts, the ECO and the block; `make frozen-start` here builds its final layouts alone) |
| 1.4 | 6139fae | `git checkout 6139fae && make signoff` |
| 1.3 | 8f76bfc | `git checkout 8f76bfc && make signoff` |
| 1.2 | 4055ee4 | `git checkout 4055ee4 && make signoff` |
| 1.1 | 35c65f6 | `git checkout 35c65f6 && make signoff` |
| 1.0 | a56cec0 | `git checkout a56cec0 && make signoff` |

A rebuild of release 1.6 or earlier beside the present lock may fail the
lock check only where the lock has changed since.

Closed:

- Specification (`doc/plan.rst`, section Release 1.7 with the registers and
  the metal-only mapping), interface (`doc/interface.rst`, the closing slot at
  E3 + 2 and `LANE_STATUS` bit 1), review table (`doc/design_review.rst`, DR57
  to DR65 from the review of the change and its mapping, DR66 from the release
  run) and integration notes (`doc/integration.rst`).
- RTL of every unit at full size with `STRIPS` = 48 (release 1.6), and release
  1.7's change as `eco/rtl.patch`.
- Reference model and self-checking testbench of `hre_top`, with release 1.7's
  tests as `eco/tb.patch`: 12 sign-off runs at each level, all passing on the
  patched RTL and on the synthesized and final netlists; the new tests
  `closing_slot`, `incomplete_status` and `reset_pairs` fail on release 1.6's
  RTL and final netlists (`make release-1.6-tests`: 159, 48 and 84 errors on
  the RTL and the same on the final netlists, run on the working tree at
  243f8aa), and `pending_cut` holds the case of DR57; 14 hand-made mutants of
  the new logic fail the bench.
- The metal-only ECO: joins by query (`flow/eco_joins.py`), the new logic on
  the islands' kinds (`eco/lane_delta.sv`), the spare mapping with its
  registers clocked, reset and stitched (`flow/spare_eco.tcl`), the chains
  after it (`flow/eco_chains.py`), the layers it changed
  (`flow/eco_layers.py`) and the mask change lists
  (`scripts/mask_changes.py`).
- The project's own checks on the design that ships, every one passing but
  `make window-slack` (see Open), among them the spare report with the spares
  used, left and their legs, and the kit's antenna deck made stricter on the
  ECO's lane (no marker).
- The lane's surviving mutants of release 1.6: 28, 31 and 104 proved not to be
  seen at the block's pins from a reset of the specification's length, each
  proof with a control that fails (`make mutant-proofs`, R057).
- The spare probe's legs (R054): of three mappings of a change of release
  1.5's size, the one that keeps the entries' logic north of the macros meets
  the kit's antenna rule with four island diodes and timing on routed wires,
  so `spare_probe_legs` is closed.
- The three moved figures of release 1.6 traced (R053): flat setup, block IR
  drop and `clk_lhc` insertion all come from the top's own layout, which this
  change keeps, and are listed for the next respin.

Open:

- The window selector's margin (`window_slack` in `signoff/pending`, DR66):
  the new logic's loads on the match stage's gates of drive 1 leave the
  stream match group at 0.211 ns against 0.5 ns, seven registers under it in
  every lane, and the eight new keep registers, which the check does not
  name, at 0.075 to 0.645 ns. Taps through spares beside the drivers reached
  0.470 ns but broke the goal of 300 nets routed again and the flow's timing
  (R058); a further metal change of the window selector has about 0.2 ns.
- The flow's timer reads the new paths 0.35 to 0.45 ns later than the
  sign-off's (the kit's cell library against the flow platform's), and the
  lane's timing views come from it: flat setup +0.075 ns in the flow against
  +0.492 ns in the lane's sign-off (R055).
- Mutants: lane 19 and 20 of the ECO configuration (release 1.6's 18 and 19)
  survive, the first seen only within the interface's allowance, the second
  read by `make rate-saturation` but by no sign-off bench run; the proofs of
  R057 rest on the assumptions listed there.
- The three figures traced in R053 (flat setup in the configuration bridge,
  block IR drop above lane 2, `clk_lhc` insertion at the clock mux) lie in
  the top's own layout and wait for the next respin.
- The top's frozen table cannot start from release 1.6's final top, which
  the command refuses; the block's mask change list stands in for the top's
  own shapes (DR59). The sign-off's IR check counts the lanes at 0 W inside
  the block, so the block's figure is the top's own drop.
- From release 1.6: DR50 (reach counted to the island's centre), DR53 to DR56
  (lane utilization of the rows open to cells, the decap target, the spare
  stage's cost measured for two kinds, the top's island mix); 90 legs into
  the spares run beyond 140 um (the longest 998 um) and pass the router's
  antenna check and the stricter deck without a diode.
- `sram_power` (`tool:`, above).
- CI time: 1,551 to 1,964 s with the same arrangement, against release 1.6's
  1,502 s (section Building and testing).

## Targets and measured results

Every figure of release 1.7 is from run R056 (a clean clone of commit
243f8aa, `make signoff`: the whole sign-off of `hre_lane_eco` and
`hre_top_eco` and the own checks on release 1.7's layouts, parasitics
extracted by the sign-off command or, for the own checks, by the flow and
scaled by corner); those of release 1.6 are from run R052 (commit 36e10ec).

| Target | Specification | Release 1.7 (R056) | Release 1.6 (R052) |
|---|---|---|---|
| Function | no incomplete flag where no record is missing; `LANE_STATUS` bit 1 (release 1.7) | `closing_slot` (720 windows), `incomplete_status` (164 windows and the status word), `reset_pairs` (288) and `pending_cut` (108) pass on the patched RTL and the final netlists, with every test of release 1.6 | the first three fail: 159, 48 and 84 errors on the RTL |
| Metal-only change | every new gate and register a spare; no cell added, removed, resized or moved; no layer below Metal1 | 0, 0, 0, 0 (frozen check with base layers); Metal1 to Metal5 and Via1 to Via4 changed; 290 nets routed again (goal 300) | a full mask set |
| Spare cells | every new gate from the islands (release 1.7) | 117 used in 22 of the lane's 42 islands (46 nand2b, 25 inv_2, 17 a21o, 16 and2, 10 flops, 2 buf_2, 1 nand3); 486 logic spares and 42 diodes left; 255 legs, 90 beyond 140 um, the longest 998 um, no diode wired; top's 56 islands untouched | lane 42 islands, 795 cells; top 56, 931; 0 logic cells beyond 140 um |
| Window selector's registers, setup at the slow corner | at least 0.5 ns (release 1.6) | **missed**: 0.211 ns (stream match, seven registers under 0.5 ns; entries 1.876, marks and ages 1.349, descriptors 2.148 ns), every lane; the eight new keep registers 0.075 to 0.645 ns (R058) | 0.616 ns (stream match) |
| Block power, bench activity, typical corner | at most 120 mW (release 1.2 goal) | 48.35 mW; lane 8.76 mW; top's own 13.31 mW (joint states, `make sram-power`: 58.50, 10.78 and 15.39 mW) | 47.98 mW; lane 8.67 mW; top's own 13.31 mW (58.13, 10.69, 15.39 mW) |
| Outline, pins and pin order | those of release 1.6 (release 1.7) | the frozen check against release 1.6's final lane passes (with placement and base layers); the top against the DEF of release 1.5's outline, rows, macros and pins; supply pins equal | frozen against release 1.5 |
| Die area and outline | about 2.5:1; block at most 5,000,000 um2 and 2.4:1 to 2.6:1 | 3,548.64 x 1,406.58 um, 4,991,446 um2, 2.52:1; lane 873.60 x 1,073.52 um | the same |
| Sustained accept rate | one accept per 120 core cycles, 24 hits per event | 120 cycles, 24 hits, 0 events lost | the same |
| Stop and restart, 5 times each domain and lane, 50,000 core cycles | 0 events lost or corrupted beyond those flagged | 0 on the patched RTL and on the final netlists, 5 seeds each | the same |
| Strip to pipeline write | at most 12 core cycles (99.8 ns) | 95.534 ns (11.49 cycles), RTL and final lane netlist | 95.534 ns |
| Setup, slow corner, 5% OCV, both modes | slack >= 0 | lane +0.492 ns, block +0.453 ns, flat +0.075 ns (the flow's timer at a new keep register) | +0.515, +0.453, +0.241 ns |
| Hold, slow and fast corners, both modes | slack >= 0 | lane +0.093 ns, block +0.121 ns, flat +0.092 ns; flat shift output hold +0.241 ns | +0.094, +0.121, +0.093 ns; +0.236 ns |
| Recovery and removal, flat, slow and fast corners | slack >= 0 | +0.715 / +0.947 ns (slow), +2.675 / +0.328 ns (fast) | +0.709 / +0.947 ns, +2.673 / +0.328 ns |
| Reset release on one edge in every region | each domain's release reaches all its flops in one cycle | every release flop reaches only its own region and all its registers, 3,878 ends a lane with the ten new spare registers; `make reset-release` | 3,868 ends a lane |
| `clk_lhc` insertion and skew, lanes and top | at most 5.1 ns and 0.7 ns | 3.044 and 0.283 ns (slow), 1.185 and 0.116 ns (fast) | 3.044 and 0.290 ns, 1.174 and 0.107 ns |
| `clk_ro` insertion and skew | at most 2.7 ns and 0.5 ns | 1.338 and 0.047 ns (slow) | the same |
| Sampling spread within a lane | at most 0.4 ns; 0.25 ns at the slow corner (release 1.6) | lanes 0 to 3: 0.115, 0.119, 0.118, 0.121 ns (slow); 0.024, 0.023, 0.023, 0.023 ns (fast) | 0.114, 0.118, 0.117, 0.120 ns (slow) |
| Static IR drop | 1.5% per level (3% in all) | lane 0.041%, block 0.120% | the same |
| Scan | every flop on a chain | the ten new registers stitched: lane chains of 1,942 and 1,936 flops; 12 chains shift their pattern through (`make scan-shift`) | 1,934 and 1,934 |
| Lane utilization | 56% of the core less macros and halos | 56.3% without the spares, 57.5% with them (placement unchanged) | the same |
| Channels between lanes | at most 30 um | 14.88 um | 14.88 um |
| TopMetal2 spacing (TM2.bR) | 5 um | no fault | no fault |
| DRC and LVS | clean | clean at both levels | clean |
| Antenna, the kit's deck made stricter | no marker on the lane | no marker on the ECO's lane (`make antenna-strict`) | no marker |
| Coverage | 90% of lines and branches | lane 100% and 100%, block 99.1% and 98.7% | the same |
| Mutants | 85% of 30, 70% of 20 in control logic | lane 90% and 95%, block 86.7% and 80% | lane 86.7% and 95%, block 86.7% and 80% |
| Cells after routing | about 73,000 placed (the specification's estimate) | 100,316, as release 1.6 (117 of the lane's spares now in use) | 100,316 (4 x 20,698 + 17,524) with 4,111 spares |

The runs are recorded in `runs/` with the commit of each; the sign-off
figures of each configuration are in `runs/signoff.csv`.

## Repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `hre_pkg`, wrappers (`common/`), lane units (`lane/`), top units (`top/`) |
| `tb/` | self-checking testbench of `hre_top` and its reference model |
| `eco/` | release 1.7's change: the patches of the RTL and testbench, and the new logic as the ECO stage maps it onto the spares |
| `tests/` | own test inputs (`cases/`), testbenches of the own checks, cell stand-ins, the stop-restart and late-synchronizer runs, the proofs of the surviving mutants (`proofs/`) |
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
| `make lane-final`, `make top-final` | release 1.6's two levels: synthesis through routing, ECO, fill, GDS and (for the lane) the views the top reads |
| `make eco` | release 1.7: the patched RTL synthesized, the ECO stage on release 1.6's routed lane, its views, and the block's GDS with the new lane |
| `make eco-pictures` | the picture of the ECO's lane with the spares in use picked out |
| `make own-checks` | the project's own checks on the design that ships (`RELEASE=1.6` takes release 1.6) |
| `make stop-restart`, `make stop-restart-netlist` | the stop-restart simulation on the RTL and on the final netlists |
| `make chains` | the chains, incomplete, chain join, early crossings, closing slot, incomplete status, pending cut and reset pairs tests on the RTL and the final netlists |
| `make release-1.6-tests` | release 1.7's new tests on release 1.6's RTL and final netlists, where each must fail |
| `make mutant-proofs`, `make mutant-proof-controls` | the proofs that the lane's surviving mutants cannot be seen at the block's pins, and their controls, each of which must fail |
| `make spare-report`, `make spare-probe` | capacity and reach of the spare islands with the spares used and left and their legs, and the probe's mappings of a change of release 1.5's size (`PROBE_DESIGN`) |
| `make sampling-parts`, `make window-slack` | the sampling spread's parts, and the window selector's slack by register group |
| `make antenna-strict` | the kit's antenna deck made stricter, on the lane's GDS |
| `make frozen-start`, `make top-pins` | the frozen check's start from release 1.5 rebuilt from its commit, and the top's pin file from that start |
| `make handoff` | the hand-off views of both levels with the mask change lists, read back once |
| `make cell-breakdown`, `make worst-paths`, `make top-figures` | cells added by each layout stage, the worst paths of each level, the wire between the lanes and the top |
| `make decap-case` | the smallest layout that shows where decap cells break the kit's M1.b rule |
| `make signoff` | builds release 1.6 and the ECO, runs the whole sign-off of `hre_lane_eco`, then of `hre_top_eco`, then the own checks, then the sign-off of release 1.6's configurations |
| `make ci` | everything CI runs |

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
checks on the sources, testbench, coverage and mutants of release 1.7's
configurations at both levels (`hre_top_eco` with its lanes simulated from the
patched RTL on 7 cores, and `hre_lane_eco` inside the top's synthesized
netlist on 5), and beside them at a lower priority, one step after another on
the cores that they leave: the lane's flow through global placement with its
own checks and the equivalence of that netlist with the RTL, side by side with
the layouts that the cases read (release 1.6's two levels, the ECO stage and
the block's release 1.7 netlist); the early sign-off of both levels; the 60
bad-input cases of the own checks (those that write the lane's own check files
one at a time, the others three at a time); and the workload with late
synchronizer bits. From a clean checkout with an empty `HOME` it passed at
every rehearsal with the 60 cases failing as they should, in 1,551 s at
12056f1 and in 1,964 s at 74c5208, whose `Makefile` is the same as 12056f1's
and HEAD's. Both miss release 1.6's 1,502 s, the bound set for this release:
the patched bench's new tests make each mutant's run longer, and the two
sign-off runs' bench builds and mutants take nearly all of the time. Nothing
was moved out of CI to win time. The rehearsals of release 1.7 on clean clones
took 2,095 s at df31479 (beside the release run), 1,765 s at 9496b25 (release
1.6's arrangement), 1,810 s at 85f4489 (more cores for the top's run), 1,589 s
at a561a11 (the steps beside the sign-off runs), 1,551 s at 12056f1 (those
steps at a lower priority), 1,845 s at 63eb418 (the top's run started before
the top's synthesis, taken back) and 1,964 s at 74c5208; the top's bench build
alone took from 383 to 934 s between them on this machine. The whole sign-off,
the own checks on the final layouts, the hand-off, the release runs and the
mutant proofs are not in CI; they run in the release run (R056) and `make
mutant-proofs` (R057).

# Hit readout engine

The hit readout engine is the part of a barrel RPC coincidence-matrix trigger
ASIC that samples the strip levels of four chamber layers, tags each hit with
its crossing number and fine time, holds it for the trigger latency, and on
each accept ships one CRC-protected event frame to the off-detector readout.
It is implemented in IHP SG13G2 at 120.24 MHz as four copies of a hardened
lane (`hre_lane`) under a block top (`hre_top`) with 11 SRAMs.

FIGURE_PICTURE

## Status

STATUS_TEXT

## Targets and measured results

RESULTS_TABLE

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

The tools needed are those of `tools/README.rst` and the `signoff` command,
which is the project's sign-off. `build/` is where every output goes; it may
be a link to a cache folder.

The test command is `make ci` (run by `.ci/run`). It runs the sign-off
checks on the sources and testbench of both levels, the lane's flow through
global placement with its own checks, the equivalence of that netlist with
the RTL, the early sign-off of both levels and the floorplan check.

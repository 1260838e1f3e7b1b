R052: release 1.6 from a clean clone
====================================

A clean clone of commit 36e10ec ran ``make signoff THREADS=8
SIGNOFF_CORES=8``, then ``make handoff`` beside ``signoff run
signoff/NAME.toml --release`` for both levels. The clone built both levels
from their sources to GDS, with the frozen check of each level against
release 1.5's outline, rows, macros and pins (``signoff/start/``).

Sign-off
--------

::

    SIGNOFF PASS hre_lane: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS hre_top: 31 passed; not applicable: rebuilt, faults, record

The whole ``make signoff`` took 3,528 s and ended with exit 0, every own check
passing.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``hre_lane``
     - ``hre_top``
   * - setup slack, slow corner (ns)
     - +0.515
     - +0.453
   * - hold slack, fast corner (ns)
     - +0.094
     - +0.121
   * - power, typical corner, bench workload (mW)
     - 8.67
     - 47.98
   * - static IR drop
     - 0.041%
     - 0.120%
   * - placed cells, logic cells
     - 20,698, 16,111
     - 17,524, 10,730
   * - coverage, lines and branches
     - 100%, 100%
     - 99.1%, 98.7%
   * - mutants, of 30 and of 20 in control
     - 86.7%, 95%
     - 86.7%, 80%
   * - frozen check: ports, pins, pin order, outline
     - pass
     - pass

Own checks
----------

::

    PASS flat timing (func and shift, slow and fast)
    clk_lhc setup 0.241 (slow), hold 0.093 (fast); clk_scan hold 0.093, output hold 0.236 (fast)
    recovery 0.709 / removal 0.947 (slow), 2.673 / 0.328 (fast)
    PASS clk_lhc: insertion 3.044 ns (at most 5.1), skew 0.290 ns (at most 0.7)
    PASS clk_ro: insertion 1.338 ns (at most 2.7), skew 0.047 ns (at most 0.5)
    sampling spread, slow: 0.114 0.118 0.117 0.120; fast: 0.024 0.023 0.023 0.023
    sampling parts, slow: strip 0.062, clock 0.055 to 0.061, edges 0.047 to 0.052 (0.049 to 0.054 at the lane's clock pin)
    PASS window selector setup slack at the slow corner: every group at 0.5 ns or more (stream match 0.616)
    PASS reset release
    pass  utilization of the free area 0.563 within 0.56 +-0.02; with spares 0.575
    PASS channel check: 14.88 um
    PASS supply pins of both levels against signoff/start/
    spare report: pass (lane 42 islands, 795 cells; top 56, 931; 0 logic cells beyond 140 um)
    PASS TM2.bR
    RESET CHECK PASS
    LATENCY worst 95.534 ns, 11.49 cycles, bound 99.8 ns (12 cycles)
    RING STALE PASS (RTL and lane netlist)
    PASS scan shift: 12 chains shift their pattern through (lane chains 1,933 and 1,934; top 692 to 693)
    stop-restart: 0 of 5 seeds failed on the RTL, 0 of 5 on the final netlists
    sync delay: 0 of 3 seeds failed, 0 events lost
    rate saturation: BENCH PASS
    chains, incomplete, chain join, early crossings: BENCH PASS on the RTL and the final netlists
    PASS sram power: block 58.13 mW (check 47.98 mW) <= 120 mW

The chains tests on the final netlists:

::

    chains: 15 cases, 332 windows ... errors 0
    incomplete: 7 cases, 192 windows ... errors 0
    chain join: 3 cases, 84 windows ... errors 0
    early crossings: 10 cases, 380 records matched to their hits, 70 with the overflow flag, 0 wrong; errors 0

The new tests on release 1.5
----------------------------

``make release-1.5-tests`` on the working tree at 36e10ec ran the three new
tests on release 1.5's RTL (commit 7e810a6) and on its final netlists. Every
run ended in BENCH FAIL, with 135, 217 and 83 errors, the same on the RTL and
the netlists. The first error lines of each:

::

    early_crossings: event 0 lane 0 (crossing 51, window distance 2): seen absent 0 late 0 incomplete 0
      overflow 0 count 6, expected absent 0 late 0 incomplete 0 overflow 1 count 4
    incomplete: event 7 lane 1 (crossing 636, window distance 3561): seen absent 0 late 0 incomplete 0
      overflow 0 count 4, expected absent 0 late 0 incomplete 1 overflow 0 count 4
    chain_join: event 6 lane 0 (crossing 907, window distance 3563): seen absent 0 late 0 incomplete 0
      overflow 0 count 0, expected absent 0 late 0 incomplete 1 overflow 0 count 0

In the first, release 1.5 gives a short crossing's lane six records and no
overflow flag where the interface allows four with the flag; in the others
it closes a window early with no flag.

Hand-off and release runs
-------------------------

``make handoff`` wrote every view of both levels and both modes, Liberty
per mode and corner with the arcs of ``clk_cfg_out``, and read each one back:
36 passed, 0 failed. A full mask set needs no mask change list, so the
hand-off has none. The manifest names commit 36e10ec with one path changed,
``runs/signoff.csv``, which the sign-off's record had just written.

::

    SIGNOFF PASS hre_lane: 31 passed; not applicable: rebuilt, levels, faults   (--release, 1,760 s)
    SIGNOFF PASS hre_top: 32 passed; not applicable: rebuilt, faults            (--release, 1,882 s)

After the release runs, ``make antenna-strict`` (the kit's antenna deck made
stricter) found no marker on the lane's GDS, ``make spare-probe`` gave the
same figures as in R051 (setup +0.485 -> +0.483 ns, hold +0.093 -> +0.072
ns, 71 of 198 legs beyond 140 um, the longest 586 um), and the pictures in
``doc/images`` were drawn from this clone's final layouts.

The final DEFs of both levels are byte-identical to those of the working
tree's build of commit 8078be8 (R051). After the run, commit d6bd3f5 moved the
flat checks' corner-scaled parasitics beside each session's summary, because
two bad-input cases running side by side in CI read a copy that another
session was writing (STA-1670). ``make flat-timing sampling-spread
reset-release`` with that script on the same layouts gave the same figures.

Not run in this clone: ``make release-1.5-tests`` (above, on the working
tree with release 1.5's final netlists from this machine's build of its
inputs), and ``make ci``, which ran on a clean clone of its own: on a clean clone of d6bd3f5 with an empty ``HOME`` it passed in 1,502 s
with 43 bad-input cases failing as they should. An earlier clone of 5a69d60
stopped after 9 s, since the lane's sign-off run started before the top's
netlist that its bench runs in (fixed in 21496df), and one of 21496df failed
two bad-input cases on the shared scaled parasitics (fixed in d6bd3f5).

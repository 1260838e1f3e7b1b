R037: release 1.3 from a clean checkout
=======================================

A clean clone of commit 7882431, with an empty build
folder, ran ``make signoff``: both levels of release 1.2 rebuilt from their
sources to GDS, the ECO of the lane with its views, the block's GDS with the
ECO'd lane, the whole sign-off of ``hre_lane_eco`` and then of
``hre_top_eco`` with ``--record``, and every own check on the design that
ships. ``make handoff``, ``signoff run signoff/NAME.toml --release`` for both
configurations and ``make signoff-1.2`` followed in the same clone.

A first clone of commit 5b2f317 stopped after the lane's sign-off passed:
the removal of the block's frozen list had taken its two modes with it, and
the block's sdc and constrained checks failed on ``clk_scan`` ("no mode
defines a clock on it"). Commit 7882431 put the modes back, and the run was
made again from the start.

Sign-off
--------

::

    SIGNOFF PASS hre_lane_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS hre_top_eco: 30 passed; not applicable: frozen, rebuilt, faults, record
    PASS  goals        6 of 6 items passed        (lane: cells_added 102, nets_rerouted 231)
    PASS  goals        8 of 8 items passed        (block: power_mw 46.161, die_aspect 2.5229)

The record check wrote 16 and 17 figures to ``runs/signoff.csv``. The block
has no frozen list, since its layout is that of release 1.2.

.. list-table:: Release 1.3 against release 1.2
   :header-rows: 1

   * - Figure
     - 1.2 (R032)
     - 1.3 (R037)
   * - setup slack lane, block, flat, ns
     - +0.377, +0.584, +0.446
     - +0.404, +0.584, +0.446
   * - hold slack lane, block, flat, ns
     - +0.096, +0.143, +0.093
     - +0.096, +0.143, +0.093
   * - flat shift output hold, ns
     - +0.307
     - +0.299
   * - sampling spread, slow, ns
     - 0.201
     - 0.202
   * - ``clk_lhc`` insertion and skew, slow, ns
     - 3.103, 0.489
     - 3.103, 0.487
   * - block and lane power, sign-off figure, mW
     - 46.11, 8.29
     - 46.16, 8.30
   * - the same with the SRAMs' enables in their joint states, mW
     - 56.25, 10.30 (R035)
     - 56.31, 10.32
   * - cells after routing
     - 93,954
     - 94,362
   * - mutants lane, block (all and control)
     - 86.7% and 80%, 86.7% and 70%
     - 86.7% and 95%, 86.7% and 80%
   * - coverage lane, block (lines and branches)
     - 99.7% and 99.2%, 99.0% and 98.4%
     - 99.7% and 99.6%, 99.0% and 98.5%

The lane's setup slack rose because repair buffered the new nets at the end
of its longest path (R036). The flat shift output hold lost 8 ps and the
spread 1 ps through the new delays inside the lanes. The power rose by 0.05
mW with the 102 new cells.

Own checks
----------

Every own check passed: flat timing in both modes at both corners, the
clock check at three corners, sampling spread, reset release, channels,
TopMetal2 spacing, the four-state reset check and the strip-to-write latency
(95.534 ns) on the RTL and the netlists, stale ring slots on both, scan
shift through 12 chains, stop-restart on the patched RTL and the final
netlists (5 seeds each, 0 events lost or corrupted beyond those flagged),
the workload with late synchronizer bits (3 seeds), the rate counters'
saturation, and the SRAM power::

    PASS sram power: block 56.31 mW (check 46.16 mW) <= 120 mW
    PASS sram power fails at a goal of 10 mW, as it should

``make handoff`` wrote the views of both levels from the ECO'd lane and the
block with it, and read each back (24 passed, 0 failed).

Release runs
------------

``signoff run signoff/NAME.toml --release`` passed for both configurations,
with the 'tool:' row of the SRAM power figures on the pending list::

    SIGNOFF PASS hre_lane_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS hre_top_eco: 31 passed; not applicable: frozen, rebuilt, faults

``make signoff-1.2`` then signed off release 1.2's configurations once on the
databases of release 1.2 that the same run rebuilt::

    SIGNOFF PASS hre_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hre_top: 31 passed; not applicable: frozen, rebuilt, faults

What was not run: gate-level runs of ``+test=rate_saturation``, which runs on
the RTL alone, and a mutant draw with another seed, which would place mutants
in the ECO's added logic.

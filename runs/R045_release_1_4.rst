R045: release 1.4 from a clean checkout
=======================================

A clean clone of commit f1d6a28, with an empty build folder, ran ``make
signoff``: release 1.3's final layouts rebuilt from its commit (``make
release-1.3``), both levels of release 1.4 built from their sources to GDS,
the top's hand-off views that the lane's configuration reads, the whole
sign-off of ``hre_lane`` and then of ``hre_top`` with ``--record``, and every
own check. ``make handoff`` and ``signoff run signoff/NAME.toml --release``
for both levels followed in the same clone.

A first clone of commit 5d930b5 passed the lane's sign-off, and the block's
failed two checks:

::

    FAIL  frozen       2 of 4 items passed
            fail pins: 218 changes: acc_bcid[0] (was Metal4 1115.9 1405.86 1116.1 1406.58, is Metal4 1141.82 ...
            fail pin_order: 26 changes: acc_bcid[0] (was top edge after stop_lane_req[3], is top edge after acc_bcr) ...
    FAIL  crossings    7 of 9 items passed
            fail unlisted/func: 1 crossings with no [[crossing]] entry: u_clocks.u_ro_reset.stage[1] (clk_ro) to scan_out[3] (clk_lhc)

The top's pin placer had placed the north, east and west pins by the new
netlist's connections, within the same regions as in release 1.3. The
floorplan now places them from a file that ``make top-pins`` writes from
release 1.3's final layout, and all 426 signal pins of the new floorplan equal
release 1.3's. The scan stitch ends a chain on the last safe flop in its
order, which the new placement moved from a readout output register, whose
path to ``scan_out`` the configuration lists, to a reset synchronizer's
second stage. The top's setting ``scan_tail_cells`` now ends that chain on a
readout output register again. Both checks passed on the rebuilt block in
the working tree, and the run was made again from the start.

Sign-off
--------

::

    SIGNOFF PASS hre_lane: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS hre_top: 31 passed; not applicable: rebuilt, faults, record
    PASS  frozen       4 of 4 items passed                  (both levels)
    PASS  goals        8 of 8 items passed                  (block: power_mw 49.101, die_aspect 2.5229)

The record check wrote 16 and 17 figures to ``runs/signoff.csv``.

.. list-table:: Release 1.4 against release 1.3
   :header-rows: 1

   * - Figure
     - 1.3 (R037)
     - 1.4 (R045)
   * - setup slack lane, block, flat, ns
     - +0.404, +0.584, +0.446
     - +0.281, +0.634, +0.440
   * - hold slack lane, block, flat, ns
     - +0.096, +0.143, +0.093
     - +0.093, +0.129, +0.093
   * - flat shift output hold, ns
     - +0.299
     - +0.269
   * - flat recovery and removal, slow and fast, ns
     - +0.676 / +0.970, +2.594 / +0.327
     - +0.664 / +0.924, +2.593 / +0.314
   * - sampling spread, slow and fast, ns
     - 0.202, 0.078
     - 0.332, 0.104
   * - ``clk_lhc`` insertion and skew, slow, ns
     - 3.103, 0.487
     - 2.847, 0.452
   * - ``clk_ro`` insertion and skew, slow, ns
     - 1.345, 0.035
     - 1.176, 0.035
   * - block and lane power, sign-off figure, mW
     - 46.16, 8.30
     - 49.10, 8.99
   * - the same with the SRAMs' enables in their joint states, mW
     - 56.31, 10.32
     - 59.25, 11.01
   * - static IR drop, lane and block
     - 0.043%, 0.040%
     - 0.065%, 0.060%
   * - cells after routing, spares included
     - 94,362
     - 97,122 (1,666 spares)
   * - mutants lane, block (all and control)
     - 86.7% and 95%, 86.7% and 80%
     - the same
   * - coverage lane, block (lines and branches)
     - 99.7% and 99.6%, 99.0% and 98.5%
     - the same

The figures of the spares, the top's placement and the decap cells are in
Hit readout engine releases, section Release 1.4. The layouts of this run
equal those of the working tree built from the same commit, file by file
(final DEF, netlist, SPEF and GDS of both levels), where ``make top-figures``
measured the wire between the lanes and the top.

Own checks
----------

Every own check passed: flat timing in both modes at both corners, the
clock check at three corners, sampling spread, reset release, channels and
utilization, TopMetal2 spacing, the four-state reset check and the
strip-to-write latency (95.534 ns) on the RTL and the netlists, stale ring
slots on both, scan shift through 12 chains, stop-restart on the RTL and on
the final netlists (5 seeds each, 0 events lost or corrupted beyond those
flagged), the workload with late synchronizer bits (3 seeds), the rate
counters' saturation and the SRAM power:

::

    u_ring.u_ring.u_macro               hre_lane  A 4170 writes; B 7296 reads     0.715         2.439
    lane hre_lane: check 8.989 mW, corrected 11.007 mW
    block hre_top: check 49.101 mW, corrected 59.248 mW (own 15.218 mW and 4 lanes at 11.007 mW)
    PASS sram power: block 59.25 mW (check 49.10 mW) <= 120 mW

The power check's SRAM figures are as low as in R035, so the 'tool:' row
stays in ``signoff/pending``.

Hand-off
--------

``make handoff`` wrote the 30 views and failed 4 of its 36 read-back lines,
the SDC views of both levels in both modes:

::

    FAIL hre_top/hre_top_func.sdc: 23 other gaps from check_setup (Warning: There are 23 unclocked register/latch pins.,   spare_00_12/CLK and 22 more), 0 unconstrained ends

The spare flops' clocks are tied low by design, which the placed check
already took into account and the read-back did not. Commit 7e192ed leaves
out a spare flop's clock pin driven by a tie cell there too. ``make
handoff`` made again in the same clone at commit 7793590, which carries that
change and changes no other script, rewrote no view and passed 36 of 36
read-back lines.

Release runs
------------

::

    SIGNOFF PASS hre_lane: 31 passed; not applicable: rebuilt, levels, faults   (--release)
    SIGNOFF PASS hre_top: 32 passed; not applicable: rebuilt, faults            (--release)

Not run
-------

The mutant draws inside the spare cells (they have no function to
mutate), a metal-only change that uses a spare beyond the probe of R044, and
the kit's antenna deck made stricter, so that a diode counts only where it
joins on the same layer (IHP SG13G2's antenna rules Ant.a to Ant.i), on the
top's GDS. That deck ran later on release 1.4's lane (no marker in 31 rules,
``scripts/antenna_strict.py``) and on release 1.5's (R048).

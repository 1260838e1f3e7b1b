R043: spare cell islands, first layouts
=======================================

Commit 39e7e12 (the spare stage) on the RTL of release 1.3, built from
synthesis to final layout at both levels, with the own checks that follow
below. The lane and the top were built once without spares first (commit
f4661bb, the RTL of release 1.3 synthesized afresh), which is the baseline of
the tables.

Placement of the islands
------------------------

Four arrangements were tried on the lane before the one in the plan
(Hit readout engine implementation plan, section Spare cells).

.. list-table::
   :header-rows: 1

   * - arrangement
     - islands
     - result
   * - lattice from the core's edge, islands among the legal cells, then
       legalized again
     - 38 (646 cells, 3.2%)
     - the sampler's keep-out pushed the first row of islands 40 um up, so
       the sampler rows and the north band took 15 islands more
   * - lattice from the lowest logic cell, sampler rows served from the
       keep-out's edge, 17 cells an island
     - 30 (510 cells)
     - global route 1 track over on 1 gcell edge, in the east channel at the
       store's north-east corner
   * - as above, 14 cells, islands kept out of the side channels and 30 or
       60 um beyond their ends
     - 23 to 25
     - global route 1 to 3 tracks over on 1 to 3 edges, in the east channel
       beside the store
   * - the side channels capped at 50% cell density for the placer
     - none placed
     - setup -2.479 ns and 28 congested edges at placement; taken back
   * - islands among the globally placed cells, before legalization (plan)
     - 24 (336 cells)
     - 5 congested edges at placement (6 without spares), global route clean

The east channel beside the store carries about 890 cells of the window
selector, the ring and the buffer in both releases (802 in release 1.2), and
its global route had only a few tracks to spare without spares. Islands
placed after legalization move a row's worth of cells each, and the second
legalization pushed some of them into the channel. Inserted before
legalization, the islands are one more obstacle that the legalizer places
the cells around once, and the channel's congestion at placement fell
below that of the baseline. Cells that global placement had left over a
macro are counted with the macro's keep-out, since legalization moves them
beside it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - lane, no spares
     - lane, spares
     - top, spares
   * - islands, on the lattice and added
     -
     - 24 (19 and 5)
     - 19 (13 and 6)
   * - spare cells
     -
     - 336
     - 266
   * - farthest logic cell from an island
     -
     - 139.98 um
     - 223.97 um
   * - farthest cell inside a keep-out
     -
     - 347.4 um
     - 254.7 um
   * - utilization of the free area after global placement
     - 0.558
     - 0.564 with spares
     -
   * - cells after routing
     - 19,690
     - 20,152
     - 16,155
   * - setup, slow, flow's figure
     - +0.395 ns
     - +0.293 ns
     - +0.604 ns
   * - hold, fast, flow's figure
     - +0.105 ns
     - +0.093 ns
     - +0.140 ns
   * - sampling spread, slow, lane's own figure
     - 0.369 ns
     - 0.274 ns
     -

The lane's setup slack varies by about 0.1 ns between placements of the same
netlist, and no path of the spares' tie nets is timed. The flat checks on
these layouts passed: setup +0.442 ns (func, slow), hold +0.093 ns
(func, fast), shift output hold +0.300 ns, recovery and removal +0.622 and
+0.934 ns (slow), ``clk_lhc`` insertion 2.823 ns with 0.364 ns skew (slow),
sampling spread 0.300 to 0.309 ns in the four lanes (slow), reset release,
scan shift through 12 chains, the four-state reset check, latency and stale
ring slots on the lane netlist, and the channel check.

Sign-off of the lane with spares
--------------------------------

``signoff run signoff/hre_lane.toml --only
size,equiv,rtl,structure,crossings,frozen,placement,clocks,constrained,electrical``
on these layouts::

    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       4 of 4 items passed
    PASS  rtl          6 of 6 items passed
    PASS  constrained  19 of 19 items passed

The spares need no entry in the configuration: their outputs carry no net,
and the sign-off takes the tied clock pins without a complaint. The project's
own placed check did not: ``check_setup`` listed the 24 spare flops' clock
pins as unclocked, and flat timing in ``shift`` found their scan enables not
held high. Both checks now leave out a spare flop whose clock or enable is
driven by a tie cell, and count it.

Not run: the whole sign-off, the block's sign-off checks with spares, and
the bench's gate-level runs on these netlists (the release run makes them).
The sampling spread of 0.30 ns is 0.1 ns above release 1.3's 0.20 ns; it comes
with the new synthesis and placement, not the spares, since the lane without
spares gave 0.369 ns on its own figure.

R048: release 1.5 from a clean clone
====================================

A clean clone of commit f152e25 ran ``make signoff THREADS=8
SIGNOFF_CORES=8``, then ``make handoff``, then ``signoff run
signoff/NAME.toml --release`` for ``hre_lane_eco`` and ``hre_top_eco``. The
clone rebuilt release 1.4's layouts from the unchanged sources and release
1.3's final layouts from its commit (the start of release 1.4's frozen
check), made the ECO of release 1.5 on release 1.4's routed lane (84 new
cells, R047), and the block with the new lane.

Sign-off
--------

::

    SIGNOFF PASS hre_lane_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS hre_top_eco: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS hre_lane: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS hre_top: 32 passed; not applicable: rebuilt, faults

The last two are release 1.4's configurations, run after release 1.5's on the
rebuilt databases, with the frozen check of release 1.3's outline, pins and
pin order. The whole ``make signoff`` took 6,046 s and ended with exit 2 for
the one own check below.

The lane's frozen check against release 1.4's final lane passed on ports,
pins, pin order, outline and placement, and its goals: 84 cells added, none
removed, resized or moved, 205 nets routed again against the plan's 320. The
top has no frozen list, since the command refuses one whose start is the
final layout; its own layout is release 1.4's.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``hre_lane_eco``
     - ``hre_top_eco``
   * - setup slack, slow corner (ns)
     - +0.274
     - +0.611
   * - hold slack, fast corner (ns)
     - +0.093
     - +0.129
   * - power, bench activity, typical corner (mW)
     - 9.02
     - 49.24
   * - static IR drop
     - 0.065%
     - 0.060%
   * - coverage, lines and branches
     - 100%, 100%
     - 99.1%, 98.7%
   * - mutants, all and control
     - 86.7%, 95%
     - 86.7%, 80%
   * - cells placed
     - 20,234
     - 16,522

Own checks
----------

Every own check passed but one: the SRAM power check looked for release
1.4's sign-off folder (``build/signoff/hre_lane``), which ``make signoff``
now fills only after the own checks, and failed with ``FAIL sram power: no
sign-off output folder build/signoff/hre_lane``. Commit 6dd5252 points the
check at the configurations that ship; pulled into the same clone and run
again on the same sign-off output:

::

    lane hre_lane: check 9.024 mW, corrected 11.043 mW
    block hre_top: check 49.242 mW, corrected 59.389 mW (own 15.218 mW and 4 lanes at 11.043 mW)
    PASS sram power: block 59.39 mW (check 49.24 mW) <= 120 mW
    PASS sram power fails at a goal of 10 mW, as it should

The chains test passed on the RTL and the final netlists, stop-restart on the
final netlists with 5 seeds, scan shift through all 12 chains (lane chain 0
at 1,925 flops, 1,924 cycles), the four-state reset check, the reset release
check with the three new registers (lane release flops reach 3,846 ends
each), flat timing in both modes at both corners (setup +0.410 ns, hold
+0.093 ns, shift output hold +0.269 ns, recovery and removal +0.659 and
+0.924 ns slow, +2.591 and +0.314 ns fast), the clock check (``clk_lhc``
insertion 2.847 ns and skew 0.451 ns at the slow corner) and the sampling
spread (0.333 ns at most, slow).

IHP SG13G2's antenna deck made stricter, so that a diode counts only where it
joins on the same layer (rules Ant.a to Ant.i), ran on the ECO's lane GDS
with ``make antenna-strict`` in the working tree at the same layout (the
GDS's checksum equal to the clone's): no marker in 31 rules, 6.9 minutes.
A metal-only change could have added no antenna diode, so this deck was the
one to judge its legs by; the new cells of the release pass it as well. It
did not run on the block's GDS.

Hand-off and release runs
-------------------------

``make handoff`` wrote the 30 views and the two mask change lists and read
back 38 of 38 lines in 341 s. The manifest names commit f152e25 with one
path changed, ``runs/signoff.csv``, which the sign-off had just recorded.
The mask change lists pass as lists of a release on every layer:

::

    PASS hre_lane/hre_lane_mask_changes.txt: ... changed shapes on layers other than metal and via:
      Activ.drawing (1/0) 824, GatPoly.drawing (5/0) 433, Cont.drawing (6/0) 2201, pSD.drawing (14/0) 474,
      NWell.drawing (31/0) 224, prBoundary.boundary (189/4) 224; on metal and via: Metal1.drawing (8/0) 1157,
      ... Metal2.drawing (10/0) 2555, ... Metal3.drawing (30/0) 2704 ... Metal5.drawing (67/0) 1007
    PASS hre_top/hre_top_mask_changes.txt: ... Activ.drawing (1/0) 3296 ... Metal3.drawing (30/0) 10816 ...

TopVia1, TopMetal1 and TopMetal2 do not change at either level, and the
block's changes are four times the lane's. The release runs:

::

    SIGNOFF PASS hre_lane_eco: 31 passed; not applicable: rebuilt, levels, faults   (944 s)
    SIGNOFF PASS hre_top_eco: 31 passed; not applicable: frozen, rebuilt, faults    (1,306 s)

``signoff lock`` passes with ``runs/signoff.csv`` as this run recorded it.

Power check
-----------

The pending row of the power check's SRAM figures, whose reason starts with
'tool:', was tried again: the check gives the lane 9.02 mW with the ring at
0.715 mW, against 2.439 mW from its 4,170 writes and 7,296 reads in the
joint states of ``make sram-power``, so the row stays open.

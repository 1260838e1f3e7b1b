R009: whole sign-off of the block
=================================

Commit af0666a (the layout built after 28f2bec), and
``signoff run signoff/hre_top.toml -j 8 --record``, 1,266 s.

::

    FAIL  mutants      2 of 3 items passed, 1156 s
          fail pending/*: nothing fails under the pending row hre_top:mutants: remove the row
    FAIL  levels       0 of 1 items passed, 0 s
          fail hre_lane: build/signoff/hre_lane/report.json says FAIL
    SIGNOFF FAIL hre_top (not signed off): 28 passed; failed: mutants, levels

The block's mutant draw met both bars, and the check failed only because the
pending list still held its row, which has since been removed. ``levels``
fails because the lane's run (R008) fails on its mutant draw.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner
     - +0.108 ns (func, slow)
   * - Hold slack, worst mode and corner
     - +0.017 ns (shift, fast)
   * - Clock slew at the clock pins (typical)
     - 58.8 ps, against the sign-off command's 150
   * - Cells placed (top, routed, without fill)
     - 16,284
   * - Power (workload, lanes with their own runs)
     - 161.8 mW
   * - Static IR drop
     - 0.05% (0.57 mV), against the top's 1.5% share of the specification's 3%
   * - DRC markers, LVS
     - 0, clean

The first whole run of the block (commit a2d1ea5) had failed eleven items,
each mended before this run:

- ``clocks``: 312 ps clock slew at the divider flop, which was tapped from a
  long trunk. It now has a buffer of its own (commit b62c34f).
- ``structure``, ``crossings``, ``rtl``: lockup latches, the ignored address
  bits, the crossings and resets, and the queue flags that the
  register-by-register comparison cannot follow were listed with reasons.
- ``bench``, ``coverage``, ``gatesim``: the ``marks`` run failed on accepts
  reaching before a renumbering counter reset. The top's mark now restarts
  there (commit 13b4f91).

Timing across the hierarchy is not judged by this run. The flat timing check
of R010 measures it.

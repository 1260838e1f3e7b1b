R008: whole sign-off of the lane
================================

Commit 28f2bec for the layout, with the bench as committed in af0666a, and
``signoff run signoff/hre_lane.toml -j 6 --record``, 921 s.

::

    FAIL  mutants      0 of 2 items passed, 921 s
          fail all: 56.667 % (at least 85), 17 of 30 caught (4 others proved equivalent, 2 set aside)
          fail control: 55 % (at least 70), 11 of 20 caught (1 others proved equivalent)
    SIGNOFF FAIL hre_lane (not signed off): 27 passed; failed: mutants

Every other check passed: bench (through the block, all four copies), line
and branch coverage, gate-level simulation of the synthesized and final
netlists, equivalence and the RTL comparison, structure and crossings,
placement, grid, routing, antenna, power, IR drop, DRC, LVS, corners,
parasitics, slack, clocks, electrical, constraints and exceptions.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner
     - +0.659 ns (func, slow)
   * - Hold slack, worst mode and corner
     - +0.101 ns (fast)
   * - Clock latency and skew (clk_lhc, slow)
     - 1.119 ns, 0.107 ns
   * - Cells placed (routed, without fill)
     - 21,265
   * - Power (workload)
     - 35.46 mW
   * - Static IR drop
     - 0.04% (0.52 mV), against the lane's 1.5% share of the specification's 3%
   * - DRC markers
     - 0

The first whole run (commit a2d1ea5) also failed ``design`` (the top's
memory missing from the lane's macro list, which its bench needs) and
``structure`` (the lane's unread ``scan_mode``), and both were mended in the
configuration. The survivors of the lane's draw are in per-strip edge,
width and dead-time logic, the rate counter's load after a clear, the
``DEAD_TIME`` address decode, and resets of sampler and strip state. R011
records the lane's draw with every bench run.

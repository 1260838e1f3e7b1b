R010: the project's own checks on the final layouts
===================================================

Commit af0666a layouts, ``make -k own-checks`` (and ``make flat-timing``
again after the last rebuild). Every check also failed as it should on its
bad input under ``tests/cases`` (``make ci-cases``, 16 cases).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - flat timing, func, slow and fast
     - pass
     - setup clk_lhc +0.562 ns, clk_ro +1.336 ns, clk_cfg +3.154 ns; hold +0.165 ns or more
   * - flat timing, shift
     - **fail**
     - output hold -0.142 ns on 31 ports (slow), -0.118 ns on 33 ports (fast)
   * - clock skew and insertion, clk_lhc
     - pass
     - 2.848 ns and 0.234 ns (slow), 1.231 ns and 0.101 ns (fast), against the specification's 5.1 and 0.7
   * - clock skew and insertion, clk_ro
     - pass
     - 0.945 ns and 0.044 ns (slow), against the specification's 2.7 and 0.5
   * - sampling spread
     - pass
     - every lane within 0.4 ns at both corners
   * - utilization and channels
     - pass
     - 55.8% (65.8% with macros); channels 29.76 um
   * - TopMetal2 spacing
     - pass
     - no TM2.bR fault among 49 wide straps
   * - four-state reset check
     - pass
     - RTL and final netlist
   * - scan shift
     - pass
     - 12 chains
   * - strip-to-write latency
     - pass
     - worst 95.534 ns (11.49 cycles) on RTL and final netlist, against the specification's 99.8 ns
   * - stop-restart on the final netlists
     - pass
     - 5 seeds, 0 events lost or corrupted beyond those flagged

The shift-mode miss is seen only flat. The SDC counts port budgets from the
mean clock arrival at the registers. Flat, that mean takes in the lanes'
registers, which in shift are clocked about 0.8 ns later than the top's
(reference pin inside ``u_lane1``), so the top's output flops, clocked at
3.64 ns, miss a 0 ns hold against a 4.42 ns reference. The block-level run
counts from the top's own registers and passes. A tighter output hold in the
shift SDC was tried and taken back, because the flat check reads the same
SDC and moves with it. The next step planned then was hold margin on the
block's output ports in the top's hold repair, and R015 records the fix that
was made instead.

The first scan shift run (commit a2d1ea5) locked chain 0: the divider's
reset synchronizer shifted with the chain and cleared the divider, which fed
it back. The divider's reset is now held off in test mode (commit 4d3e522).

R018: both levels signed off
============================

Commit 9ba8e7a, ``make signoff THREADS=8 SIGNOFF_CORES=8`` in a clean clone
with an empty build folder, 33 min 39 s: both levels rebuilt from their
sources to GDS, the whole sign-off of the lane with ``--record``, then of the
block, then every own check.

::

    SIGNOFF PASS hre_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS hre_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The layouts are those of R016 and R015 (commit 6545fc4): the final DEF of
both levels came out with the same checksums. What changed since R016 is the
bench (R017), which the lane's draw now passes, so the block's levels check
passes too. The pending list was empty.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Block
     - Flat (own checks)
   * - Setup, func, slow
     - +0.659 ns
     - +0.338 ns
     - +0.283 ns (``clk_lhc``)
   * - Hold, worst
     - +0.101 ns (fast)
     - +0.106 ns (fast)
     - +0.097 ns (fast, both modes)
   * - Shift output hold, slow / fast
     - in the slack check
     - in the slack check
     - +0.556 / +0.254 ns
   * - Recovery / removal, slow
     - +0.751 / +1.069 ns
     - +2.651 / +0.823 ns
     - +1.032 / +0.804 ns
   * - Recovery / removal, fast
     - +1.602 / +0.435 ns
     - +3.486 / +0.277 ns
     - +2.791 / +0.266 ns
   * - Static IR drop
     - 0.043%
     - 0.050%
     -
   * - Cells after routing
     - 21,265
     - 15,812
     - 100,872 in all
   * - Die area, against the outline goal
     - 953,023 um2 (at most 953,100)
     - 5,345,741 um2 (at most 5,346,000)
     -
   * - Coverage, lines / branches
     - 99.6% / 99.4%
     - 98.7% / 98.2%
     -
   * - Mutants, all / control
     - 90% / 90%
     - 86.7% / 85%
     -

Own checks, all passing: flat timing in both modes at both corners (every
scan enable held high in shift), clock insertion and skew (``clk_lhc`` 2.800
ns and 0.265 ns at slow, ``clk_ro`` 0.945 ns and 0.027 ns), sampling spread
(0.153 to 0.156 ns at slow and 0.059 to 0.061 ns at fast in the four lanes),
reset release (eight release flops, each reaching its own region only, worst
recovery +1.032 ns at slow in lane 0 and worst removal +0.266 ns at fast from
the ``clk_cfg`` release), utilization 55.8% and channels of 29.76 um,
TopMetal2 spacing, the four-state reset check on the RTL and the final
netlists, scan shift through all 12 chains, strip-to-write latency (95.534 ns,
11.49 cycles, on the RTL and the final lane netlist), stop-restart (R019) and
the late-synchronizer workload (three seeds, 0 events lost).

A release run of each level was also started during this run, in the same
clone, by a script that took an ``exit`` line of an own check for the end of
the run. The lane's passed the release bars (``SIGNOFF PASS hre_lane: 30
passed``). The block's failed only on its record check, since the figures
recorded in ``runs/signoff.csv`` were still those of R009:

::

    fail setup_slack_ns: 0.3384, recorded as 0.10783 (within 0.166)
    fail timed_endpoints: 9986, recorded as 12748 (within 255)

Those release runs are not counted. The figures that this run recorded are
committed, and the release runs are made again at the release commit (R020).

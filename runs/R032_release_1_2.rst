R032: release 1.2
=================

A clean clone of commit 59fd3f7 in ``/work`` beside the project, with an
empty build folder of its own, ran in turn:

::

    make signoff THREADS=8 SIGNOFF_CORES=8
    make handoff THREADS=8
    signoff run signoff/hre_lane.toml --release -j 8 --out build/release/hre_lane
    signoff run signoff/hre_top.toml --release -j 8 --out build/release/hre_top

``make signoff`` recorded the figures of both levels in ``runs/signoff.csv``,
which this commit carries.

::

    SIGNOFF PASS hre_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS hre_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    PASS  goals        8 of 8 items passed
            power_mw: 46.105 (at most 120)
    PASS  mutants      2 of 2 items passed        (block: 26 of 30, 14 of 20 in control logic)

Every own check passed, ``make handoff`` passed its 24 read-back lines, and
both release runs passed:

::

    SIGNOFF PASS hre_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hre_top: 31 passed; not applicable: frozen, rebuilt, faults

The final DEFs of both levels are byte-identical to
those of attempt 5 in R031, built in the project's own build folder from the
same inputs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (R023)
     - Release 1.2 (R032)
   * - block power
     - 161.5 mW
     - 46.11 mW
   * - lane power
     - 35.40 mW
     - 8.29 mW
   * - top's own logic
     - 19.89 mW
     - 12.96 mW
   * - setup: lane, block, flat
     - +0.689, +1.003, +0.642 ns
     - +0.377, +0.584, +0.446 ns
   * - hold: lane, block, flat
     - +0.102, +0.100, +0.078 ns
     - +0.096, +0.143, +0.093 ns
   * - ``clk_lhc`` insertion and skew, slow
     - 3.321 ns, 0.270 ns
     - 3.103 ns, 0.489 ns
   * - sampling spread, slow
     - at most 0.212 ns
     - at most 0.201 ns
   * - cells after routing
     - 96,278
     - 93,954
   * - mutants, lane and block
     - 90% and 90%, 86.7% and 85%
     - 86.7% and 80%, 86.7% and 70%

The lane's setup figure is its recovery from ``rst_lhc_n`` to the
falling-edge first stages, which check recovery half a cycle after the
release. The power breakdown by unit and bank is in ``R032_power_1_2.txt``.
CI (``.ci/run``, empty ``HOME``) passed on a clean clone of the same commit
in 23 minutes, beside this run.

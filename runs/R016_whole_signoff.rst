R016: the whole sign-off after the closure fixes
================================================

Commit db422e2, ``make signoff THREADS=8 SIGNOFF_CORES=8`` in a clean clone
with an empty build folder, 47 min 47 s. It rebuilt both levels from their
sources to GDS (the layouts came out identical to those of R015 at 6545fc4),
ran the whole sign-off of the lane, then of the block, then every own check.

::

    SIGNOFF OPEN hre_lane (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN hre_top (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record

Both open items were on the pending list: the lane's draw of 30 mutants was
still at 24 caught (80%, 85% needed), and the block's levels check waits for
the lane. Every other check passed at both levels, DRC and LVS among them, and
every own check passed, stop-restart on the RTL and the final netlists and the
late-synchronizer workload included.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Block
   * - Setup, func, slow
     - +0.659 ns
     - +0.338 ns
   * - Hold, worst (fast)
     - +0.101 ns
     - +0.106 ns
   * - Recovery / removal, slow
     - +0.751 / +1.069 ns
     - +2.651 / +0.823 ns
   * - Recovery / removal, fast
     - +1.602 / +0.435 ns
     - +3.486 / +0.277 ns
   * - Static IR drop
     - 0.043%
     - 0.050%
   * - Mutants, all / control
     - 80% / 85%
     - 86.7% / 85%

The bench extension that followed (commit 6de40e6, run R017)
brought the lane's draw to 27 of 30.

Not recorded: this run's figures in ``runs/signoff.csv``, because the clone
that held them was emptied for the next run; the lines above are copied from
its log.

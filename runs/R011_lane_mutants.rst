R011: the lane's mutant draw with every bench run
=================================================

The commit that adds this record, ``signoff run signoff/hre_lane.toml --only
bench,mutants -j 12``, 213 s. The lane's configuration had run only the
workload run of the block bench, so the directed runs (dead-time boundaries,
overflow, registers) did not count for the lane's draw. Its bench now lists
all twelve runs of the block's bench.

.. list-table::
   :header-rows: 1

   * - Draw
     - R008
     - R011
     - Bar
   * - all modules
     - 17 of 30 (57%)
     - 24 of 30 (80%)
     - 85%
   * - control logic
     - 11 of 20 (55%)
     - 17 of 20 (85%)
     - 70%

Survivors of the first draw: two terms of the selector's overflow detection
(``map_hit`` and ``several``), a constant bit of the rate counter's load after
a clear on one strip, and three lost resets (a strip's ``pair_even``, two
sampler first stages) whose inputs are held at their reset values while the
reset lasts. A bench extension that aims at the first three was written but
not run. Its build took about 20 minutes, which every sign-off run would pay,
so it is not in the bench.

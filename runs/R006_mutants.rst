R006: first mutant run
======================

Commit d95aced, ``signoff run signoff/hre_top.toml --only mutants`` with 6
cores, 622 s. The bench had passed all eleven runs on the same RTL.

::

    FAIL  mutants      1 of 2 items passed, 622 s
          fail all: 80 % (at least 85), 24 of 30 caught (4 others proved equivalent, 2 set aside)

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Bar
   * - all modules
     - 24 of 30 (80%)
     - 85%
   * - control logic
     - 15 of 20 (75%)
     - 70%

Survivors of the first draw:

- Two in the dead-time logic of single strips (lane 1 strip 47, lane 3 strip
  44). The runs set a dead time on some lanes only and drive few edges at its
  boundary, so an off-by-one in one strip goes unseen. The answer is a dead
  time on every strip of every lane, with edges exactly at the boundary.
- Three resets of state that a reset in mid-traffic leaves unobserved (a
  window stage flag, a stage of the derandomizer's finished-frame
  synchronizer, the first stage of the ``clk_ro`` reset synchronizer).
- The derandomizer's write clock inverted at one macro. In a zero-delay
  simulation a write on the falling edge stores the same word, so no test at
  the ports can see it.

Survivors of the control draw: the lane 3 DEAD_TIME write condition, the AXI
bridge's lane address load, a window stage enable stuck on, and two lost
resets. The control bar is met.

Until the bar was met the item stood in the pending list with these
figures. The block's draw met both bars in R009.

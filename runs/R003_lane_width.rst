R003: lane width for a 2.5:1 block, and the first bench runs
============================================================

Commit 0199ca0. The lane is 1,785 sites wide (866.40 um) and its height
follows the netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - R002
     - R003
   * - Block outline
     - 3,846.72 x 1,394.82 um (2.76:1)
     - 3,635.52 x 1,455.30 um (2.50:1)
   * - Lane outline
     - 919.20 x 1,035.72 um
     - 866.40 x 1,096.20 um
   * - Lane WNS, clk_lhc
     - +0.783 ns
     - +0.638 ns
   * - Lane congested gcell edges
     - 0
     - 19

The 19 congested edges lie in the east side channel beside the macros, at
y = 914 to 1,015 um, on nets of ``u_window`` and ``u_ring.stream``. The
window selector sits between the ring's south-facing pins and the record
store's north-facing pins, and its traffic uses the side channel as Hit
readout engine implementation plan, section Floorplan, expects.
They are an estimate at placement and are watched at global routing.

The bench (commit 0199ca0) passed 10 of its 11 runs. ``+test=marks`` failed:
after a counter reset in mid-orbit, windows of accepts for crossings 30, 60
and 150 came back late and empty, because the lane judged them against slots
still carrying the old numbering. That was fixed in R005.

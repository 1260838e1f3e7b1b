R001: first synthesis and the choice of STRIPS
==============================================

The lane was synthesized at the slow corner with the tech LEF, registers kept
and same polarity, at three values of ``STRIPS`` (commit 74e46cf, the lane's
own synthesis runs) and then by the flow at 48 (commit 83bddc3).

.. list-table::
   :header-rows: 1

   * - ``STRIPS``
     - Lane cells
     - Lane flops
     - Block cells (4 lanes and top)
   * - 80
     - 26,599
     - 5,625
     - about 118,000
   * - 64
     - 22,176
     - 4,662
     - about 100,000
   * - 48
     - 17,795
     - 3,702
     - about 83,000

The top synthesized to 11,628 cells with the lanes as blocks. The lane costs
about 274 cells per strip over about 4,600 fixed cells, against the
specification's estimate of 15,000 for a whole lane, so no accepted value
reaches its 73,000 for the block. ``STRIPS`` was set to 48, the value nearest
that estimate. The per-strip cost is in the function
the specification asks for (rate counter, dead time, width line and the
per-phase hit map), so nothing was cut.

Timing after layout was not checked here. Later runs measure it.

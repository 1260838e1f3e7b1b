R051: release 1.6 integrated
============================

Release 1.6's RTL (commit e731ded), the sampler and window selector changes
of run R050 and the spare plan of run R049 were first built together in the
working tree of commit 2bb6d9e, both levels to GDS with ``make THREADS=8
lane-final lane-views`` and ``make THREADS=8 top-final``. Five faults
stopped that build. Each was mended at its cause, and the layout built from
commit 8078be8 passed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Fault
     - Cause and fix
   * - lane, placement
     - ``DPL-0033``: 12 island cells under a placement blockage, 99
       overlaps with sampling stages
     - The side channels' blockage (R050) covered the islands that R049
       puts there, and the islands kept clear of the first sampling stages
       only, while the columns hold all four. The blockage is now cut round
       the islands in it, and the islands keep clear of every sampling stage.
       A soft blockage was tried first: the ECO stage's hold repair then
       left 4 overlaps (``DPL-0005``), one of them with a decap cell, which
       were not traced to a place.
   * - top, global route
     - 5 tracks over on 5 edges, then 1 on 1, in the corridor under the
       derandomizers (horizontal, capacity 24 and 28)
     - The corridor's through wires of lanes 2 and 3 and its new islands
       fill the horizontal tracks there. Metal3 at 0.2 in place of 0.25 left
       one edge over. A region adjustment of the corridor cut its capacity
       further (the adjustment reduces, it does not restore) and left 9 over.
       Metal5, the horizontal layer that no pin in the corridor needs, now
       keeps 95% of its tracks in place of 85%: no overflow.
   * - top, detailed route
     - 31 shorts and 7 spacing faults on Metal4 at ``coin_data`` pins
     - The lane's outline had grown from 282 to 283 rows, because the lane's
       floorplan sizes its rows from the cell area of the netlist and
       release 1.6 adds 112 cells. The block grew by 3.78 um and the
       coincidence SRAM, flush with the north edge, rose into the pins'
       access, which release 1.3 fixed (pin file). The lane now keeps 282
       rows (``core_rows``) and reads its utilization, 0.5629 of the free
       area (0.5754 with the islands), against 0.56 +-0.02. The frozen check
       would have failed on the outline.
   * - top, placement
     - no room for a spare island within reach of a strip pin
     - The diode that each island now takes (DR50) made the small islands
       between the strip pins 1.44 um too long. The top's small islands go
       without it.

Figures of the integrated layout (commit 8078be8):

.. list-table::
   :header-rows: 1

   * - Figure
     - lane
     - top
   * - cells, final
     - 20,698
     - 17,524
   * - global route overflow
     - 0
     - 0
   * - setup / hold, flow, slow / fast (ns)
     - +0.485 / +0.093
     - +0.241 / +0.118
   * - setup / hold, sign-off's slack check, slow / fast (ns)
     - +0.515 / +0.094
     - +0.453 / +0.121
   * - frozen check against release 1.5 (ports, pins, pin order, outline)
     - pass
     - pass
   * - supply pins against release 1.5 (``make supply-pins``)
     - pass
     - pass
   * - islands, spare cells, logic cells beyond 140 um
     - 42, 795, 0
     - 56, 931, 0
   * - sampling spread, slow, lanes 0 to 3 (ns)
     - 0.114, 0.118, 0.117, 0.120
     -
   * - window selector, worst group slack, slow (ns)
     - 0.616 (stream match)
     -

The top's flow figure of +0.241 ns is read with the lane's views and the
flow's extraction; the sign-off's slack check, with its own extraction,
gives +0.453 ns. ``make spare-probe`` on this lane maps release 1.5's change
of 83 cells onto 11 islands beside the window selector with 15 repeaters:
setup +0.485 -> +0.483 ns, hold +0.093 -> +0.072 ns, and 71 of 198 legs
beyond 140 um, the longest 586 um (``u_window.g_entry[7].previous``). The
aim of no leg beyond 140 um is missed (section Spare cells of the plan gives
the cause).

Not run on this layout: the whole sign-off, the other own checks and the
hand-off, which the release run makes.

R040: decap cells before detailed routing
=========================================

Release 1.3's finish stage places fill cells alone, and its comment says that
decap cells break the kit's Metal1 space rule (M1.b, 0.18 um). No run had shown
that fault. This run looks for it and puts decap cells into both levels where
they are clean. It was made at commit f4661bb with the change below (not
committed), built with ``make lane-final top-final`` at 4 threads.

Where decap cells fail
----------------------

Abutment alone cannot break M1.b. The Metal1 of ``sg13g2_decap_4`` stands
0.13 um inside both cell edges, that of ``sg13g2_decap_8`` 0.175 and 0.155 um,
and no cell of the library has Metal1 closer than 0.105 um to its edge
(``sg13g2_and2_1``). Two abutting cells therefore leave at least 0.235 um.

Release 1.3's flow routes signals from Metal2 up, so its only Metal1 wiring is
the Via1 landings on pins. On the routed lane of commit f4661bb the nearest
landing stands 0.13 um from an empty site. The ECO-stage databases of both
levels were filled after routing with ``sg13g2_decap_8``, ``sg13g2_decap_4``,
``sg13g2_fill_2`` and ``sg13g2_fill_1`` (19,570 decap cells in the lane,
27,355 in the top), and the kit's Metal1 table (``run_drc.py --table=metal1``)
found no marker in either GDS.

The smallest case (``make decap-case``, inputs in ``tests/decap``) has four
cells in the middle one of five rows, with eight free sites after each. Its
41 decap sites come from one fill of the empty rows, and every run uses the
same sites. The decap cells are put in before detailed routing, after it
without regard to the wires, or by the filler after it. Each runs with the
flow's lowest routing layer (Metal2) and with Metal1.

.. list-table:: The small case (router's own check and the kit's Metal1 rules)
   :header-rows: 1

   * - Lowest layer
     - Decap cells placed
     - Decap cells
     - Router's check
     - M1.b markers
   * - Metal2
     - before, after or by the filler
     - 41
     - 0
     - 0
   * - Metal1
     - before detailed routing
     - 41
     - 0
     - 0
   * - Metal1
     - after it, on the same sites
     - 41
     - 6 shorts (n1, n2 to VDD, VSS)
     - 0
   * - Metal1
     - by the filler after it
     - 39
     - 0
     - 0

With Metal1 open to the router, the nets n1 and n2 run on Metal1 across the
gaps between the chain's cells, and a decap cell put on those sites after
routing lands on them. The kit's M1.b merges touching shapes and does not see
this fault, but the router's check reports it as shorts. The filler reads the
routed wires and put fill cells on those two sites instead. The open router
(OpenROAD 26Q2), whose filler does not read the wires, gave the M1.b fault
that the comment named on the same case with Metal1 open. Its filler put all
41 decap cells in, and the deck reported four markers, such as this one
between a routed Metal1 end and a decap finger 0.04 um away:

::

    M1.b edge-pair: (24.185,10.58;24.185,10.78)|(24.145,10.605;24.145,10.58)
    markers: M1.b 4

Its own check listed 46 shorts and 5 spacing faults there. With Metal2 as the
lowest layer, the same case was clean. Decap cells break M1.b only where
routed Metal1 passes a site that held no cell while routing. Decap cells that
are placed before detailed routing are clean in every case, because the
router keeps its wires clear of them.

Change
------

The route stage inserts the decap cells after antenna repair and before
detailed routing (``analyze_power_grid``, then ``insert_decap``, then
``global_connect``). The finish stage places fill cells alone, as before. The
capacitance target is ``decap_share`` of the free row area, filled at the
capacitance per area of ``sg13g2_decap_8``. At 0.5, about half the free row
area stays for fill, for the ECO stage and for later changes. The level files
hold ``decap_cells`` (cells with their capacitance) and ``decap_share``. The
insertion only adds cells. On the lane, the route-stage database differs from
that of commit f4661bb by the decap cells alone, with no cell moved. The
patch also applies to the spare stage (commit 30a0718). The lane built from
it got 10,480 decap cells, and none of its 19,807 placed and 338 fixed cells
(336 spares) moved.

.. list-table:: Decap cells in the final layouts
   :header-rows: 1

   * - Level
     - ``sg13g2_decap_8``
     - ``sg13g2_decap_4``
     - Capacitance, pF
     - Share of the free row area
     - Fill cells
   * - hre_lane
     - 9,068
     - 1,670
     - 351.6
     - 50.6%
     - 15,036 (25,135 before)
   * - hre_top, own cells
     - 13,249
     - 1,363
     - 494.4
     - 50.9%
     - 17,686 (31,366 before)
   * - block (top and four lanes)
     - 49,521
     - 8,043
     - 1,900.9
     -
     -

The capacitance of each cell comes from ``scripts/decap_capacitance.py``. It
runs an AC analysis of the cell's netlist in ngspice (typical MOS models, 1.2 V,
25 C, 120.24 MHz) and counts the cells in the final DEFs. This gives
17.92 fF for ``sg13g2_decap_4`` and 35.47 fF for ``sg13g2_decap_8``, flat
from 1 MHz to 1 GHz. Gate area times oxide capacitance bounds these values at
24.0 and 48.0 fF. The gate areas are 0.42 um2 (n) and 1.0 um2 (p) for
``sg13g2_decap_4`` and twice that for ``sg13g2_decap_8``, with the models'
oxide thickness of 2.24 and 1.97 nm. The measured values stay below the bound
because of depletion and the inversion layer. The leakage of the decap cells
is 0.79 nW for ``sg13g2_decap_8`` at the typical corner, about 42 nW for the
block.

Sign-off
--------

``signoff run signoff/hre_lane.toml --only drc,lvs -j 4 --out
build/signoff/decap_lane`` and the same for ``hre_top`` (``--out
build/signoff/decap_top``) ran one at a time. The top's run reads the lane's
report at the path that its configuration names, so the lane run's folder was
copied to ``build/signoff/hre_lane``.

::

    hre_lane  PASS  lvs  11 of 11 items passed, 260 s
    hre_lane  PASS  drc  3 of 3 items passed, 674 s  (ran 862 KLayout rules)
              compared 45467 instances, 19756 nets and 193 ports; 0 opens; 0 shorts
    hre_top   PASS  lvs  12 of 12 items passed, 358 s
    hre_top   PASS  drc  3 of 3 items passed, 773 s  (ran 862 KLayout rules)
              compared 48467 instances, 16234 nets and 428 ports; 0 opens; 0 shorts

Both runs note that density was not checked. The top's runs treat the lane
and the SRAMs as black boxes. After the last edits to comments, both levels
were rebuilt from the floorplan, and their final DEF, GDS and netlist were
identical to those that were checked.

Timing
------

Flow figures of the final stage, in ns. Before is commit f4661bb unchanged.
Up to the route stage, the lane's database is the same in both runs. The top
is shown twice. The first run keeps f4661bb's lane views, so the placement is
the same and only the decap cells differ. The second run uses the new lane's
views, whose small changes move the top's placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane before
     - Lane after
     - Top before
     - Top after, same lane views
     - Top after, new lane
   * - setup slack, slow corner, func
     - +0.395
     - +0.386
     - +0.055
     - +0.052
     - +0.215
   * - setup slack, slow corner, shift
     - +0.519
     - +0.519
     - +2.493
     - +2.493
     - +2.493
   * - hold slack, fast corner, func
     - +0.105
     - +0.105
     - +0.124
     - +0.124
     - +0.142
   * - hold slack, fast corner, shift
     - +0.104
     - +0.104
     - +0.135
     - +0.111
     - +0.113
   * - hold slack, slow corner, func
     - +0.282
     - +0.283
     - +0.412
     - +0.412
     - +0.416
   * - clk_lhc skew, slow corner
     - 0.197
     - 0.196
     - 0.385
     - 0.385
     - 0.389
   * - ECO stage repair cells (scan clock rounds)
     - 4
     - 5
     - 314 (1)
     - 299 (2)
     - 499 (2)
   * - router and antenna violations, electrical violations
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0

The decap cells change the routed wires, which moved setup by up to 9 ps in
the lane and 3 ps in the top. In the top they also moved shift hold at the
fast corner by 24 ps, because the ECO stage's scan clock balance took a second
round. Every slack stays positive. On the lane with spares (commit 30a0718),
the change did not move setup (+0.293) or fast hold (+0.093).

Not run
-------

This run did not include the whole sign-off or its timing, electrical,
antenna, power or density checks, and it did not run the own checks. It also
did not run the kit's antenna deck made stricter (a diode counting only where
it joins on the same layer) or the kit's full deck on the small case
beyond its Metal1 table. The top was not built with the spare stage. The flow's
``cells`` figure and ``scripts/cell_breakdown.tcl`` leave fill cells out but
count decap cells, so the lane's figure went from 19,690 to 30,429. Figures
compared with earlier runs must subtract the decap counts above. The
insertion follows the IR drop map of the slow corner, so it fills the
hot spots first. The free sites left for later changes are therefore not
spread evenly.

R007: clock trees, routing and GDS of both levels
=================================================

Commit 3f0af1f, ``make lane-final lane-views top-final`` with 8 threads. The
lane's tree runs from its north-edge clock pin with clusters of 8 and a skew
bound of 0.15 ns. The top's tree is balanced against the lanes' latency from
their views, the divided clock is tapped from the ``clk_lhc`` tree, and the
scan clock reaches the three trees through delay cells that line up their
mean arrivals.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - Cells after placement / tree / routing (no fill)
     - 17,974 / 21,009 / 21,265
     - 11,451 / 15,200 / 16,391
   * - Global route overflow
     - 0
     - 0
   * - Router DRC after fill, antenna violations
     - 0, 0
     - 0, 0
   * - Setup WNS, slow / fast (flow's extraction)
     - +0.622 / +1.235 ns
     - +0.309 / +2.492 ns
   * - Hold WNS, slow / fast
     - +0.219 / +0.103 ns
     - +0.281 / +0.094 ns
   * - Stage times: tree / route / finish
     - 12 / 14 / 9 s
     - 21 / 15 / 9 s

The first ``--only slack,electrical,clocks`` runs on these layouts failed
three items, each mended in the flow before the figures above: shift-mode
hold at the top (-1.48 ns, the scan clock reached the ``clk_cfg`` and
``clk_ro`` trees up to 2.1 ns before the ``clk_lhc`` tree), the slew of the
``scan_mode`` net (3.2 ns against 2.5, held constant during repair), and the
192 strip ports of the top, which had no buffer (three rows under the lanes
now hold them, which makes the block 1,470.42 um tall).

The DRC and LVS decks, IR drop and the own checks were not run here. Runs
R008 and R009 ran the decks and IR drop, and R010 the own checks.

R013: worst paths of both levels
================================

Commit 6b6a559, ``make THREADS=3 worst-paths``, on the same layouts as R012.
One session reads a level's final database with the constraints of one mode,
``clock_tree_built`` set, and one corner's views and wires
(``final_slow.spef`` or ``final_fast.spef``, which the final stage scales from
the nominal extraction in ``final.spef``). The top reads the lane's timing
views. Setup is listed at the slow corner, hold at both. Each list holds the
ten worst end points, with the full path reports in
``build/reports/LEVEL_paths_MODE_CORNER.rpt`` and a table per list in the
``.txt`` beside them.

.. list-table::
   :header-rows: 1

   * - Check
     - Lane
     - Top
   * - Setup, func, slow
     - +0.616 ns (SRAM)
     - +0.401 ns (top internal)
   * - Hold, func, slow / fast
     - +0.233 / +0.097 ns (SRAM)
     - +0.268 / +0.102 ns (SRAM)
   * - Setup, shift, slow
     - +0.811 ns (strip port)
     - +2.540 ns (strip port to lane)
   * - Hold, shift, slow / fast
     - +0.233 / +0.094 ns (SRAM, scan port)
     - +0.268 / +0.102 ns (SRAM)

These match the final stage's own figures (``final_figures.txt``) but for two.
The top's shift setup there (2.492 ns) ends on the antenna diodes of the strip
inputs, which the lists pass over and count (192 of them), and the lane's
shift hold at fast differs by 1 ps.

No path in the ten lists crosses between clocks. The top's func setup list
holds top internal paths only. Its hold lists hold SRAM inputs (the
derandomizers' read addresses from ``u_derand.rd_ptr`` and write inputs from
``u_builder``, the coincidence SRAM's data from ``u_coin``), synchronizer
stages in func, chain steps to SCD pins in shift, input ports (``acc_bcid``,
``coin_data``) in shift at slow, and one lane to top path
(``u_lane1/frag_ready``). The lane's setup list holds an SRAM read, two
paths from ``u_ring.stream`` to ``u_window`` and seven recovery paths from
``rst_lhc_n`` at the north edge to the falling-edge synchronizers at the south
edge, 1.6 mm of wire.

Cause of the top's worst setup paths
------------------------------------

Every one of the ten is made of cells (6.9 to 7.2 ns) rather than wire delay
(0.005 to 0.125 ns), but the wire appears as load on weak drivers. The
capturing flop is clocked 0.25 to 0.38 ns earlier than the launching one in
all ten.

.. list-table::
   :header-rows: 1

   * - Rank, slack
     - Start, end (um)
     - Span, routed wire
     - Cells in the corridor
     - Slowest stage
   * - 1, +0.401
     - ``u_axi.lane_select[1]`` (1202, 1189) to ``u_axi.bridge_rdata[18]`` (985, 1196)
     - 225 um, 3,336 um
     - 2 of 26
     - ``sg13g2_a22oi_1`` at (2355, 1170), 0.127 pF, 452 um net, 1.494 ns
   * - 2, 5, 8, +0.433 to +0.613
     - ``u_builder.state[1]`` (1807, 1242) to ``u_builder.crc_word`` and ``data_out_q``
     - 18 to 136 um, 3.1 to 3.2 mm
     - 4 of 28
     - ``sg13g2_nand4_1``, 0.044 to 0.046 pF, 1.18 to 1.20 ns
   * - 3, 4, 6, 7, 9, 10, +0.479 to +0.629
     - ``u_builder.crc[31]`` (1657, 1302) to ``u_builder.crc_word`` and ``data_out_q``
     - 50 to 187 um, 0.85 to 1.03 mm
     - none
     - ``sg13g2_xnor2_1``, 0.045 to 0.048 pF, 0.65 to 0.80 ns

The corridor is taken as the band between the lanes' north edge (y 1130.2 um)
and the derandomizers' south edge (y 1231.9 um), east of x 2224.8 um. Paths 1,
2, 5 and 8 run through it. Their start and end lie within 225 um of each other
west of it, yet their cells reach east to x 2355 to 2457 um. The slowest gate
of path 1 selects between bits of ``u_axi.lane_rdata_q`` that are placed at x
2340 and 2933 um, above lanes 2 and 3, and sends the result 452 um back west.
The ``u_builder.state`` paths turn at x 2448 to 2457 um and come back through a
``buf_1`` slew buffer at x 2301 um. Each of these paths therefore carries its
signal east and its result west, about 1 mm each way, on an ``a22oi_1``, a
``nand4_1`` or a ``buf_1``. The six CRC paths stay in the cluster west of x
1734 um and are long in logic, not in wire.

The corridor paths would be shortened by keeping the selecting gates and the
registers of the lanes' read data beside the AXI bridge and the frame builder,
so that only the lanes' data cross the corridor, by a copy of ``lane_select``
and of the ``state`` decode placed at the corridor, or by larger drivers on
the 450 um to 1 mm nets. A later clock at the capturing flops, where their own
paths allow it, would give back part of the 0.25 to 0.38 ns of skew. None of
these was tried.

::

    rank   slack check     class     start                             end
    1     0.401 setup     internal  u_axi.lane_select[1]$_DFFE_PP0P_/Q u_axi.bridge_rdata[18]$_DFFE_PP0P_/D
        slowest stage _10022_/Y (sg13g2_a22oi_1) 1.494 ns, 0.127 pF, net 452.3 um from 2354.9,1169.9 to 1917.6,1169.9
        cells within x 985.2 to 2354.9 um, y 1169.9 to 1196.4 um

The lines above are shortened from ``hre_top_paths_func_slow.txt``.

Not checked: the typical corner, setup at the fast corner, paths beyond the
ten worst end points of each list, and paths inside a lane as seen from the
top (the lane is read through its timing views, whose clock to output arcs
hold the lane's own tree). For a lane pin, and for a port with a reference
register, the launch and capture columns give the clock delay in the report,
not that inside the lane. The paths are classed by their end pins and clocks
only.

R047: the change in the metal layers alone, three designs, and the fallback
===========================================================================

Commit f152e25 (the stage as first run at 185e9cd gave figures within 0.14 ns of
these; 6550fc8 and 3e05607 then corrected the new nets' names and the new
registers' clock leaves), on release 1.4's routed lane as make builds it (the final
layout of run R045, 20,150 cells, setup +0.293 ns at the slow corner and hold
+0.093 ns at the fast corner in the finish stage's own figures). The ECO
stage finds its joins in the lane by query and proves each by function
(``flow/eco_joins.py``): renumber on D of ``start_previous``, stream fresh on
D of ``start_fresh``, the previous mark's count from the Q pins of
``previous_cycles``, and in each entry the setup enable, the previous and
fresh flags and the "not cut" term on the stream match's early input. Five
entries carry that term in the other polarity, which a wrapper of the new
logic takes (``eco/lane_window_delta_eco.sv``). The new logic maps to 83
cells of the islands' kinds, three of them registers, and renumber's net is
at the fanout limit of 8, so one inverter more reads it from its source.
``make eco-trials`` builds the three metal-only designs, and ``make
eco-lane`` the release.

Designs
-------

- A takes for each cell the nearest free spare of its kind, weighing the
  slack at the pins it joins (2 per ns under 1 ns) and each um of a leg
  beyond the 140 um budget as 10 um within it.
- B weighs slack five times more and the budget five times less, so that
  the cells on the worst paths sit near their pins.
- C is A with spare ``sg13g2_buf_2`` repeaters on every leg longer than the
  budget.

Each is routed twice: with the router's incremental route, which moves
neighbours of the changed nets, and with every other wire held (the changed
nets routed in a scratch layout where the others are special wires, then
spliced back).

.. list-table::
   :header-rows: 1

   * - design
     - setup slow (ns)
     - TNS slow (ns)
     - hold fast (ns)
     - spares, islands
     - legs over 140 um, largest (um)
     - nets routed again
   * - A
     - -2.676
     - -23.76
     - +0.093
     - 84, 18
     - 107 of 219, 1,308
     - 211, 62 others moved
   * - A, wires held
     - -5.575
     - -57.16
     - +0.090
     - 84, 18
     - as A
     - 211, none moved
   * - B
     - -2.625
     - -15.54
     - +0.093
     - 84, 18
     - 100 of 218, 1,413
     - 210
   * - C
     - -1.812
     - -5.98
     - +0.093
     - 112, 19
     - 134 of 247, 1,308
     - 242, 77 others moved
   * - C, wires held
     - -3.621
     - -30.70
     - +0.088
     - 112, 19
     - as C
     - 242, none moved
   * - new cells (release)
     - +0.287
     - 0
     - +0.093
     - 84 added
     - none
     - 161, 41 others moved

Every design left no DRC, router or antenna violation, changed Metal2 to
Metal5 and Via1 to Via4 (no front-end layer, Metal1 or top metal), and moved,
removed or resized no cell. Hold in ``shift`` fell from +0.093 to +0.033 ns
at the fast corner in A and C.

Cause
-----

The worst path of C, the best design:

::

  acc_bcr_q$_DFF_PN0_/CLK                                       1.475
  _13276_/Y (sg13g2_inv_1)            fanout 8  0.124 pF        3.933
  spare_11_10/X (sg13g2_a21o_1)                 0.189 pF        5.166
  spare_10_05/Y (sg13g2_nand2b_1)     fanout 8  0.270 pF        6.773
  spare_12_03/X (sg13g2_buf_2)                                  7.449
  spare_05_07/Y (sg13g2_nand3_1)                0.154 pF        9.168
  spare_08_09/X (sg13g2_and2_1)                                10.261
  u_window.g_entry[2].fresh$_DFF_PN0_/D                        10.836
  slack (VIOLATED)                                             -1.812

The window selector lies along the lane's north band (x 83 to 833 um, y 771
to 1,055 um), where five islands stand with 35 gates among them. The new
logic needs about 80 cells, seven for each entry and the shared part, so
most of them come from the next row of islands about 500 um south, across
the macros' keep-out, and the paths run north and south through spares of
drive 1 at 1.2 to 3 ns a stage. The "not cut" terms also miss (stage_past[5]
-2.13 ns in A, -0.60 ns in C (at 185e9cd)). The legs cannot keep to the budget in any
mapping: the new logic's inputs themselves lie about 500 um apart
(``previous_cycles`` at x 135 um, stream fresh at x 404 um, the entries at x
650 to 830 um), and the registers' reset and scan legs reach 1.1 to 1.3 mm.
Holding every other wire lengthened the changed nets by 10 to 15% and cost
1.8 to 2.9 ns more. Repeaters gained about 1 ns and added legs. This is the
case that the plan foresaw (section What the spares can carry: a change of
release 1.3's size in the window selector does not fit in the spares).

Outcome
-------

The metal-only miss stands in ``signoff/pending`` (``metal_only``) with C's
figures. Release 1.5 carries the change as 84 new cells beside the window
selector on release 1.4's routed lane, with no start cell moved, resized or
removed, and is signed off on all layers; it is not a metal-only change. Its
frozen, equiv, rtl and structure checks passed on that layout
(``cells_added`` 84, ``nets_rerouted`` 200 in the sign-off's own count at
185e9cd).
Not run on the trials: the sign-off command, the own checks and the stricter
antenna deck.

R044: what a metal-only change through the lane's spares costs
==============================================================

Commit 58229c0 with ``flow/spare_probe.tcl`` and the ``spare-probe`` target
applied and not committed, run as ``make spare-probe THREADS=4`` on the
lane's final layout with spares (20,150 cells, 24 islands, setup +0.293 ns
in the finish stage's own figures). The probe reads ``final.odb`` with the
slow corner, the func constraints and the final slow SPEF, and writes nothing
back to the layout. For each case it inserts one spare gate of the nearest
island into a register's D net, as a metal-only change would: the old D net
drives the spare's input and a new net takes the spare's output to D. The
changed nets are routed by an incremental global route and timed from their
global routes, with every other net on the final SPEF. Each change is taken
back before the next. ``sg13g2_buf_2`` keeps the function.
``sg13g2_nand2_1`` has its second input moved from the tie-low net to the
island's ``sg13g2_tiehi`` output, so it inverts the function, which is
acceptable for timing only.

The wire budget of the plan (Hit readout engine implementation plan, section
Spare cells) prices a change at 1.18 ps per um of added wire, 0.33 ns for
the 280 um that a reach of 140 um allows.

Cases
-----

The registers are found by query. ``window`` is the window selector
register (``u_window.stage_past*``, ``stage_in_range*``) farthest from an
island, and ``window_tight`` the one with the least slack. ``band_140`` and
``band_70`` are the registers of the open south band (below the macros'
keep-out and outside the sampler rows) with the least slack among those
whose reach lies within 5 um below 140 and 70 um. ``sampler`` is the
farthest first sampling stage, whose D is bounded by the strips' 1.5 ns
maximum delay.

.. list-table::
   :header-rows: 1

   * - case
     - register
     - reach (um)
     - island
   * - window
     - ``u_window.stage_past[1]``
     - 322.1
     - ``spare_20``
   * - window_tight
     - ``u_window.stage_past[0]``
     - 268.2
     - ``spare_20``
   * - band_140
     - ``u_selector.g_map[5].group_hit[20]``
     - 138.3
     - ``spare_14``
   * - band_70
     - ``u_selector.g_map[4].group_hit[17]``
     - 69.2
     - ``spare_17``
   * - sampler
     - ``u_sampler.g_strip[14].u_sync.rise_meta``
     - 171.7
     - ``spare_13``

Reach is the Manhattan distance from the register to the island's centre,
the mean of its cells. Slack is at D, at the slow corner in func, before the
change on the final wires and after it with the changed nets estimated. The
added delay is the arrival at D after less before, both with the D net
estimated from its global route. On the D nets before the change, the
estimate agrees with the final SPEF within 6 ps (14 ps on the sampler's
302 um strip net).

.. list-table::
   :header-rows: 1

   * - case
     - spare
     - added wire (um)
     - slack before (ns)
     - slack after (ns)
     - added delay (ps)
     - of it, old driver (ps)
     - of it, spare cell (ps)
     - spare load (fF)
     - plan at 1.18 ps/um (ps)
   * - window
     - buf_2
     - 705.6
     - +0.897
     - +0.330
     - 535
     - 191
     - 324
     - 53.1
     - 833
   * - window
     - nand2_1
     - 676.8
     - +0.897
     - +0.091
     - 654
     - 56
     - 578
     - 52.0
     - 799
   * - window_tight
     - buf_2
     - 540.0
     - +0.440
     - +0.016
     - 427
     - 133
     - 283
     - 39.8
     - 637
   * - window_tight
     - nand2_1
     - 504.0
     - +0.440
     - -0.203
     - 558
     - 90
     - 456
     - 38.4
     - 595
   * - band_140
     - buf_2
     - 345.6
     - +1.635
     - +1.204
     - 449
     - 164
     - 279
     - 24.7
     - 408
   * - band_140
     - nand2_1
     - 352.8
     - +1.635
     - +1.135
     - 488
     - 171
     - 312
     - 25.2
     - 416
   * - band_70
     - buf_2
     - 129.6
     - +1.426
     - +1.194
     - 271
     - 56
     - 214
     - 10.3
     - 153
   * - band_70
     - nand2_1
     - 165.6
     - +1.426
     - +1.235
     - 222
     - 56
     - 165
     - 11.1
     - 195
   * - sampler
     - buf_2
     - 280.8
     - +0.995
     - +0.845
     - 134
     - -11
     - 147
     - 18.0
     - 331
   * - sampler
     - nand2_1
     - 295.2
     - +0.995
     - +0.756
     - 180
     - -8
     - 191
     - 18.9
     - 348

The added wire is the global-routed length of the old and the new net less
that of the old net. At ``band_140`` it is 346 to 353 um, where the two legs
from driver to spare and on to the register measure 259 to 282 um as x plus
y, since the routes detour round the band's congestion. At ``sampler`` the
strip's input buffer already drove 302 um to the first stage, and the spare
buffers that wire again, so the driver gains nothing.

Setup slack of the lane
-----------------------

From ``final.odb`` with the final slow SPEF, func mode. The 48 end points at
antenna diodes on the strip nets are left out. ``setup`` is the registers'
D pins, ``recovery`` their reset pins, ``max delay`` the strips' first
stages.

.. list-table:: End points with less slack than each limit
   :header-rows: 1

   * - check
     - end points
     - worst (ns)
     - < 0.2
     - < 0.4
     - < 0.6
     - < 0.8
     - < 1.0
   * - setup
     - 3,969
     - +0.440
     - 0
     - 0
     - 8
     - 40
     - 48
   * - recovery
     - 3,843
     - +0.260
     - 0
     - 47
     - 48
     - 48
     - 48
   * - max delay
     - 96
     - +0.700
     - 0
     - 0
     - 0
     - 14
     - 86
   * - output setup
     - 79
     - +2.146
     - 0
     - 0
     - 0
     - 0
     - 0
   * - all
     - 7,987
     - +0.260
     - 0
     - 47
     - 56
     - 102
     - 182

The worst end point is the recovery check of the samplers' falling-edge first
stages from ``rst_lhc_n``. It reads +0.260 ns here against the finish
stage's +0.293 ns, since its input delay follows the mean clock arrival,
which this session takes on the final wires. The window selector registers
of the stream match, the lane's longest register paths, have these slacks
and reaches:

.. list-table::
   :header-rows: 1

   * - register
     - reach (um)
     - slack (ns)
   * - ``u_window.stage_past[1]``
     - 322.1
     - +0.897
   * - ``u_window.stage_in_range[4]``
     - 312.5
     - +0.665
   * - ``u_window.stage_past[4]``
     - 298.2
     - +0.574
   * - ``u_window.stage_past[0]``
     - 268.2
     - +0.440
   * - ``u_window.stage_in_range[6]``
     - 229.8
     - +0.577
   * - ``u_window.stage_past[5]``
     - 223.7
     - +0.459
   * - ``u_window.stage_in_range[5]``
     - 214.2
     - +0.590
   * - ``u_window.stage_past[6]``
     - 213.0
     - +0.493
   * - ``u_window.stage_in_range[1]``
     - 212.7
     - +0.931
   * - ``u_window.stage_in_range[2]``
     - 210.1
     - +0.877
   * - ``u_window.stage_past[2]``
     - 196.2
     - +0.678
   * - ``u_window.stage_in_range[0]``
     - 195.9
     - +0.543
   * - ``u_window.stage_in_range[3]``
     - 191.7
     - +0.756
   * - ``u_window.stage_past[3]``
     - 184.1
     - +0.467
   * - ``u_window.stage_in_range[7]``
     - 140.0
     - +0.813
   * - ``u_window.stage_past[7]``
     - 130.5
     - +0.718

What it means for the budget
----------------------------

The cost of a spare lies mostly in two gates and little in the wire itself.
At a reach of 140 um one spare adds 449 ps (``buf_2``) or 488 ps
(``nand2_1``). Of that, the old driver takes 164 to 171 ps more for its
longer load and the spare 279 to 312 ps, and the wires' own delay is under
10 ps. The plan's 1.18 ps/um gives 0.33 ns for 280 um, 120 to 160 ps short
of these runs, and 0.41 ns for the 346 to 353 um that was routed, 40 to 70 ps
short. It
overstates the longest changes (``window``: 654 ps measured against 799 ps)
and understates the short ones most (``band_70``: 222 to 271 ps against 153
to 195 ps), because the spare's own delay does not shrink with the wire. A
hand estimate from the slow Liberty of a ``nand2_1`` driver and a spare at
140 um each way gives 416 ps (``buf_2``) and 510 ps (``nand2_1``), within
35 ps of these runs. Across the cases the ``nand2_1`` spare's own delay grows
by about 10 ps per fF of load (165 ps at 11 fF, 312 ps at 25 fF, 578 ps at
52 fF, with the input ramp slowing as well). This is more than the plan's
4.4 ps/fF and more than the fall slope of 6.97 ps/fF that the same hand
estimate reads from the slow Liberty (not read again here), since the slower
input ramp adds to it. The ``buf_2`` spare's delay grows by about 2.6 ps/fF.

A rule that holds a change to 50 ps of the lane's worst slack cannot be met
at any pitch. The worst slack of +0.260 ns (+0.293 ns in the finish stage)
leaves 0.21 to 0.24 ns, and one spare at 70 um already costs 0.22 to
0.27 ns. The rule that fits is per end point: a change of one spare needs
about 0.3 ns of slack at D at 70 um reach, 0.5 to 0.55 ns at 140 um and
0.5 to 0.7 ns at 270 to 320 um, each with 50 ps kept. Of the 3,969 setup end
points, 8 have less than 0.6 ns, and all 8 are window selector registers. Those
registers lie 184 to 322 um from ``spare_20``, beyond the plan's 140 um. At
``u_window.stage_past[0]`` (+0.440 ns, 268 um) a ``buf_2`` leaves +0.016 ns
and a ``nand2_1`` ends at -0.203 ns, so a change of release 1.3's kind there
does not close without repair. The farthest, ``stage_past[1]``, keeps
+0.330 and +0.091 ns since its own path has 0.897 ns. A change with two
spares in series would roughly double these costs.

The sampler case meets its 1.5 ns bound with +0.76 ns to spare, but the 134
to 180 ps lands on one strip's path to its first stage. The sampling spread
counts that path, so by reasoning a change there could widen the spread by
that much, where the flat spread left about 0.05 ns of its 0.4 ns limit
(0.341 to 0.351 ns, R042). The spread was not measured on the changed
netlist.

Not run
-------

- Detailed routing and extraction of the changed nets. They are timed from
  their global routes with the platform's wire values, without the slow
  corner's 11% on the extraction, and the agreement before the change is
  the only check of that estimate.
- Hold, the fast corner and the shift mode.
- Spares of other kinds (``nand3_1``, ``a21o_1``, ``and2_1``) and the
  ``nand2_1`` pair as an inverter, changes with more than one spare in a
  path, and changes that move a net in the middle of a cone rather than at D.
- The sampling spread, equivalence, router checks and antenna checks on any
  changed netlist. The ``nand2_1`` cases change the function.
- The top level.

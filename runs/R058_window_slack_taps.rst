R058: the window selector's margin after the ECO, and taps beside the drivers
============================================================================

``make window-slack`` on release 1.7's layouts (run R056's build) fails: the
stream match group's worst register has 0.211 ns of setup at the slow corner
in the flat session, with seven registers under the 0.5 ns margin in every
lane, where release 1.6 kept 0.616 ns (R052). This run traces the loss and
tries one fix in the ECO stage's metal. The trials were built from the working
tree that the commit adding this record holds, by make (``build/eco_trials/n``
and ``build/eco_trials/p``, see ``flow/lane_eco.mk``); the release's mapping
with the taps turned off (the stage's default) was built again with the same
script and gave a byte-identical final DEF, netlist, GDS and SPEF.

Cause
-----

The flow's timer on the lane's own extracted wires (``flow/eco_stage_slack.tcl``
and ``report_checks`` on the worst register) reads the same figure as the flat
session. The seven registers, release 1.6 against release 1.7 (ns):

.. list-table::
   :header-rows: 1

   * - register
     - release 1.6
     - release 1.7
   * - ``stage_in_range[4]``
     - 0.823
     - 0.211
   * - ``stage_past[6]``
     - 0.696
     - 0.213
   * - ``stage_in_range[1]``
     - 0.737
     - 0.225
   * - ``stage_past[3]``
     - 0.616
     - 0.225
   * - ``stage_in_range[3]``
     - 0.765
     - 0.234
   * - ``stage_past[1]``
     - above 0.8
     - 0.387
   * - ``stage_past[4]``
     - above 0.8
     - 0.399

Each path is release 1.6's path with one more load: the new logic reads the
entries' past and in-range terms (``past_in`` of ``eco/lane_delta.sv``) at
the gates that compute them, most of drive 1, and its gates stand in the
islands, up to 280 um away. On ``stage_in_range[4]`` the ``nor3_1`` that
drives ``past_in[9]`` went from a fanout of 2 and 8 fF to 3 and 40 fF (a
238 um leg to ``spare_35_03``), and from 0.250 to 0.722 ns; the ``and2_1``
after it took 0.121 ns more from the slower edge. On ``stage_past[6]`` two
short legs (69 and 63 um routed) on an ``o21ai_1`` and an ``and2_1`` cost
0.24 ns.

Taps
----

The ECO stage can read such a net through a spare beside its driver that
passes it (``ECO_TAP_SLACK``, ``ECO_TAP_COST``, ``ECO_TAP_REACH`` in
``flow/spare_eco.tcl``): a free ``buf_2`` within 60 um of the driver, else
an ``and2_1`` or ``a21o_1`` with its AND inputs on the net; the latest nets
choose first. A first form that tied the spare's other input high failed the
sign-off's frozen goal ``cells_added`` (2): an island's high tie whose output
stood open joins the netlist anew, so the taps take no tie.

.. list-table::
   :header-rows: 1

   * - mapping
     - taps
     - worst stage register (ns), under 0.5 ns
     - flow's setup slack (ns)
     - nets routed again (sign-off)
   * - M, the release
     - none
     - 0.211, 7
     - +0.075
     - 290
   * - n: taps where the slack through the driver is under 1 ns and a load
       stands beyond 60 um
     - 9 of 12 wanted (three had no spare within reach)
     - 0.470, 1 (``stage_past[6]``)
     - -0.023 (a keep register)
     - 304
   * - p: taps where that slack, less 2 ps per um of the load's distance,
       falls under 0.5 ns
     - 7 of 7
     - 0.430, 3
     - -0.017 (a keep register)
     - 302

Both trials miss the goal of 300 nets routed again that the plan gives the
ECO (section Release 1.7), and both leave a keep register negative in the
flow's timer, whose views the block reads (R055, mapping G). The taps cannot
help ``stage_past[6]``, whose two nets have their nearest free spares 54 um
from the driver, so that the tap's own leg costs as much as the one it
replaces. The release keeps mapping M, and ``window_slack`` stands in
``signoff/pending`` with its figure.

For the next change of the lane: a metal revision needs free buffers within
a few tens of um of the match stage's gates of drive 1, which the islands
beside the match stage (28 and 38) do not hold after this change; a respin
can give the past and in-range terms drivers of drive 2 and keep the margin
on them in the flow's repair.

Not run on the trials: the whole sign-off, the own checks, the antenna deck
made stricter; their figures are the stage's reports, ``make eco-stage-slack``
and the sign-off's frozen check and goals (``--only frozen,goals`` on a copy
of the lane's configuration that names the trial's files).

Figures from ``make eco-stage-slack``:

::

    build/hre_lane_eco: stage registers 70, worst 0.211 ns, under 0.5 ns 7; spare registers 10, worst 0.075 ns
    build/eco_trials/n: stage registers 70, worst 0.470 ns, under 0.5 ns 1; spare registers 10, worst -0.023 ns
    build/eco_trials/p: stage registers 70, worst 0.430 ns, under 0.5 ns 3; spare registers 10, worst -0.017 ns

The release's eight keep registers (the patched RTL's ``stage_keep``) hold
0.075 to 0.645 ns in this timer and the other two spare registers 2.178 and
4.180 ns. ``make window-slack`` does not count them, since its groups take
the registers named in the window selector and the spares keep their island
names.

R055: release 1.7's change mapped onto release 1.6's spares in the metal layers alone
=====================================================================================

The ECO stage (``flow/spare_eco.tcl``) on release 1.6's final lane as make
builds it, with the patched RTL's change of section Release 1.7 of the plan.
Each mapping below was built by ``make build/hre_lane_eco/final.gds`` from the
working tree while the stage was written; the last one is the release's, at
the commit that adds this record. The figures in the table are the stage's
own, on its extracted wires, with the flow's repair corners (a stricter model
than the sign-off's: at the release's worst endpoint the flow reads -0.106 ns
where the sign-off's slack check reads +0.327 ns, whose report times the same
path 0.46 ns earlier at the data pin). Every mapping added, removed, moved and
resized no cell, left no router or antenna violation, and changed Metal2 to
Metal5 and Via1 to Via4 alone.

Joins
-----

``flow/eco_joins.py`` finds each join in release 1.6's netlist and proves it
by a random simulation of 4,096 vectors against the RTL's definition, with
the counts and the status word's address drawn near their targets. Lines of
its log::

  proved: entry 0: the lost flag gated with NOT older_due at [('_24146_', 'C')] gives the new stage_lost
  proved: entry 2: the lost flag gated with NOT older_due at [('_24146_', 'C'), ('_24149_', 'A')] gives the new stage_lost
  proved: the gated lost pins reach only stage_lost registers
  proved: entry 3: past is NOT (_23978_/A1 OR _23978_/A2), which read none of the cut's registers
  proved: entry 6: the copy of the cone is D wherever the cut is 0
  proved: entry 1: close AND NOT acc_clear, sg13g2_nor2_1 _15796_/Y on _03358_
  proved: status low, inverted, on _02867_

Entry 6 is the one whose ``stage_past`` driver takes the cut on two pins, so
its past term is a copy of the cone with the cut's registers at values that
make the cut 0. The sign-off's equivalence and rtl checks then prove the ECO's
netlist against the patched RTL synthesized afresh (both passed on the
release's layout).

Mappings
--------

.. list-table::
   :header-rows: 1

   * - mapping
     - setup, flow (ns)
     - where the worst path runs
   * - A: every leg weighs alike; two ``a21o`` an entry
     - -1.409
     - entry 0's keep register in a north island: its past term crosses the
       ring as a 0.195 pF leg from an ``a21o_1``
   * - B: legs from late signals into registers weigh 8
     - -0.674
     - the south islands run out of ``a21o`` (two each), so entry 2's second
       ``a21o`` and its register go north
   * - C: one ``a21o`` an entry (nand2b, inverter, nand2b, a21o)
     - -0.687
     - entry 6's copied cone, four gates, then its ``a21o`` and register north
   * - D: weighted first places, registers with a late input choose first,
       swaps between cells of one kind, and each gate on a late path weighs
       half as much again
     - -0.138
     - entries 1 and 6: their registers get islands 32 and 28, 160 and 200 um
       from their past terms, behind the three nearest
   * - E: as D, the new logic synthesized for a 1 ns period
     - -0.244
     - deeper use of ``nand3`` and inverters moved the same registers further
       out; not kept
   * - F: as D, a late register's clock from the latest leaf within 150 um,
       then 250 um
     - -0.116, +0.122
     - met in the flow at 250 um, but the sign-off failed its clock slew (10
       new clock pins at 459 ps against 150), clock skew (0.698 ns against
       0.5), hold in ``shift`` (-0.425 ns at the scan input of a register
       that took a late leaf beside an earlier one) and fanout
       (``start_previous`` 11 against 8)
   * - G: late registers take the latest leaf within 60 um, the others the
       nearest; each register is stitched beside a flop of its own leaf
       where one is near; ``start_previous`` reads its eight new loads
       through a spare ``buf_2``
     - -0.106 (sign-off +0.327)
     - the sign-off's slack, clocks and electrical checks pass, but the
       lane's timing views, which the flow's timer writes, carry the flow's
       -0.106 ns into the block, whose sign-off then fails the lane's
       minimum period (u_lane0/clk_lhc, -0.106 ns)
   * - H: the design review's DR57 fixed (a window whose ``stage_lost`` is
       set keeps its flag), with ``older_due`` in the keep cone
     - -0.619 (sign-off -0.236)
     - ten cells an entry; ``older_due`` at fanout 9 took a south flop, a
       keep register went north, and a stand-in ``nand3_1`` drove a 500 um
       leg (slew 3.0 ns in ``shift``)
   * - I: as H, inverters and buffers of their own kind only, legs driven by
       a gate of drive 1 weigh twice, ``older_due`` through a spare buffer
     - -0.763 (sign-off -0.383)
     - two keep registers still north, across the ring from their inputs
   * - J: late registers stay on the side of the macros of their first place,
       the deepest late path chooses first
     - -0.339 (sign-off +0.108)
     - the flow's timer still negative at four keep registers
   * - K: DR57 fixed the other way, the hold-off at the lost cut's own gate
       for entries whose ``stage_lost`` is clear, so that the keep cone
       loses its ``and2``
     - -0.137 (sign-off +0.343)
     - entry 3's keep register at island 17, 330 um from its past term
   * - L: as K, late leaves within 100 um, then 130 um, then with spare
       buffers on the late legs
     - -0.017, +0.118, -0.381
     - 130 um went over the clock slew bar (158 ps against 150 at nine
       pins); the buffers added a stage to each late leg and lost more
   * - M (release): as K, late leaves within 115 um
     - +0.075 (sign-off +0.492)
     - the sign-off's slack, clocks and electrical checks pass: setup +0.492
       ns, hold +0.093 ns, and the flow's timer, which writes the lane's
       views, is positive

Cause and fix
-------------

The change needs each entry's past term, which the match stage computes
south of the ring, at the entry's incomplete flag in the north band, about
450 um away across the macros. A register beside the match stage
(``stage_keep``) takes it late in the cycle, and its output crosses with the
whole next cycle. The south islands hold one flop and two ``a21o`` each, and
three full islands lie within 70 um of the eight entries' match stages, so
most of the work was in giving those scarce cells to the entries that need
them most (mappings B to D, J). A late clock leaf buys the rest, but only
within a short reach, since a new clock pin at the end of a long leg fails
the clock slew and skew bars (mappings F and L). The flow's timer reads these
new paths 0.35 to 0.45 ns later than the sign-off's (it reads the kit's cell
library where the sign-off reads the flow platform's, and the two differ),
and the lane's timing views come from the flow's timer, so the release
mapping is held to a positive slack in the flow's timer as well (mapping G
failed the block's minimum period on the lane's view).

Figures of the release's mapping (the stage's reports)::

  spares_used 117
  nets_rerouted 276
  registers_stitched 10
  diodes_wired 0
  antenna_violations 0
  legs_into_spares_over_budget 90
  largest_leg_into_spare_um 997.6

The longest legs are the keep registers' outputs to the north band, the
entries' rising terms from the north band to the match stage and the
buffered ``start_previous`` and ``older_due`` nets; the router's antenna
check passes them without a diode.

Not run on the mappings A to L: the whole sign-off (the rows give the slack,
clocks and electrical checks where they ran), the own checks and the stricter
antenna deck.

R036: the functional ECO of release 1.3 on the routed lane
==========================================================

The window change of release 1.3 (Hit readout engine implementation plan,
section Windows ahead of their accept) was made as an ECO on the final lane
database of release 1.2 (``make eco-lane``, at commit f58af7e), and checked with the sign-off's
logic and layout checks on the result, without the bench, coverage, mutants,
gate-level and power checks (``--only`` with its own ``--out``). Release 1.2's
databases were those of commit d8d456e's build, whose stamps equal those of
run R032.

First run
---------

The first ECO placed 64 cells of the first patch and repaired hold alone. It
routed clean, and the sign-off's frozen, equiv and rtl checks passed on it,
but its setup slack at the slow corner fell from +0.320 to +0.139 ns in the
flow's own figure. The worst path ran from the ring's read data register
``u_ring.data_lap[2]`` through the stream match to ``u_window.stage_past[4]``,
the lane's longest path, which now ended in the new gate:

::

    8.717 v _23814_/Y (sg13g2_nor3_1)
    8.992 v eco_window__054_/Y (sg13g2_nand2b_1)
    8.993 v u_window.stage_past[4]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
    0.139   slack (MET)

The fix: the cells of release 1.2 are held by ``set_dont_touch``, and setup
repair with a margin of 0.35 ns may size the new cells and buffer the new
nets. It added 30 buffers and gave the slack back.

Second run
----------

The review of the change (Hit readout engine design review, DR26) found that
the lane's count leads the accept's crossing by one in two of the three
phases, and the patch took the count's phase and the age stage's renumber flag
as two more inputs of the added logic. The sign-off figures below are of this
third ECO run.

.. list-table:: The ECO's netlist change
   :header-rows: 1

   * - Item
     - Count
   * - cells of the added logic (``build/hre_lane_eco/delta/delta.v``)
     - 67
   * - buffers from repair on the new nets (30 for setup, 5 for hold)
     - 35
   * - register D pins moved to the new logic
     - 32
   * - release 1.2 nets read by the new logic
     - 73
   * - filler cells removed where the new cells went, and added in the gaps
     - 174 and 106
   * - nets routed again by the script (pins changed) and by the sign-off's count
     - 193 and 231

.. list-table:: Lane before and after the ECO (sign-off figures)
   :header-rows: 1

   * - Figure
     - Release 1.2 (R032)
     - After the ECO
   * - cells, fill aside
     - 19,494
     - 19,596
   * - setup slack, slow corner, ns
     - +0.377
     - +0.404
   * - hold slack, fast corner, ns
     - +0.096
     - +0.096
   * - lane clock skew and latency, ns
     - 0.163, 1.472
     - 0.164, 1.475
   * - frozen: cells added, removed, resized, moved
     - 
     - 102, 0, 0, 0
   * - nets rerouted
     - 
     - 231

The frozen check passed with ports, pins, pin order, outline, clock tree and
placement kept. Filler cells take their names from their sites, so a filler
whose gap a new cell took comes back under its old name as a smaller cell,
and the check does not count filler cells among the start cells. The
equivalence of the ECO's netlist with the patched RTL synthesized afresh
(equiv) and with the patched RTL (rtl) passed, as did routing, antennas, DRC
and LVS.

What was not run here: the bench, coverage, mutants, gate-level runs and
power, which the whole sign-off of the release runs (R037).

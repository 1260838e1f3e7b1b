R049: spare islands of release 1.6, and a change of release 1.5's size on them
==============================================================================

Commit 5e7a089 with the changes of this record applied and not committed:
the island script of the placement stage, the spare settings of both levels,
a pinned draw of the lane's global placement, the spare report
(``make spare-report``), two bad-input cases and the spare probe. Both levels
were built from synthesis to final layout at 4 threads, and the lane's views
were written between them. The figures below are those of the last build
from the final state of these files, which reproduced the build before it
exactly. Release 1.4's final layouts (R045) are the "before" of the
reach figures. Release 1.6 was also built once without spares at each level,
at the same draw, as the baseline of the timing and congestion figures.

Release 1.4 left 1,687 lane cells and 2,489 top cells beyond 140 um of an
island, in the keep-outs that its plan gave the islands: the lane's side
channels (up to 355 um) and sampler rows, and the top's corridor under the
derandomizers (up to 1.46 mm) and its row of strip buffers. In release 1.6
only the macros and the first 30 um above the lanes keep islands out. The
side channels take small islands of five gates, the sampler rows islands
clear of the first sampling stages, and the row of strip buffers small
islands between two strip pins. The islands within 140 um of the window
table's registers that the changes of releases 1.3 and 1.5 moved hold at
least release 1.5's 84 cells by kind, and three full islands were added for
that, two of them in the east channel beside the stage registers (Hit
readout engine implementation plan, section Spare cells).

The lane's route stage
----------------------

Release 1.6's lane does not pass the route stage's first global route at the
placer's default draw, with or without spares. The overflow lies in the east
channel beside the record store, one track over on edges of about 10, and
the channel holds about 1,150 cells without spares against 960 in release
1.4. Without spares the draws 1 to 6 left 6, 0, 3, 0, 1 and 1 tracks over,
and an earlier arrangement of the islands left 9, 0, 2, 0 and 1 at draws 1
to 5. With the islands, route adjustments of 0.35 on Metal2, a placement
density of 0.62, a routability target of 0.7 to 0.9, 200 congestion rounds
and a route without timing weights did not clear the default draw either.
The trial layout was therefore placed at draw 4, where both the baseline and
the islands route clean. That was a choice of draw, not a fix, and it did not
stay in the flow: the cause, the window selector's logic in the east channel,
is removed in run R050 by keeping the side channels free of logic cells, and
the integrated layout (islands and R050's changes, commit 8078be8) routes
clean at the default draw.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - lane 1.4 (R045)
     - lane 1.6, no spares
     - lane 1.6
     - top 1.4 (R045)
     - top 1.6, no spares
     - top 1.6
   * - islands (small)
     - 24
     -
     - 48 (18)
     - 23
     -
     - 55 (22)
   * - spare cells
     - 336
     -
     - 828
     - 322
     -
     - 858
   * - logic cells beyond 140 um, final
     - 1,687
     -
     - 0
     - 2,489
     -
     - 0
   * - farthest logic cell, final (um)
     - 354.7
     -
     - 135.6
     - 2,553.6
     -
     - 133.8
   * - utilization of the free area, without and with spares
     - 0.558, 0.564
     - 0.559
     - 0.559, 0.573
     -
     -
     -
   * - congested gcell edges at placement
     - 5
     - 2
     - 3
     - 8
     - 1
     - 18
   * - route stage global route, tracks over
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - setup, slow, flow's figure (ns)
     - +0.293
     - +0.616
     - +0.491
     - +0.586
     - +0.436
     - +0.558
   * - hold, fast, flow's figure (ns)
     - +0.093
     - +0.097
     - +0.092
     - +0.134
     - +0.137
     - +0.118
   * - sampling spread, slow, lane's own figure (ns)
     - 0.274
     - 0.193
     - 0.225
     -
     -
     -
   * - cells after routing
     - 20,150
     - 19,925
     - 20,578
     - 16,522
     - 16,144
     - 17,261

Both final layouts have no router or antenna violation. From ``make
LAYOUT_STAGE=final spare-report``::

    region                    cells  farthest  beyond
    sampler rows                192     133.7       0
    side channels              1449     131.0       0
    window selector band       2208     114.0       0
    rest                      15725     135.6       0
    pass  every logic cell within 140 um of an island (0 beyond)
    the window table's neighbourhood: 56 registers, 9 islands within 140 um
    pass  sg13g2_and2_1: 27 within 140 um of the window table, 23 needed
    pass  sg13g2_nand2b_1: 21 within 140 um of the window table, 18 needed
    pass  sg13g2_nand2_1: 21 within 140 um of the window table, 16 needed
    pass  sg13g2_inv_2: 15 within 140 um of the window table, 12 needed
    pass  sg13g2_a21o_1: 12 within 140 um of the window table, 11 needed
    pass  sg13g2_nand3_1: 6 within 140 um of the window table, 1 needed
    pass  sg13g2_sdfrbpq_1: 6 within 140 um of the window table, 3 needed

.. list-table:: Islands by region, final layouts
   :header-rows: 1

   * - level, region
     - islands
     - gates
     - flops
   * - lane, sampler rows
     - 3
     - 51
     - 3
   * - lane, side channels
     - 7
     - 59
     - 2
   * - lane, window selector band
     - 5
     - 73
     - 4
   * - lane, rest
     - 33
     - 417
     - 21
   * - top, corridor
     - 11
     - 165
     - 11
   * - top, row of strip buffers
     - 14
     - 70
     - 0
   * - top, rest
     - 30
     - 370
     - 22

The lane holds 138 ``and2``, 108 ``nand2b``, 108 ``nand2``, 78 buffers, 78
inverters, 60 ``a21o``, 30 ``nand3`` and 30 flops, the top 121, 121, 88, 88,
88, 66, 33 and 33. The flat checks on these layouts passed: setup +0.663 ns
(func, slow), hold +0.092 ns (func and shift, fast), 153 spare flops tied low
and no scan enable left free in shift, and a sampling spread of 0.235 to
0.240 ns in the four lanes at the slow corner (0.332 ns in release 1.4). The
placed lane passed its own placed checks in both modes and its equivalence
with the RTL (``make lane-checks lane-equiv``). The strip buffers stand 0.54
um from their pins on average and 5.76 um at most, against 0.53 and 4.32 um
without spares. The first sampling stages stand 163.7 um from their strip
pins on average at placement, against 163.2 um without spares at the same
draw.

The spare report is seen to fail in two cases of ``make ci-cases``, which
passed with all its 28 cases on these layouts.
``spare_report_far`` takes the islands in and beside the sampler rows out of
the placed lane, and ``spare_report_no_flops`` every spare flop::

    sampler rows                192     220.4     112
    FAIL  every logic cell within 140 um of an island (321 beyond, the farthest u_sampler.g_strip\[6\].u_sync.fall_q$_DFF_PN0_ at 220.4 um)
    FAIL  sg13g2_sdfrbpq_1: 0 within 140 um of the window table, 3 needed

The spare probe
---------------

``make spare-probe`` maps a change of release 1.5's size onto the final
lane's islands in memory. It takes the joins of release 1.5's change by
query (renumber and stream fresh on the start registers' D pins, the
previous mark's count from ``previous_cycles[9]``, each entry's setup clock
gate, previous and fresh flags, and the D nets of each entry's fresh flag and
stage in-range register), and maps the equations of section Chained counter
resets to 83 cells, each entry's two outputs taking over those D pins. Each
cell goes to a free spare of its kind, or an ``a21o`` for an ``and2`` and a
``nand2b`` for an inverter, and every leg beyond 140 um gets repeaters as far
as free buffers (or ``and2`` and ``a21o`` on an island's high tie) reach.
The changed nets are timed on an incremental global route, every other net
on the final SPEF of its corner::

    change: 83 cells (buf_2 2, inv_2 10, and2_1 26, nand2b_1 18, nand2_1 20, sdfrbpq_1 3, a21o_1 4),
      mapped to 98 spares in 10 islands (...), 5 by a stand-in kind,
      with 15 repeaters on legs beyond 140.0 um (buf_2, or an and2 or a21o on the island's high tie)
    legs: 198, 64 beyond 140.0 um, the longest 372.6 um (spare_probe_chain_set to spare_23_15/A)
    aims: setup met yes, no leg beyond 140.0 um no
    figure                           before      after
    setup, worst (ns)                 0.511      0.243
    hold, worst (ns)                  0.092      0.092

The worst end point after the change is ``stage_in_range[7]`` (+0.822 to
+0.243 ns). Setup is met, and the legs are not. The change's joins stand in
two groups about 200 um apart, the entries' flags at x 680 to 745 um in the
north band and the stage registers and setup clock gates at x 790 to 850 um
and y 786 to 975 um in the east channel. The east channel holds two full and
three small islands, and the repeaters ran out of free buffers between the
groups. R047's best metal-only design of release 1.5's change missed setup
by 1.812 ns with 134 of 247 legs beyond 140 um and the longest 1,308 um.

Weaknesses and what was not run
-------------------------------

- The probe's legs miss the antenna budget (64 of 198 beyond 140 um).
- The probe is a timing trial. Its change applies the equations a second
  time on top of the RTL that already holds them, so it changes the
  function. Its changed nets are timed from global routes with the
  platform's wire values, without the slow corner's 11%, and were not
  detailed-routed or extracted. The spare flops take the clock leaf net and
  reset net of ``u_window.chain`` and are not stitched into a chain. Its
  kinds are its own mapping (26 ``and2``, 20 ``nand2``, 4 ``a21o``) and not
  release 1.5's mapped netlist, which is not in the tree. Its "before" setup,
  +0.511 ns, is its own session's figure on the final wires, against the
  finish stage's +0.491 ns.
- The lane's setup at the same draw fell from +0.616 to +0.491 ns with the
  spares, and its own sampling spread rose from 0.193 to 0.225 ns. Between
  placements of one netlist these figures move by about 0.1 and 0.04 ns, and
  one draw each was built to final.
- The top's placement estimate found 18 congested gcell edges with the
  islands against 1 without, one track each, in the corridor at x 2,600 to
  3,100 um. Its route stage ended clean. Small islands in the corridor left
  9 edges and were not kept, since they hold five gates.
- The top keeps the smaller mix of three ``and2`` and two ``nand2``. With the
  lane's mix one top build stopped in the clock tree stage, whose shift clock
  balance found the ``clk_ro`` tree 0.269 ns later than the ``clk_lhc`` tree
  with no delay cell to take out; the next build with the smaller mix
  passed.
- The window table's neighbourhood counts the islands within 140 um of any
  of its 56 registers, not of each join of a change.
- The spare flop case (``spare_flop_clocked``) names island 02's flop, which
  holds only while island 02 is a full island.
- Not run: the sign-off command, the own checks other than the floorplan,
  channel, spare, flat timing and sampling spread checks, the top's placed
  checks and equivalence, the gate-level runs of the final netlists, the
  hand-off, power and the stricter antenna deck.

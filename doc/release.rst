Hit readout engine releases
===========================

Release 1.9
-----------

Release 1.9 is a full mask set, laid out again from the RTL; its build and
sign-off inputs are those of commit 5a7cff8. For every input that the
interface allows, its function at the block's pins is that of release 1.8
(commit 55b794f), and release 1.8 meets the interface. Release 1.9's
coincidence pipeline also takes accepts closer than the one per crossing that
the interface allows for ``acc_strobe`` (Hit readout engine interface, Block
ports), which the interface still forbids (Hit readout engine design review,
DR81, which closes DR80). Its entries follow a crossing count that counter
resets do not reset, and a queued read whose entry is about to be written
takes a copy of it first.

.. list-table::
   :header-rows: 1

   * - Case at the block's pins, with accepts closer than the interface allows
     - Release 1.8
     - Release 1.9
   * - six accepts in consecutive cycles up to phase 2 of crossing 295, the
       last for 256, and a renumbering counter reset in phase 0 of 296
     - the last reads 0 with the coincidence-invalid flag
     - the result of crossing 256, valid
   * - ``COIN_LATENCY`` raised while reads are queued
     - a read can take a result sampled after its accept's crossing
     - the entry as it stood at the end of the accept's crossing

Neither case is one that the interface allows, so release 1.8 meets the
interface in both, and the limitation listed for release 1.8 under DR80
concerns such inputs alone. The test ``coin_queue`` has both cases and fails
on release 1.8's RTL (run R062); it passes on release 1.9's RTL and final
netlists.

In the release run R063 both levels sign off (SIGNOFF PASS, also with
``--release``). The lane's final DEF and GDS equal release 1.8's byte for
byte, so its figures are release 1.8's. The top's layout is new:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.9 (R063)
     - Release 1.8 (R061)
   * - setup slack, lane, block, flat ``clk_lhc`` (ns)
     - +0.452, +0.315, +0.259
     - +0.452, +0.698, +0.587
   * - hold slack, lane, block, flat ``clk_lhc`` (ns)
     - +0.095, +0.124, +0.068
     - +0.095, +0.129, +0.095
   * - block power, check and joint states (mW)
     - 49.19, 59.38
     - 48.97, 59.16
   * - top cells placed, logic cells, flops
     - 19,229, 12,274, 3,150
     - 21,953, 14,320, 3,320
   * - ``clk_lhc`` insertion and skew, slow (ns)
     - 3.236, 0.472
     - 2.816, 0.365
   * - ``clk_cfg_out`` after ``clk_lhc``, slow, early and late (ns)
     - 2.507, 2.820
     - 3.081, 3.486
   * - block IR drop, worse rail
     - 0.116%
     - 0.047%

Known limitations of release 1.9
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Those of release 1.8 below hold, but for DR80, which is closed, and for
``ring_latency``, which fails on release 1.7's RTL (run R062). One is added:
two slew repair buffers of the top on the net of ``rst_lhc_n``, along the
north edge near the west corner, lie beyond the 140 um that a metal-only
change may add from a spare island (278.3 um and 177.3 um;
``spare_reach_top`` in the pending list). A metal-only change of that net
near them would need longer legs, each with an island's diode, or new cells.

Release 1.8
-----------

Release 1.8 is a full mask set with the function of release 1.7 and seven
faults mended. Release 1.7's change, which that release made in the metal
layers of release 1.6's lane, is now part of the RTL and the testbench, and
both levels are laid out again from the RTL inside release 1.5's outline,
with its pins in the same order. Release 1.7 is commit 18b27b2; its patches
and ECO scripts stay in the tree and run there.

Faults mended
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case at the block's pins
     - Release 1.7
     - Release 1.8
   * - ``COIN_LATENCY`` 61 to 22 across two renumbering counter resets; an
       accept in crossing 350 for 243, for which no result was sampled in
       the numbering (DR67)
     - word 0xA0000230 (crossing 499 of the first numbering), valid
     - word 0, coincidence-invalid flag set
   * - ``COIN_LATENCY`` 0 to 50 in crossing 62; an accept in crossing 76 for
       16 (DR67)
     - word 0, invalid
     - the result of crossing 16, valid
   * - ``COIN_LATENCY`` raised so that a crossing gets two results
     - the entry written last, or "no result" over a stored one
     - the result sampled last up to the end of the accept's crossing
       (Hit readout engine interface, Coincidence results)
   * - a window 1,781 crossings behind its accept, after the mark, in phase
       1 or 2 (DR68)
     - late
     - absent
   * - ``rst_ro_n`` 0 to 2 ``clk_ro`` cycles after the last word of a frame
       sent whole (DR69)
     - ``LOST_COUNT`` +1 and one lost event in the next header
     - no change
   * - ``rst_lhc_n`` alone between ``clk_cfg`` edges with a write or read
       presented (DR70)
     - readies high for two edges, the request answered SLVERR
     - no request taken until the release is complete
   * - ``rst_lhc_n`` and ``rst_cfg_n`` asserted 7.0 ns into a high phase of
       ``clk_cfg_out`` (DR71)
     - high phase cut to 7.0 ns, down to zero width earlier in the phase
     - the phase ends on its ``clk_lhc`` edge, then low; an assertion in a
       low phase may be followed by one whole pulse; the restart is at the
       fourth or fifth ``clk_lhc`` edge after the release, one later
   * - ``rst_lhc_n`` in the setup and hold window of an edge at which the
       builder writes a frame word (DR72, found by reading the RTL)
     - the derandomizer's address and data cleared between edges, a word of
       the frame being sent may be written
     - the write enable falls, the address and data hold: the builder's own
       word or nothing is written
   * - the ring's latency assertion at legal inputs (DR73)
     - reported to stop simulations
     - compares each first slot with the sampling count of its own
       numbering

Each has a test of the testbench (``make regressions``), which fails on
release 1.7's RTL but for ``ring_latency`` (run R059, and the pending list).
The review of the mends found four faults in them before the layout (DR74 to
DR77), mended, and three by reasoning (DR78 mended, DR79 and DR80 open with
their reasons). The top gained 512 flops of coincidence numbering tags and
their logic.

The top's ``[[retimed]]`` entry of the sign-off configuration lists the three
accept queue flags whose next states the sign-off's register comparison finds
different, with a reason that says what it is; the equivalence checker's
proofs of the top's synthesized and final netlists against the RTL, with the
registers unpaired, run in ``make signoff`` and fail it when they fail.

Sign-off of release 1.8
~~~~~~~~~~~~~~~~~~~~~~~

``make signoff THREADS=8 SIGNOFF_CORES=8`` from a clean clone of commit
55b794f (run R061) built both levels from their sources, signed off each,
ran the own checks and the top's two equivalence proofs, in 9,183 s:

::

    SIGNOFF PASS hre_lane: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS hre_top: 31 passed; not applicable: rebuilt, faults, record
    PASS window selector setup slack at the slow corner: every group at 0.5 ns or more
    PASS sram power: block 59.16 mW (check 48.97 mW) <= 120 mW
    0 of 7 regression tests failed on the RTL
    0 of 7 regression tests failed on the final netlists
    release 1.7 rtl, +test=ring_latency: FAIL not caught (no BENCH FAIL with error lines)
    top-equiv-synth, top-equiv-final: Verdict: EQUIVALENT (exit 0)

Every own check but ``make release-1.7-tests`` passed, so ``make signoff``
ended with exit 2. ``make handoff`` wrote every view of both levels and both
modes and read each one back: 36 of 36. The ``--release`` runs of the
sign-off command were not run for this release.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.8 (R061)
     - Release 1.7 (R056)
   * - setup slack, lane, block, flat (ns)
     - +0.452, +0.698, +0.587
     - +0.492, +0.453, +0.075 (flow's timer)
   * - hold slack, lane, block, flat (ns)
     - +0.095, +0.129, +0.095
     - +0.093, +0.121, +0.092
   * - window selector, stream match (ns)
     - 1.046
     - 0.211
   * - block power, check and joint states (mW)
     - 48.97, 59.16
     - 48.35, 58.50
   * - cells, lane and top
     - 20,894, 21,953
     - 20,698, 17,524
   * - ``clk_lhc`` insertion and skew, slow (ns)
     - 2.816, 0.365
     - 3.044, 0.283
   * - block IR drop
     - 0.047%
     - 0.120%

Known limitations of release 1.8
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Those of release 1.7 below hold, but for the window selector's margin, the
flow's timer on the ECO's paths, the spare legs and the incomplete flag's
cases that the ECO's mapping brought, and with these additions:

- ``ring_latency`` does not fail on release 1.7's RTL: the inputs at which
  release 1.7's latency assertion was reported to fire did not make it fire in
  the runs of R059, so the fault's test does not show the fault, and ``make
  release-1.7-tests`` fails on it (``release_1_7_ring_latency`` in the
  pending list).
- The top's mutants 98 and 100, in the derandomizer's new flush logic,
  survive: no run of the sign-off's bench resets the read side while the
  write side flushes with a wrapped committed-frame count (DR75), and the
  control group stands at the bar of 70%.
- The AXI readies fall between ``clk_cfg`` edges at the assertion of
  ``rst_lhc_n`` (DR79), and a fourth read queued across a renumbering counter
  reset is flagged coincidence-invalid when its SRAM word was written over
  (DR80).
- ``clk_cfg_out`` may give one more whole pulse after both of its resets are
  asserted in a low phase, and restarts one ``clk_lhc`` edge later than in
  release 1.7.

Release 1.7
-----------

Release 1.7 (commit 18b27b2) is release 1.6 with two changes in the lane,
made in the metal and via layers alone for the chip's next metal mask order.
Every new gate and register of the change is a spare cell of release 1.6's
islands; no cell is added, removed, moved or resized, and no layer below
Metal1 changes. Release 1.6's RTL, testbench and flow scripts stayed as they
were, so make rebuilt release 1.6's databases; the change was a patch
(``eco/``) that make applied to copies of the RTL and testbench, and an
ECO stage on release 1.6's routed lane (Hit readout engine implementation
plan, section Release 1.7). Release 1.6 is commit d92cbce.

Changes of function
~~~~~~~~~~~~~~~~~~~

A window that a third chained counter reset cuts, opened before the middle
counter reset, whose closing slot the stream reads at exactly E3 + 2 has
taken every record. It now closes with no incomplete flag, as one read at
E3 + 1 does (Hit readout engine interface, section History marks):

.. list-table::
   :header-rows: 1

   * - closing slot read at
     - release 1.6
     - release 1.7
   * - E3 + 1 or earlier
     - no flag
     - no flag
   * - E3 + 2, past the window's last crossing
     - incomplete
     - no flag
   * - E3 + 2, the first slot after the first counter reset (the third 519
       cycles after the first)
     - incomplete
     - no flag
   * - E3 + 3 or later
     - incomplete
     - incomplete
   * - opened between the first and the middle counter reset
     - incomplete
     - incomplete

``LANE_STATUS`` bit 1 (incomplete seen) is new. It is set when the lane
closes a window with the incomplete flag, before the frame that shows it can
leave the block, and cleared by every accepted write to ``LANE_STATUS``; a
close in the cycle of the clear leaves it set, as for ``HIT_OVERFLOW``.
``rst_lhc_n`` clears it; ``rst_cfg_n`` and ``rst_ro_n``, a lane stop,
``acc_clear`` and a lane join leave it, and a write to a stopped lane gets
SLVERR as before (section Registers). Bit 0 and every other register keep
their outcome, and the top does not change: its register block already
passes every access in a lane's range to the lane.

Mapping
~~~~~~~

The ECO stage (``flow/spare_eco.tcl``, run R055) finds its joins in release
1.6's final lane by query and proves each by simulation, maps the new logic
(``eco/lane_delta.sv``, 106 gates and 10 registers) onto 117 spares of 22 of
the lane's 42 islands, one of them a buffer through which ``start_previous``
reaches its new loads, wires them with the changed nets and routes those
again. Its figures (make, run R056):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.7
   * - spares used, by kind
     - 46 nand2b_1, 25 inv_2, 17 a21o_1, 16 and2_1, 10 sdfrbpq_1, 2 buf_2,
       1 nand3_1
   * - spares left
     - 486 of 603 (50 nand2b_1, 44 inv_2, 37 a21o_1, 107 and2_1, 17
       sdfrbpq_1, 67 buf_2, 26 nand3_1, 96 nand2_1, 42 diodes)
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - nets routed again
     - 276 by the stage's count, 290 by the sign-off's frozen check (goal
       at most 300)
   * - legs into the spares' inputs: all, beyond 140 um, longest
     - 255, 90, 998 um
   * - island diodes wired
     - none: the router's antenna check and the stricter antenna deck find
       no marker without them
   * - registers: reset, clock, scan
     - the lane's reset tree; the latest leaf of the ``clk_lhc`` tree within
       115 um for the eight keep registers, the nearest for the other two;
       each stitched into a chain, so lane chain 0 holds 1,942 flops and
       chain 1 holds 1,936 (1,934 each in release 1.6)
   * - layers changed
     - Metal1 (the landings of new Via1), Metal2 to Metal5, Via1 to Via4;
       TopMetal1, TopMetal2 and their vias, and every layer below Metal1, as
       in release 1.6

The long legs are the keep registers' outputs, which cross the ring to the
entries' flags with a whole cycle, the entries' rising terms, and the
buffered ``start_previous`` and ``older_due`` nets. The mask change lists of
``make handoff`` name the changed layers of each level against release
1.6's GDS.

Three findings of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run R053 traced three figures that moved between releases 1.5 and 1.6. All
three lie in the top's own layout, which release 1.7 keeps, so none is
mended in this change; each is listed for the next respin:

- The flat setup slack (+0.410 to +0.241 ns) is now set by a path within the
  top's configuration bridge, ``u_axi.bridge_write`` to
  ``u_axi.bridge_rdata[17]``: the write flag's net also reaches lane 3's
  write enable, and the read decoder's inverter hangs behind a ``buf_1``
  that drives 936 um of wire (1.26 ns). Moving that inverter's input to the
  neighbouring net, 2.4 um away, gave +2.07 ns on the path in a timing
  session (flat +0.341 ns); the respin keeps a setup margin on the bridge's
  read data through the top's clock tree and ECO stages.
- The block's static IR drop (0.060% to 0.120%, VDD above lane 2) follows
  the ``clk_lhc`` trunk's buffers, which the top's clock tree moved there;
  the limit is 1.5%, and the map is to be read again at the respin.
- The ``clk_lhc`` insertion (+0.197 ns) is the top's first stage: the clock
  mux stands 428 um from the pin and the divider's clock buffer hangs on its
  output across 425 um. The respin keeps the mux beside the divider.

Timing and power against release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Release 1.7 against release 1.6
   :header-rows: 1

   * - Figure
     - 1.6 (R052)
     - 1.7 (R056)
   * - lane, block and flat setup slack, slow corner (ns)
     - +0.515, +0.453, +0.241
     - +0.492, +0.453, +0.075
   * - lane, block and flat hold slack, fast corner (ns)
     - +0.094, +0.121, +0.093
     - +0.093, +0.121, +0.092
   * - flat recovery and removal, slow and fast (ns)
     - +0.709 / +0.947, +2.673 / +0.328
     - +0.715 / +0.947, +2.675 / +0.328
   * - window selector, worst register group at the slow corner (ns)
     - 0.616 (stream match)
     - 0.211 (stream match)
   * - ``clk_lhc`` insertion and skew, slow (ns)
     - 3.044, 0.290
     - 3.044, 0.283
   * - ``clk_ro`` insertion and skew, slow (ns)
     - 1.338, 0.047
     - 1.338, 0.047
   * - sampling spread, slow, worst lane (ns)
     - 0.120
     - 0.121
   * - lane and block power, sign-off figure (mW)
     - 8.67, 47.98
     - 8.76, 48.35
   * - the same with the SRAMs' joint states (mW)
     - 10.69, 58.13
     - 10.78, 58.50
   * - static IR drop, lane and block
     - 0.041%, 0.120%
     - 0.041%, 0.120%
   * - cells after routing, lane and top
     - 20,698, 17,524
     - 20,698, 17,524 (117 of the lane's spares in use)

The lane's sign-off setup falls by 0.023 ns to +0.492 ns, at the ring's read
data into ``u_ring.data[0]`` (release 1.6: into ``data[3]``, +0.515 ns); the
cause of the 0.023 ns was not traced. The block's is the top's own, as in
release 1.6. The flat figure, the flow's timer with the flow's
extraction scaled by corner, falls to +0.075 ns at a new keep register, the
figure that the lane's timing views carry (R055). The window selector's
stream match group falls to 0.211 ns (R058). The power rises by 0.09 mW a
lane, the new logic's and the longer wires' share. The figures of the top's
own layout do not move.

What did not change
~~~~~~~~~~~~~~~~~~~

Every other outcome of Hit readout engine interface. Release 1.6's RTL,
testbench and flow scripts; the top's own layout, its GDS but for the lanes
in it; the outline, pins, pin order and supply pins of both levels; the
lane's cells, their places and the fill, and every layer below Metal1 and
above Metal5 and their vias; the power grid; the constraints of both modes;
the scan ports and the number of chains.

Sign-off of release 1.7
~~~~~~~~~~~~~~~~~~~~~~~

``make signoff THREADS=8 SIGNOFF_CORES=8`` from a clean clone of commit
243f8aa (run R056) built release 1.6's two levels from their sources, applied
the ECO stage, signed off both levels of release 1.7, ran the own checks on
them and signed off release 1.6's configurations again, in 7,635 s:

::

    SIGNOFF PASS hre_lane_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS hre_top_eco: 31 passed; not applicable: rebuilt, faults, record
    FAIL window selector setup slack at the slow corner: 4 groups under 0.5 ns or unread
    PASS sram power: block 58.50 mW (check 48.35 mW) <= 120 mW
    SIGNOFF PASS hre_lane: 31 passed; not applicable: rebuilt, levels, faults   (release 1.6)
    SIGNOFF PASS hre_top: 32 passed; not applicable: rebuilt, faults            (release 1.6)

Every own check but ``make window-slack`` passed, so ``make signoff`` ended
with exit 2. ``make handoff`` wrote every view of both levels and both modes
and the mask change list of each level against release 1.6's GDS, and read
each one back: 38 of 38. Both lists name Metal1 to Metal5 and Via1 to Via4
alone (the lane 301 shapes on Metal1 and on Via1, 3,316 on Metal2), and each
count of the block's is four times the lane's. The release runs followed in
the same clone, and ``make antenna-strict`` found no marker on the lane's
GDS:

::

    SIGNOFF PASS hre_lane_eco: 31 passed; not applicable: rebuilt, levels, faults   (--release)
    SIGNOFF PASS hre_top_eco: 32 passed; not applicable: rebuilt, faults            (--release)

The pending list holds two rows: ``window_slack``, release 1.7's miss, and
the power check's SRAM figures, whose reason starts with 'tool:'; tried
again in R056, the check still puts the ring at 0.715 mW against 2.439 mW
from its accesses.

Known limitations of release 1.7
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Those of release 1.6 below hold, but for the incomplete flag where no record
is missing at E3 + 2 and the spare probe's legs, which release 1.7 settles,
and with these additions:

- The change spends the window selector's margin: the stream match group's
  worst register has 0.211 ns of setup at the slow corner in the
  flat session, against the 0.5 ns that release 1.6 kept for a spare stage
  (0.616 ns in R052), with seven stage registers under 0.5 ns in every lane
  and the eight new keep registers, which the check's groups do not name, at
  0.075 to 0.645 ns. The new logic's legs load gates of drive 1 on the match
  stage's paths; taps through spares beside those gates reached 0.470 ns but
  broke the goal of 300 nets routed again and the flow's timing (R058, DR66).
  ``make window-slack`` therefore fails, and ``window_slack`` stands in
  ``signoff/pending`` with the figure.
- The flow's timer reads the new paths 0.35 to 0.45 ns later than the
  sign-off's, since it reads the kit's cell library where the sign-off reads
  the flow platform's; the lane's timing views come from the flow's timer,
  so the keep registers keep +0.075 ns in it (R055).
- A window is still flagged incomplete when the crossings whose slots the
  stream had not read had no hits, and a stopping lane can set
  ``LANE_STATUS`` bit 1 with a close that no frame shows (DR63).
- 90 legs into the spares' inputs run beyond 140 um, the longest 998 um; the
  router's antenna check and the stricter deck pass them without a diode,
  so the 140 um reach is no longer the judge (R054).
- The three figures traced in R053 stay as they are until the next respin;
  the sign-off's IR check counts the lanes at 0 W inside the block, so the
  block's figure is the top's own drop (R053).
- Two of the lane configuration's mutants survive (run R056): 19, the
  synchronizer's rising stage of strip 38 left unreset (release 1.6's 18),
  which a strip moving in the reset's last cycle shows only within the
  interface's allowance of one edge, and 20, the rate counter's saturation
  compare stuck at 1 (release 1.6's 19), which ``make rate-saturation``
  reads but no sign-off bench run does. Mutants 31 and 104 (release 1.6's
  28 and 104) also survive and are proved not to be seen at the block's pins
  from a reset of the specification's length (R057, with what those proofs
  leave out); release 1.6's 31 is not among this configuration's draw.

Release 1.6
-----------

Release 1.6 is a respin of release 1.5 for the chip's next full mask set.
Release 1.5's change of the window selector is now part of the RTL and the
testbench, and the ECO stage, the patches and the sign-off configurations of
release 1.5 have left the tree; release 1.5 rebuilds from its commit,
e6fca81. Two outcomes that broke the rule that no event is lost or corrupted
beyond those flagged are fixed (DR38, DR46), both levels are built afresh
from their sources with a new spare plan and a new sampler layout, and the
outline, pins and pin order of both levels are those of release 1.5, which
the frozen check of each level shows.

Changes of function
~~~~~~~~~~~~~~~~~~~

A counter reset sampled in phase 0 or 1 of crossing X ends X early, after
one or two phases (Hit readout engine interface, section Crossings ended
early). The lane loaded its hit map whenever its phase count read 0, and the
count follows the pins two cycles late, so around such a counter reset the
loads came 4 or 2 cycles apart in place of 3:

.. list-table::
   :header-rows: 1

   * - counter reset in
     - release 1.5
     - release 1.6
   * - phase 0 of X
     - crossing X-2 takes four picks: its fourth hit comes out numbered X-1
       with an X-2 fine time and its third record has no overflow flag; hits
       in phase 0 of X-1 are lost without a flag; fine times of X-1 come out
       2 bins early and those of X 4 bins late
     - every record carries its true crossing number and fine time; X, one
       phase long, keeps one hit, and a second sets the overflow flag on the
       first and counts in ``HIT_OVERFLOW``
   * - phase 1 of X
     - X-1 takes only two picks, so a third hit is dropped with the overflow
       flag on the second; hits in phase 2 of X-1 come out twice; hits of X
       come out 2 bins late and numbered X-1
     - as above, X being two phases long and keeping two hits
   * - phase 2 of X
     - correct
     - the same

A third renumbering counter reset less than 520 cycles after the one two
before it (Hit readout engine interface, section History marks):

.. list-table::
   :header-rows: 1

   * - window opened
     - release 1.5
     - release 1.6
   * - before the first counter reset of the three
     - closed within 3 cycles after the third, without the records that the
       stream had not read, and no flag
     - the same records, and the lane's incomplete bit set in frame word 1
       (bits 3:0, one a lane) unless the window had closed with all its
       records by the cycle after the third
   * - between the first and the middle one
     - could take, or close at, a slot of the older numbering, with no flag
     - cut at the third's own cycle and flagged incomplete
   * - between the middle one and the third
     - as for two counter resets
     - the same
   * - accepted after the third, absent or far ahead
     - absent or late
     - the same, never incomplete (DR47)

A lane's ``frag_flags`` carry the new outcome as code 11 of bits 2:1, which
release 1.5 never sent, and the late bit of an incomplete lane is not sent.
The counter reset at which a lane joins counts as one of a chain, as release
1.5's interface already stated, and a test now covers it.

Spare plan
~~~~~~~~~~

Release 1.5's change found five islands and 35 gates beside the window
selector, whose inputs lie about 500 um apart (R047). Release 1.6 lays its
islands for a reach of 135 um on a 270 um lattice, since legalization still
moves cells after them, counts the ports as points to reach, and adds an
island beside the farthest point until every logic cell of the level is
within 140 um of one (Hit readout engine implementation plan, section Spare
cells). Full islands hold the kinds that the changes of releases 1.3 and 1.5
mapped to, with an antenna diode for a later leg beyond the budget of the
smallest spare input (DR50); small islands, of one cell of each of five
kinds, go where a full one does not fit, in the lane's side channels and
between the top's strip pins. Islands stand in the window selector's band,
in the sampler rows clear of every sampling stage, in the side channels,
whose blockage is cut round them (DR51), and in the top's corridor under the
derandomizers. Extra full islands beside the window table bring each needed
kind up to the count of release 1.5's change. ``make spare-report`` gives
capacity by kind and reach by region, and fails on a cell beyond 140 um or a
kind short beside the window table.

.. list-table:: Spare islands, release 1.6 against the islands of release 1.4, which release 1.5 kept (R052, R049)
   :header-rows: 1

   * - Figure
     - lane 1.4 and 1.5
     - lane 1.6
     - top 1.4 and 1.5
     - top 1.6
   * - islands, spare cells
     - 24, 336
     - 42, 795
     - 23, 322
     - 56, 931
   * - logic cells beyond 140 um of an island
     - 1,687
     - 0
     - 2,489
     - 0
   * - farthest logic cell (um)
     - 354.7
     - 135.3
     - 2,553.6
     - 135.7
   * - utilization of the free area, without and with spares
     - 0.558, 0.564
     - 0.563, 0.575
     -
     -

Beside the window table (within 140 um of its 56 registers) the lane's
islands hold 26 ``and2``, 20 ``nand2b``, 20 ``nand2``, 14 inverters, 12
``a21o``, 6 ``nand3`` and 6 flops, where release 1.5's change mapped to 23,
18, 16, 12, 11, 1 and 3. The lane's islands stand 5 in the sampler rows, 1 in
the side channels, 17 in the window selector's band and 19 elsewhere; the
top's 11 in the corridor, 14 in the strip buffer row and 31 elsewhere. A
probe maps a change of release 1.5's size onto the islands beside the window
selector in the metal layers alone (``make spare-probe``, R051): setup
+0.485 -> +0.483 ns and hold +0.093 -> +0.072 ns, but 71 of its 198 legs run
beyond 140 um, the longest 586 um, because the window table's entry flags
stand north of the record store and its stage registers south of the ring,
about 430 um apart. That aim is missed and listed in ``signoff/pending``.

Sampling spread
~~~~~~~~~~~~~~~

Run R042 traced release 1.4's rise from 0.202 to 0.332 ns to two causes,
and release 1.6 fixes each (R050). The placer had drawn the falling-edge
first stages together at their shared clock inverter, up to 600 um from their
pins, so the strip wires differed; each strip's four stages now stand in a
column over its pin in the four lowest rows, placed by script and held. The
rising-edge stages hung on 18 leaves of different depths among other
registers and the falling-edge ones on six copies of an inverter; the first
stages now take a clock branch of their own, with a leaf buffer for the
rising-edge stages of four strips and an inverter and a matched leaf for the
falling-edge ones, tapped where the lane's other registers arrive. The
falling-edge first stages also take a reset net of their own, since the
columns put them at the end of the lane's reset tree. ``make sampling-parts``
splits the spread into the strip delay, the clock arrival and the offset
between the edges.

.. list-table:: Sampling spread at the slow corner, worst lane (R052 against R042 and R048)
   :header-rows: 1

   * - Part
     - release 1.4/1.5
     - release 1.6
   * - strip delay from the block pin
     - 0.249 ns
     - 0.062 ns
   * - clock arrival over the first stages
     - 0.106 ns
     - 0.061 ns
   * - rising-edge stages after falling-edge ones
     - 0.03 to 0.10 ns
     - 0.047 to 0.052 ns, of which 0.049 to 0.054 ns at the lane's clock pin
   * - sampling spread, lanes 0 to 3
     - 0.304, 0.333, 0.306, 0.301 ns
     - 0.114, 0.118, 0.117, 0.120 ns

What remains of the offset between the edges is made by the top's tree at the
lane's clock pin, which release 1.6 does not change.

Window selector slack
~~~~~~~~~~~~~~~~~~~~~

The window selector's registers keep at least 0.5 ns of setup slack at the
slow corner, about the cost of one spare stage at 140 um (R044), so that a
later change in the metal layers there can take one. Setup repair times those
registers with 0.5 ns more uncertainty, which it takes off again before any
figure is read; the signed-off constraints are unchanged. The side channels
beside the ring and the record store hold no logic, which had taken the
window selector's cells into the east channel and overflowed the route there
(R050). ``make window-slack`` gives the figure by register group and fails
below 0.5 ns.

.. list-table:: Window selector's setup slack at the slow corner, by register group (R052)
   :header-rows: 1

   * - Group
     - registers
     - release 1.6
   * - window table entries
     - 288
     - 2.016 ns
   * - stream match
     - 75 (5 with a tied input, no path)
     - 0.616 ns
   * - marks and ages
     - 117
     - 1.365 ns
   * - descriptors
     - 25
     - 2.996 ns

Release 1.4's layout had 0.440 ns on the stream match (R050).

Timing and power against release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Release 1.6 against release 1.5
   :header-rows: 1

   * - Figure
     - 1.5 (R048)
     - 1.6 (R052)
   * - lane, block and flat setup slack, slow corner (ns)
     - +0.274, +0.611, +0.410
     - +0.515, +0.453, +0.241
   * - lane, block and flat hold slack, fast corner (ns)
     - +0.093, +0.129, +0.093
     - +0.094, +0.121, +0.093
   * - flat recovery and removal, slow and fast (ns)
     - +0.659 / +0.924, +2.591 / +0.314
     - +0.709 / +0.947, +2.673 / +0.328
   * - ``clk_lhc`` insertion and skew, slow (ns)
     - 2.847, 0.451
     - 3.044, 0.290
   * - ``clk_ro`` insertion and skew, slow (ns)
     - 1.176, 0.035
     - 1.338, 0.047
   * - sampling spread, slow, worst lane (ns)
     - 0.333
     - 0.120
   * - lane and block power, sign-off figure (mW)
     - 9.02, 49.24
     - 8.67, 47.98
   * - the same with the SRAMs' joint states (mW)
     - 11.04, 59.39
     - 10.69, 58.13
   * - static IR drop, lane and block
     - 0.065%, 0.060%
     - 0.041%, 0.120%
   * - cells after routing, lane and top
     - 20,234, 16,522
     - 20,698, 17,524
   * - spare cells, lane and top
     - 336, 322
     - 795, 931

The lane's setup rises to +0.515 ns with the window selector's margin and
the clear side channels (R050). The block's own setup and the flat setup
fall, to +0.453 and +0.241 ns; the flat figure is the flow's extraction
scaled by corner, and the worst flat path was not traced for this release.
The clock skew across lanes and top falls to 0.290 ns, and the insertion
rises by 0.20 ns; R050 saw a buffer before the top's clock mux and one more
level before the lane gates, which R052 did not trace. Power falls by 1.26
mW, 0.35 mW in each lane. The block's IR drop doubles, to 0.12% against the
1.5% share; its cause was not traced.

What did not change
~~~~~~~~~~~~~~~~~~~

Every other outcome of Hit readout engine interface. The outline, pins, pin
order and supply pins of both levels, the macros' places, the lane's 282
rows, the power grid, the constraints of both modes, the scan ports and the
number of chains.

Sign-off of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~

``make signoff THREADS=8 SIGNOFF_CORES=8`` from a clean clone of commit
36e10ec (run R052) built both levels from their sources and passed both,
with every own check, in 3,528 s:

::

    SIGNOFF PASS hre_lane: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS hre_top: 31 passed; not applicable: rebuilt, faults, record
    PASS sram power: block 58.13 mW (check 47.98 mW) <= 120 mW

``make handoff`` wrote every view of both levels and both modes and read back
36 of 36; a full mask set needs no mask change list. The release runs
followed in the same clone:

::

    SIGNOFF PASS hre_lane: 31 passed; not applicable: rebuilt, levels, faults   (--release)
    SIGNOFF PASS hre_top: 32 passed; not applicable: rebuilt, faults            (--release)

The pending list holds two rows: ``spare_probe_legs``, the probe's legs
beyond the antenna budget, and the power check's SRAM figures, whose reason
starts with 'tool:'; tried again in R052, the check still puts the ring at
0.715 mW against 2.439 mW from its accesses.

Known limitations of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Those of release 1.5 below hold, but for DR38, DR46, the untested joining
counter reset, the metal-only miss and the sampling spread's margin, which
release 1.6 settles, and with these additions:

- A window that a third chained counter reset cuts is flagged incomplete
  even where no record was lost (its remaining crossings had no hits, or its
  closing slot was read exactly two cycles after the third), and the late
  flag of an incomplete lane is not sent.
- A crossing ended early keeps only as many hits as it has phases; the others
  are dropped with the overflow flag.
- The spare probe's legs run beyond the 140 um budget (``spare_probe_legs``),
  and the islands' reach is counted to the island's centre, while the
  smallest spare input (``A_N`` of ``nand2b_1``) allows about 181 um of wire
  (DR50); each island holds a diode for such a leg, but the reach is not
  judged kind by kind.
- The lane's utilization is 56.3% of the core less macros and halos, the
  specification's figure, and 61.6% of the rows that may take cells, since
  the side channels beside the ring and the record store hold no logic
  (DR53). The decap target still counts those rows (DR54).
- The change through one spare is costed at about 0.5 ns from ``buf_2`` and
  ``nand2_1`` alone (DR55).
- The top keeps a smaller island mix than the lane, because one build with
  the lane's mix stopped in the shift clock balance, which cannot delay the
  largest tree (DR56).
- Lane mutants 28 (an entry's absent flag not reset) and 31 (a selector map
  group not reset) survive, judged not visible at the pins but not proved;
  18 and 104 (a synchronizer's first stage not reset) and 19 (the rate
  counter's wrap, which ``make rate-saturation`` covers) survive too.
- The block's IR drop rose to 0.12% and its flat setup fell to +0.241 ns,
  neither traced.

Release 1.5
-----------

Release 1.5 is release 1.4 with one change of function in the lane's window
selector: a window opened before a renumbering counter reset now closes at
the slots written after that counter reset, whatever counter resets follow
it (design review, DR27). The change is a patch on a copy of release 1.4's
RTL and testbench (``eco/``) and an ECO on release 1.4's routed lane, which
``make signoff`` builds from the unchanged sources. Its build and sign-off
inputs are those of commit f152e25 (run R048). The change was meant for
the metal layers alone, with every cell taken from the lane's spare islands.
Three mappings to the spares missed setup and the legs' antenna budget
(R047), so the change adds 84 new cells beside the window selector and is
**not a metal-only change**: the lane's front-end layers change too, and the
metal-only miss stands in ``signoff/pending``. No cell of release 1.4 moves,
the top's own layout is release 1.4's, and the block takes the new lane.
Release 1.4 is commit 6139fae. Release 1.5 is commit e6fca81, where its ECO
stage, patches and configurations stand; the commands named below are those
of that commit.

The fault and its outcome
~~~~~~~~~~~~~~~~~~~~~~~~~

A renumbering counter reset is one that arrives in a cycle where the count
would not have wrapped to crossing 0 anyway. The outcome of a window by case
(Hit readout engine interface, section History marks), with the distances
between the edges at which the block pins sample the counter resets:

.. list-table::
   :header-rows: 1

   * - case
     - release 1.4
     - release 1.5
   * - one counter reset, window opened before it
     - closes at the slots after it
     - the same
   * - two less than 520 cycles apart, window opened before the first
     - closes at the slots after the second, and takes the records written
       between the two, whose crossing numbers mean other crossings
     - closes at the slots after the first, with the records of the
       crossings before it
   * - two, window opened between them
     - closes at the slots after the second
     - the same
   * - a window opened less than 520 cycles after a counter reset, then two
       more less than 520 cycles apart
     - stops taking records at the second of them and loses those it had
       not yet taken (DR40)
     - keeps taking records until the slots after the first of them
   * - a chain, each less than 520 cycles after the one before and at least
       520 after the one two before
     - held until the slots after the last, records between them not
       specified
     - as for two, with respect to the first counter reset after the accept
   * - a third less than 520 cycles after the one two before it, window
       opened before the middle one
     - held until the slots after the last
     - closed within 3 cycles after the third, without the records that the
       stream had not read, and without a flag
   * - the same, window opened between the middle one and the third
     - as for two
     - as for two, with respect to the third

The bench's ``chains`` test covers these cases in 14 sequences and 312 lane
windows. On release 1.4's RTL and final netlists it finds 222 errors, among
them a window held 201 cycles past the table's close, one that took 22
records where the interface gives 13, and one that kept 1 of its 3 (R046).
Release 1.5 passes it on the patched RTL and on its final netlists.

The change
~~~~~~~~~~

The lane already follows two marks: the latest counter reset's, and the one
before it, which windows opened between them wait for. Three registers are
added, and each window table entry's fresh flag moves to the entry's own
clock gate (Hit readout engine implementation plan, section Chained counter
resets):

.. list-table::
   :header-rows: 1

   * - register
     - next state
   * - ``chain``
     - at a renumbering counter reset, set when the stream has not reached
       the slots after the one before
   * - ``lost``
     - at a renumbering counter reset, set when the stream has not reached
       the slots after the one before that
   * - ``age_twice``
     - two renumbering counter resets in the accept's first two cycles
   * - each entry's ``fresh``
     - cleared by a second renumbering counter reset, and loaded at the
       entry's setup also from two counter resets in the accept's pipeline
   * - each entry's stream match
     - also cut, when the entry is not fresh, at the older mark's slots, or
       at once when ``lost`` is set

The ECO
~~~~~~~

The ECO stage finds every join in release 1.4's routed lane by query and
proves it by function, maps the new logic to the spare islands' kinds of
cell, and then either takes each cell from a spare island, in the metal
layers alone, or puts it in as a new cell at the nearest free sites to its
pins, which takes only fill's places. The release takes the new cells:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells added, removed, resized, moved
     - 84 (83 of the new logic and an inverter where renumber's net is at the
       fanout limit), 0, 0, 0
   * - spares used
     - none; the three metal-only designs took 84 to 112 spares from 18 to
       19 islands (R047)
   * - nets routed again (sign-off's count)
     - 205, against the plan's 320
   * - scan chain lengths
     - lane chain 0: 1,925 (1,922); lane chain 1: 1,921
   * - lane layers changed
     - front-end: Activ 824 shapes, GatPoly 433, Cont 2,201, pSD 474, NWell
       224; Metal1 1,157, Via1 304, Metal2 2,555, Via2 919, Metal3 2,704,
       Via3 563, Metal4 1,742, Via4 501, Metal5 1,007; TopVia1, TopMetal1 and
       TopMetal2 unchanged
   * - block layers changed
     - the four lanes' changes (Activ 3,296 shapes, Metal3 10,816 and so
       on); none of the top's own shapes

What the spares showed
~~~~~~~~~~~~~~~~~~~~~~

The window selector lies along the lane's north band, beside the record
store, where five islands stand with 35 gates. The change needs about 80
cells, seven for each entry and the shared part, and its inputs lie about
500 um apart, so most spares came from islands 500 um south across the
macros' keep-out. The best of the three designs left -1.812 ns of setup at
the slow corner, and 134 of its 247 legs into spare inputs ran beyond the 140
um budget, the longest 1,308 um. Holding every other wire cost 1.8 to 2.9 ns
more. A later respin that wants a metal-only change here needs islands inside
the band: in the side channels beside the record store and along the window
selector's rows (DR32), which the keep-outs of release 1.4 left empty, with
about 80 gates within 140 um of the window table.

Timing cost
~~~~~~~~~~~

.. list-table:: Release 1.5 against release 1.4
   :header-rows: 1

   * - Figure
     - 1.4 (R045)
     - 1.5 (R048)
   * - lane setup slack, slow corner (ns)
     - +0.281
     - +0.274
   * - block and flat setup slack, slow corner (ns)
     - +0.634, +0.440
     - +0.611, +0.410
   * - worst setup path through the new cells, slow corner (ns)
     - none
     - +1.25 (the ECO stage's own figure)
   * - hold slack, lane, block and flat, fast corner (ns)
     - +0.093, +0.129, +0.093
     - +0.093, +0.129, +0.093
   * - ``clk_lhc`` insertion and skew, slow (ns)
     - 2.847, 0.452
     - 2.847, 0.451
   * - lane clock spread, slow (ns)
     - 0.194
     - 0.229
   * - sampling spread, slow (ns)
     - 0.332
     - 0.333
   * - lane and block power, sign-off figure (mW)
     - 8.99, 49.10
     - 9.02, 49.24

The new cells end no worst path: the new logic's worst setup path keeps 1.25
ns at the slow corner. The lane's worst setup-type check in the sign-off is
the recovery of ``rst_lhc_n`` at a falling-edge sampler flop, with 0.274 ns. The three new registers add load to two
clock leaves and delay their other sinks by up to 0.07 ns, which widens the
lane's clock spread by 0.035 ns; the skew across lanes and top does not move.
The block's setup slack follows the lane's views. Power rose by 0.03 mW a
lane.


What did not change
~~~~~~~~~~~~~~~~~~~

Every other outcome of Hit readout engine interface, the DR26 band included.
The place of every cell of release 1.4, the top's whole layout, the outline,
pins and pin order of both levels, the floorplan, the power grid, the clock
trees but for the new registers' loads, the constraints of both modes and
the scan ports and chain count.

Sign-off of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` from a clean checkout of f152e25 (run R048) rebuilt release
1.4's layouts and release 1.3's, made the ECO, and passed both levels of
release 1.5 and release 1.4's configurations again on the rebuilt databases:

::

    SIGNOFF PASS hre_lane_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS hre_top_eco: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS hre_lane: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS hre_top: 32 passed; not applicable: rebuilt, faults
    PASS sram power: block 59.39 mW (check 49.24 mW) <= 120 mW

Every own check passed but the SRAM power check, which looked for release
1.4's sign-off folder and could not run; it passed after its path was
corrected (commit 6dd5252), on the same sign-off output. ``make handoff``
wrote every view and the two mask change lists and read back 38 of 38 lines,
and the release runs followed in the same clone:

::

    SIGNOFF PASS hre_lane_eco: 31 passed; not applicable: rebuilt, levels, faults   (--release)
    SIGNOFF PASS hre_top_eco: 31 passed; not applicable: frozen, rebuilt, faults     (--release)

The pending list holds two rows: ``metal_only``, the change that could not be
made in the metal layers alone (R047), and the power check's SRAM figures,
whose reason starts with 'tool:'; tried again in R048, the check still puts
the ring at 0.715 mW against 2.439 mW from its accesses.

Known limitations of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Those of release 1.4 below hold, with these additions:

- Release 1.5 is not a metal-only change (R047); the chip needs new masks
  of the lane's front-end layers as well.
- A third renumbering counter reset less than 520 cycles after the one two
  before it closes the windows opened before the middle one at once, without
  the records that the stream had not read and without a flag (DR38).
- Records of hits in the two crossings before a counter reset that ends a
  crossing before its phase 2 are not specified; a hit there can take the
  next crossing's number or another fine time, and the crossing's overflow
  flag can be lost (DR46, found by the chains test, shared with release 1.4).
- The counter reset at which a lane joins counts as one of a chain, which no
  test covers.

Release 1.4
-----------

Release 1.4 is a respin of release 1.3 for its next mask set, with the same
function. Its build and sign-off inputs are those of commit f1d6a28 (run
R045), and commit 7e192ed corrected the hand-off read-back of the SDC views
on the same layouts. The change that release 1.3 made as a patch and an ECO
is now part of the RTL and the testbench, and both levels are built again
from their sources. The respin adds spare cells to both levels for a later
metal-only change, places the top along its data flow, puts decap cells into
both levels, and writes hand-off Liberty views of both modes with an arc to
``clk_cfg_out``. The outline, pins and pin order of both levels are those of
release 1.3, so the chip's floorplan does not change. The sign-off's frozen
check compares them with release 1.3's final layouts, which ``make signoff``
rebuilds from release 1.3's commit (``make release-1.3``).

What changed in the layout
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Release 1.4 against release 1.3
   :header-rows: 1

   * - Figure
     - 1.3 (R037)
     - 1.4 (R045)
   * - lane cells after routing, spares included
     - 19,596
     - 20,150 (336 spares)
   * - top cells after routing, spares included
     - 15,978
     - 16,522 (322 spares)
   * - cells after synthesis, lane and top
     - 16,185 and 11,474 (release 1.2's netlists)
     - 16,276 and 11,460
   * - decap cells, lane and top
     - none
     - 10,480 (343.3 pF) and 14,488 (489.2 pF)
   * - setup slack, lane, block and flat (ns)
     - +0.404, +0.584, +0.446
     - +0.281, +0.634, +0.440
   * - hold slack, lane, block and flat (ns)
     - +0.096, +0.143, +0.093
     - +0.093, +0.129, +0.093
   * - sampling spread, slow (ns)
     - 0.202
     - 0.332
   * - ``clk_lhc`` insertion and skew, slow (ns)
     - 3.103, 0.487
     - 2.847, 0.452
   * - block and lane power, sign-off figure (mW)
     - 46.16, 8.30
     - 49.10, 8.99

The lane is synthesized, placed and routed afresh, since its RTL holds the
window change. Its worst setup path is the window selector's stream match
again, 0.12 ns tighter than after the ECO of release 1.3, which had buffered
that path's new gates with a margin of its own. The lane's power rose by 0.69
mW, 0.60 of it in its clock tree. The sampling spread rose by 0.13 ns, in about
equal parts from the strip wires of the new lane placement and from the
clock's arrival at the first stages, whose rise and fall edges now lie
further apart, in part with the top's tree at the lane's clock pin (R042).
Both figures stay within their limits.

Spare cells
~~~~~~~~~~~

Both levels have spare islands on a staggered lattice of 280 um, every logic
cell outside the keep-outs within 140 um of one (Hit readout engine
implementation plan, section Spare cells). An island holds two
``sg13g2_buf_2``, two ``sg13g2_nand2b_1``, one each of ``sg13g2_nand3_1``,
``sg13g2_nand2_1``, ``sg13g2_and2_1``, ``sg13g2_a21o_1`` and
``sg13g2_inv_2``, one ``sg13g2_sdfrbpq_1``, and its own tie cells, after the
cells that release 1.3's ECO used. Their inputs are tied, their outputs
open, the flops held in reset with the clock tied low and in no chain, and
every spare is firm and don't-touch from the placement stage on.

.. list-table:: Spare cells (R045)
   :header-rows: 1

   * - Level
     - Islands (on the lattice, added)
     - Spare cells
     - Share of the level's cells
     - Farthest logic cell, outside and inside the keep-outs
   * - lane
     - 24 (19, 5)
     - 336
     - 1.7%
     - 140 um, 347 um
   * - top
     - 23 (16, 7)
     - 322
     - 1.9%
     - 140 um, 1,466 um

The lane's utilization after global placement is 55.8% without the spares
and 56.4% with them. The sign-off's equiv and rtl checks pass with the spares
in the netlists, and no configuration needs an entry for them. The spares
can carry a change through one spare gate on a path with about 0.55 ns of
setup slack at the greatest distance (R044), which 3,961 of the lane's 3,969
setup endpoints have. A change of release 1.3's size in the window selector
does not fit: 17 of its 32 registers lie 130 to 322 um from an island, in
the east side channel, and their paths have too little slack. A change of
that size in the open south band fits when spread over ten islands or more.

The top placed along its data flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every top-side register of a lane port that serves one lane stands over that
lane, in the band's first four rows, so that the long haul to the shared
units runs from register to register (Hit readout engine implementation
plan, section Top placement). The units follow without boxes, in the order of
the data.

.. list-table:: The top's placement (R042 and R045)
   :header-rows: 1

   * - Figure
     - 1.3 (R042 on R037's layout)
     - 1.4 (R045)
   * - routed wire between the lanes and the top (mm)
     - 228.5
     - 95.9
   * - by lane, 0 / 1 / 2 / 3 (mm)
     - 27.9 / 20.3 / 41.4 / 138.9
     - 20.5 / 20.3 / 25.6 / 29.5
   * - longest of those nets (um)
     - 2,357, lane 3 ``frag_take``
     - 2,298, lane 3 ``frag_take``
   * - corridor, horizontal usage over capacity (full gcells)
     - 0.788 (94)
     - 0.812 (115)
   * - the top's own power, block less four lanes (mW)
     - 12.96
     - 13.14
   * - block setup and hold slack (ns)
     - +0.584, +0.143
     - +0.634, +0.129

The placement took 133 mm of wire off the lanes' pins and lane 3's nets
from 138.9 to 29.5 mm. It cost a fuller corridor, where lanes 2 and 3's
hauls now leave from its lowest rows, hold delay cells on the short capture
nets, 0.18 mW of the top's power and 0.03 ns of flat shift output hold.
With three rows of port registers the route stage overflowed by one or two
tracks at lane 3's west end whenever the lane's views changed, and four rows
were taken (R042).

Hand-off views
~~~~~~~~~~~~~~

Each level has Liberty views for ``func`` and for ``shift`` at each corner,
one library a mode and corner, as a chip's timing loads a set of libraries
for each scenario (Hit readout engine integration notes, section Hand-off
views). ``clk_cfg_out`` has a clock-to-output arc from ``clk_lhc`` in the
``func`` views, and the scan ports have their arcs to ``clk_scan`` in the
``shift`` views. The read-back lists each view's arcs, and times a chip with
each of the block's Liberty views: the ``clk_cfg_out`` latency there is within
0.035 ns of the flat timing figure of the same corner and mode, against a
tolerance of 1% or 0.02 ns, whichever is larger. ``make handoff`` writes 30
views and reads back 36 of 36 lines.

Findings settled in release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The top netlist's lag behind its RTL (R038) is an artefact of the
  simulator's order within a time step. A bench read forked on an edge of
  ``clk_cfg_out`` catches that edge in the RTL, where the divider updates
  late in the step, and misses it behind 15 zero-delay cells in the netlist,
  16 times in lane 2's release sweep. Every output port and AXI handshake
  matches in value and order, and Verilator shows no lag. No fault is listed.
  That the sweep's timing depends on the order within a time step is a
  weakness of the bench, listed below.
- The lane's own gate-level runs follow the rule of R034 (R039). The
  sign-off takes a model of the top only when no bench file defines it, and
  then in every run, so the lane's configuration now takes the top's
  synthesized netlist, which has no clock tree, in its RTL and gate-level
  runs alike. No RTL runs from a random start. The top's RTL keeps its own
  runs in the block's configuration.
- Decap cells (R040). In the project's flow, decap cells placed after routing
  came out clean on both full layouts. The M1.b fault comes from a filler that
  does not read the routed wires, on a layout routed from Metal1: ``make
  decap-case`` shows it on four cells in one row (4 markers at 0.04 um),
  clean with decaps placed before detailed routing. The flow now inserts
  decap cells before detailed routing in half the free row area, and fills
  the rest with filler cells.
- The run records name the commit and the run, not a machine's folders
  (R037 corrected).

What did not change
~~~~~~~~~~~~~~~~~~~

The function: every port, functional register, flag and frame field, and
every outcome in Hit readout engine interface. The outline, pins and pin
order of both levels, the floorplan's macros, the power grid, the clock
structure, ``STRIPS`` = 48, the constraints of both modes and the scan ports
and chain count. The chain lengths are those of release 1.3.

Sign-off of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` from a clean checkout of f1d6a28 passed both levels with
every own check (run R045), and ``make handoff`` and ``signoff run
signoff/NAME.toml --release`` for each level followed in the same clone:

::

    SIGNOFF PASS hre_lane: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS hre_top: 31 passed; not applicable: rebuilt, faults, record
    PASS sram power: block 59.25 mW (check 49.10 mW) <= 120 mW

The release runs of both levels, and the hand-off read-back made again at
commit 7793590 on the same views (36 of 36 lines):

::

    SIGNOFF PASS hre_lane: 31 passed; not applicable: rebuilt, levels, faults   (--release)
    SIGNOFF PASS hre_top: 32 passed; not applicable: rebuilt, faults            (--release)

The pending list holds one row, the power check's SRAM figures, whose reason
starts with 'tool:'; tried again in R045, the check still puts the ring at
0.715 mW against 2.439 mW from its accesses.

Known limitations of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Those of release 1.3 below hold, but for the lane's gate-level runs and the
top netlist's lag, which release 1.4 settles, and with these additions:

- The sampling spread is 0.332 ns against its limit of 0.4 ns (0.202 in
  release 1.3).
- The spares do not reach the keep-outs within the budget: the lane's side
  channels and sampler rows (up to 347 um from an island) and the top's
  corridor under the derandomizers, which holds the readout and the port
  registers of lanes 2 and 3 (up to 1.47 mm). A change there takes longer
  legs or an all-layer change.
- A change through a spare costs about 0.45 to 0.49 ns at 140 um at the slow
  corner, mostly gate delay (R044), and the window selector's registers
  cannot take one.
- The bench's register sweep starts its reads at a point that depends on
  the simulator's order within a time step (R038). Both orders pass.
- The lane's runs simulate the top from its synthesized netlist, so the
  top's RTL is covered by the block's configuration alone (R039).
- ``clk_scan`` has 1.50 ns of skew at the slow corner, for which there is no
  limit; shift hold passes with 0.269 ns at the flat level.

Release 1.3
-----------

Release 1.3 is commit 8f76bfc, release 1.2 with one change of function, made
as an ECO on its routed lane. Its build and sign-off inputs are those of
7882431 (run R037). A window that starts more than F = 7 crossings after its
accept is closed at once, late and with no records, where release 1.2 held it
open until the lane's stream reached it. Such a window comes only from an
accept whose ``acc_bcid`` lies in the future, and it held the lane's later
fragments for up to about 1,780 crossings (44.5 us), so that the top lost
every accept beyond the 8 credits of the block meanwhile. A window opened
before a renumbering counter reset now closes, at the latest, at the first
slot written after it, and takes no record of the new crossing numbers (Hit
readout engine interface, sections Accepts and windows and History marks).
The reference model follows the interface at every distance, where release
1.2's model took windows 1,617 to 1,782 crossings ahead as complete.

Every other outcome, and every port, register, flag and frame field, is that
of release 1.2. The RTL, scripts and databases of release 1.2 are kept as
they are, and ``make`` still rebuilds them. The change lies in the window
selector alone and is a patch (``eco/rtl.patch``) that make applies to a copy
of the RTL in ``build/eco/rtl``. The bench entry ``+test=future``, the
model's change and the new mutant checks are a patch (``eco/tb.patch``) on a
copy of the testbench.

.. list-table:: Outcome by the distance d = (S - a) mod 3564 of a window's first crossing after its accept
   :header-rows: 1

   * - d
     - Release 1.2
     - Release 1.3
   * - 0, and 1,783 to 3,563 (at or before the accept)
     - as specified
     - the same
   * - 1 to 7
     - held until the stream reads it, complete
     - the same
   * - 8 to 1,607
     - held up to about 1,780 crossings, complete
     - closed at once, late, no records
   * - 1,608 to 1,616
     - either
     - closed at once, late, no records
   * - 1,617 to 1,782
     - late, no records
     - closed at once, late, no records

A renumbering counter reset sampled in the accept's cycle or the next leaves
d = 8 with either outcome (Hit readout engine design review, DR26).

The ECO
~~~~~~~

The edits were derived from the patched RTL register by register (Hit
readout engine implementation plan, section Windows ahead of their accept).
The added logic is mapped alone to 67 cells, which ``flow/function_eco.tcl``
joins by query to the final lane database of release 1.2. It moves the D pins
of 32 registers (the state bit 1 and late flag of each of the 8 window
entries, and their stage in-range and past flags) to the new logic, and reads
73 nets of release 1.2. The new cells take the places of filler cells next to
the pins they join, no cell of release 1.2 moves, and only the nets whose
pins changed are routed again. Setup repair sized and buffered the new cells
only (30 buffers) and hold repair added 5 delay buffers (runs R036 and R037).

.. list-table:: Frozen figures of the lane (sign-off, R037)
   :header-rows: 1

   * - Figure
     - Target
     - Result
   * - ``cells_added``
     - at most 134
     - 102
   * - ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0
     - 0, 0, 0
   * - ``nets_rerouted``
     - at most 400
     - 231

The frozen check keeps ports, pins, pin order, outline, clock tree and
placement against the final lane of release 1.2. The ECO's netlist is proved
equal to the patched RTL synthesized afresh (equiv) and to the patched RTL
(rtl). The block takes the ECO'd lane's views. The top's own database is that
of release 1.2, since its timing with the new lane views met every target, so
the top has no ECO of its own. Its GDS is merged again with the ECO'd lane.

Findings settled in release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Zero-delay gate-level race (R034). With the release 1.2 top the lanes' RTL
  inside the top's final netlist passes every bench entry in both
  simulators, so the R029 failure did not reproduce. The shortest failing
  case found is the pure RTL started from a random state: the lane's reset
  comes from a release flop that a random start can leave at 0, the bench's
  reset then makes no falling edge, and a gated bank that gets no clock in
  reset keeps its random start value. It is an artefact of two-state
  simulation from a random start, not a same-edge path. The rule that the
  gate-level runs follow: a partition is simulated in one abstraction, its
  RTL never under a netlist clock tree, and RTL runs start from zeros or from
  x. The lane's own gate-level runs keep the top as RTL from random starts,
  and passed.
- Mutants (R033). Every survivor of both draws is listed with its cause, and
  each one that is not equivalent has a new test in the bench patch. The
  control draws catch 19 of 20 in the lane and 16 of 20 in the block (80%
  and 70% in release 1.2), and both draws over all modules 26 of 30 (R037).
  The rate counter's wrap at 65,536 edges (one survivor of each draw) is
  caught by ``+test=rate_saturation``, which is too long for the sign-off's
  mutant runs and runs as ``make rate-saturation``. The others are
  equivalent, or allowed by the specification, or not seen at the block's
  pins (R033 gives each).
- The waiver of ``scan_mode`` in the lane's configuration now gives its true
  reason: nothing in the lane reads it, since its 138 clock gates take
  ``scan_en`` as their test enable.
- Ring power (R035). The sign-off's power check weighs each clock-pin state
  of an SRAM by the product of its enable pins' duties, as if pins on one
  net switched apart, so it puts every SRAM low (the ring 0.71 mW, against
  2.44 mW from its 4,170 writes and 7,296 reads). This is a fault of the
  command and stands open in ``signoff/pending`` as a 'tool:' row. ``make
  sram-power`` stands in: with the enables in their joint states, the lane
  draws 10.30 mW and the block 56.3 mW, within the goal of 120 mW.

What did not change
~~~~~~~~~~~~~~~~~~~

The outline, floorplan, pins and pin order, the top's layout, the clock
trees, the power grid, the constraints, the RTL of every other unit and what
is seen at the ports and registers outside the windows above. The lane's
cells grow from 19,494 to 19,596, and the slack of every level stays
positive.

Sign-off of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` from a clean checkout of 7882431 passed both ECO
configurations with every own check (run R037), and ``make handoff``,
``signoff run signoff/NAME.toml --release`` for each configuration and ``make
signoff-1.2`` followed in the same clone:

::

    SIGNOFF PASS hre_lane_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS hre_top_eco: 30 passed; not applicable: frozen, rebuilt, faults, record
    PASS sram power: block 56.31 mW (check 46.16 mW) <= 120 mW

The release runs of both configurations:

::

    SIGNOFF PASS hre_lane_eco: 31 passed; not applicable: rebuilt, levels, faults   (--release)
    SIGNOFF PASS hre_top_eco: 31 passed; not applicable: frozen, rebuilt, faults    (--release)

Release 1.2's own configurations, on its databases rebuilt in the same run:

::

    SIGNOFF PASS hre_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hre_top: 31 passed; not applicable: frozen, rebuilt, faults

The pending list holds one row, the power check's SRAM figures, whose reason
starts with 'tool:'. Setup slack is lane +0.404 ns, block +0.584 ns and flat
+0.446 ns, hold +0.096, +0.143 and +0.093 ns, sampling spread 0.202 ns,
``clk_lhc`` insertion 3.103 ns with 0.487 ns of skew, and block power 46.16
mW on the sign-off's figure. The README gives each beside release 1.2.

Known limitations of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Those of release 1.2 below hold, but for the window ahead of its accept, the
zero-delay race and the ring's power figure, which release 1.3 settles, and
with these additions:

- A renumbering counter reset in the accept's cycle or the next leaves a
  window 8 crossings ahead with either outcome (DR26).
- A window opened before the first of two renumbering counter resets less
  than 519 cycles apart closes only at the slots after the second and may take
  records written between the two, and a chain of such counter resets holds it
  until the slots after the last (DR27).
- The sign-off's power figures are low for every SRAM (R035); the corrected
  figures of ``make sram-power`` rest on the same activity and on the
  Liberty's energies, and are not sign-off figures.
- The lane's own gate-level runs simulate the top's RTL from random starts,
  against the rule of R034. They passed, and whether a top bank can keep its
  start value there was not checked.
- The top's netlist runs up to 32 ``clk_lhc`` cycles behind the top's RTL in
  the bench from lane 2's release sweep in ``+test=registers`` on, with the
  lane registers equal and both runs passing; the cause was not traced
  (R034).

Release 1.2
-----------

Release 1.2 is commit 4055ee4, release 1.1 at a quarter of its power. Block power at the
bench's sustained workload (one accept every 120 cycles, 24 hits an event),
on the sign-off's power figure at the typical corner in ``func``, is 46.11 mW
against 161.5 mW, and each lane draws 8.29 mW against 35.40 mW (run R032).
The outline,
floorplan, constraints, ``STRIPS`` = 48 and what is seen at the ports and
registers (Hit readout engine interface) are those of release 1.1, and the
block's configuration adds the goal of at most 120 mW.

.. list-table:: Power by group, mW (R026 and R032)
   :header-rows: 1

   * - Figure
     - Lane 1.1
     - Lane 1.2
     - Block 1.1
     - Block 1.2
   * - ``power_mw``
     - 35.40
     - 8.29
     - 161.50
     - 46.11
   * - ``clock_power_mw``
     - 6.27
     - 2.79
     - 5.29
     - 3.67
   * - ``sequential_power_mw``
     - 18.94
     - 4.37
     - 12.57
     - 7.25
   * - ``combinational_power_mw``
     - 0.72
     - 0.38
     - 0.78
     - 0.79
   * - ``macro_power_mw`` (the block's includes its four lanes)
     - 9.47
     - 0.75
     - 142.87
     - 34.40
   * - ``leakage_power_mw``
     - 0.005
     - 0.005
     - 0.004
     - 0.004

What changed, with the gain of each step on the block (runs R027 to R032):

.. list-table::
   :header-rows: 1

   * - Change
     - Block power
     - Reason
   * - the ring is written only with a record, in a scrub lap or after a
       realignment, and read only while a window needs the stream
     - 161.5 to 127.5 mW (R027)
     - the ring was written and read on every cycle, 9.43 of a lane's 35.40
       mW; it now draws 0.71 mW
   * - clock gates on every bank that loads on an enable, 138 in a lane and
       47 in the top
     - 127.5 to 45.2 mW (R028)
     - 94% of the lane's flops and 91% of the top's changed less than once
       in 20 cycles, and each took about 5 uW with its clock running
   * - gated banks that load whole take their gate's clock without a hold
       multiplexer
     - no change
     - the gates' cells grew the lane's outline at 56% by four rows, which
       would have taken the block over its area goal; the lane keeps 282
       rows
   * - the register bridge's 10 gates taken out again
     - about +1.5 mW
     - its banks cross between ``clk_cfg`` and ``clk_lhc``, and the
       gate-level runs of the lane failed with them (R029)
   * - lane tree skew limit 0.10 ns, ECO hold margins 0.10 ns in the top and
       0.05 ns in the lane
     - 46.11 mW in all (R032)
     - the sampling spread and flat hold had come out worse than in release
       1.1 (R030, R031); 324 hold cells in the top

The RTL was reopened for this release with the power report as its reason,
and it is frozen again. Every RTL change since 35c65f6:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - c87d0f2, 95dbe82
     - ring access: lap tag and head bit in the five spare record bits, scrub
       lap, stream count, read request from the window selector; the read
       data go straight into flops and freshness is judged after them
     - ring 9.43 mW (R026); the first form missed the clock by 0.05 ns in
       synthesis (R027)
   * - 3bd258f
     - the window selector keeps a second count for the mark that a
       renumbering counter reset replaces
     - ring-stale case 4 failed on this RTL and on release 1.1 (Hit readout
       engine interface, section History marks)
   * - fc3bde7, 767c433 (merging c099dfb and 295caca)
     - clock gates in the lane units and the top units
     - flops 18.94 mW a lane and 12.57 mW in the top (R026)
   * - 9d0bb61
     - gated banks that load whole take no hold path; accept pipeline and
       stream stage data registers load on every cycle
     - lane outline at 56% (R028)
   * - d2937c7
     - the register bridge's gates taken out again
     - gate-level runs of the lane (R029)
   * - 55b514c, 77ae98b
     - simulation checks wait for a reset; those outside the
       simulation-only blocks keep their reset alone (no logic in either)
     - gate-level runs of the top (R029); the block's mutant and rtl checks
       (R030)

Other changes: the clock tree step never moves the divider of ``clk_cfg``
behind a clock gate (in R028 it had been moved behind lane 1's gate, so a
stop of lane 1 stopped ``clk_cfg``); the block's sign-off simulates the
lanes as their final netlists, and CI, which has no layout, from their RTL;
a lane bench for stale ring slots (``make ring-stale``) with its bad-input
case; four bad-input cases brought up to date with the gated lane; the block's
power goal of at most 120 mW. The review of the ring access scheme and the
clock gating plan is DR22 to DR25 in Hit readout engine design review.

Not changed: the interface, registers and frames; the bench and its results
on the RTL; the lane's and the block's outlines and pins; every target of
release 1.1 (the README gives each beside the release 1.1 figure).

Release 1.1 and release 1.0 stay buildable at their commits:

::

    git checkout 35c65f6    # release 1.1
    make signoff
    git checkout a56cec0    # release 1.0
    make signoff

Sign-off of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` from a clean checkout of 59fd3f7 passed both levels with
every own check (run R032), and ``make handoff`` and ``signoff run
signoff/NAME.toml --release`` for each level followed in the same clone:

::

    SIGNOFF PASS hre_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS hre_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    PASS  goals        8 of 8 items passed
            power_mw: 46.105 (at most 120)

The release commit carries the run records of R032 and the documents; its
build and sign-off inputs are those of 59fd3f7. CI (``.ci/run`` with an empty
``HOME``) passed on a clean clone of 59fd3f7 in 23 minutes beside the release
run, and on a clean clone of fe50952, which names the release, in 21 minutes
alone.

Known limitations of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Those of release 1.1 below hold, with these figures and additions:

- The block has 93,954 cells after routing (4 x 19,494 + 15,978), against
  the specification's estimate of about 73,000. The top's ECO stage adds 324
  hold cells at its margin of 0.10 ns.
- The block's sign-off simulates each lane as its final netlist. With the
  lane's RTL inside the top's netlist, the lanes' gated banks took data of
  the same clock edge in the zero-delay gate-level runs, and every run failed
  (R029); the cause in the simulator's ordering was not traced further. The
  lane's own sign-off runs the bench on the lane's RTL and its netlists, and
  CI runs the block's bench with the lanes' RTL.
- The register bridge is not gated (about 1.5 mW), because its banks cross
  between ``clk_cfg`` and ``clk_lhc`` and the gate-level runs failed with
  gates in them (R029).
- Capture timing (``scan_mode`` at 1, ``scan_en`` at 0), in which the clock
  gates follow their functional enables, is not signed off; the sign-off's
  modes are ``func`` and ``shift``.
- The sign-off's power check cannot run on a placed layout ("extraction found
  no routed net"), so every lever was measured on the final layouts only. On
  the ring it reports 0.71 mW, below the 2.4 mW that the bench's access
  counts and the Liberty energies give; the difference was not traced.
- Slack is lower than in release 1.1 though positive everywhere: flat setup
  +0.446 ns (+0.642 ns), the lane's recovery to its falling-edge first stages
  +0.377 ns (+0.816 ns). The block's control mutant draw meets its bar of 70%
  exactly (14 of 20).
- Windows opened before the first of three renumbering counter resets within
  519 cycles have unspecified records (Hit readout engine interface, section
  History marks).

Release 1.1
-----------

Release 1.1 is the same design as release 1.0 in a smaller block. The RTL,
the testbench and its reference model, the constraints, ``STRIPS`` = 48 and
every unit and macro are those of release 1.0. The block is 3,548.64 x
1,406.58 um (4,991,446 um\ :sup:`2`, 2.52:1) against 3,635.52 x 1,470.42 um
(5,345,741 um\ :sup:`2`, 2.47:1), 6.6% less die area. The lane is 873.60 x
1,073.52 um (937,827 um\ :sup:`2`) against 866.40 x 1,099.98 um (953,023
um\ :sup:`2`).

What changed, with its gain on the block's area taken in this order (runs
R022 and R023):

.. list-table::
   :header-rows: 1

   * - Change
     - Block area
     - Reason
   * - the lane row: lanes on the core's west and east edges, 14.88 um
       channels instead of 29.76 um, one row of strip buffers under the lanes
       instead of three
     - -196,708 um\ :sup:`2`
     - the margins beside the lanes and the channels held no cells, and the
       192 strip buffers fit in one row
   * - top band of 310 um instead of 340 um
     - -105,820 um\ :sup:`2`
     - the SRAM supply straps on Metal5 stand 48 um apart instead of 16 over
       the top's SRAMs, so the top's wires cross the derandomizers on Metal5,
       and the derandomizers and the coincidence SRAM stand flush with the
       core's edges; the corridor under the derandomizers then routes with
       no overflow
   * - lane of 1,800 sites and 282 rows instead of 1,785 sites and 289 rows
     - -51,767 um\ :sup:`2`
     - synthesis at its higher effort gives the lane 2.1% less cell area from
       the same RTL, so the lane is sized again at 56%, with the width that
       brings the block to about 2.5:1

Other changes: the SRAMs' constant pins share one tie cell per group of up
to eight neighbouring pins (about 80 tie cells in a lane instead of 512),
TopMetal1 tracks follow the PDK's 3.28 um pitch, the readout pins face the
corridor rather than a derandomizer, the lanes' power grid keeps a 2 um halo
so that the core grid reaches the strip buffers' row, and the scan clock
balance no longer swings a tree between two delay-cell counts. The sign-off
configuration of the block holds the new area and aspect goals. The review
of the new floorplan is DR15 to DR21 in Hit readout engine design review.

Not changed: function, registers and interface; the bench runs and their
results on the RTL; coverage and mutant draws on the RTL; the lane's pin
order and the block's pin edges; every target of release 1.0.

Release 1.0 stays buildable at its commit:

::

    git checkout a56cec0
    make signoff

Sign-off of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` from a clean checkout of 156b5aa passed both levels with
every own check (run R023):

::

    SIGNOFF PASS hre_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS hre_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The release commit is 35c65f6. It differs from 156b5aa in documents, run
records, a report script, one bad-input case of CI and one line of the
placement script, which connects the supplies of the grouped tie cells where
they are made; at b0f91e7 the release runs passed but CI found those supply
pins open in the placed lane (R024). Run R025 repeats ``make signoff`` at
9f093be, whose build and sign-off inputs are those of 35c65f6, from a clean
checkout with the lock check, then ``make handoff`` and ``signoff run
signoff/NAME.toml --release`` for each level.

Known limitations of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Those of release 1.0 below hold, except the two on cell counts and hold
cells, which read for release 1.1:

- The block has 90,058 cells after placement (4 x 19,050 + 13,858) and
  96,278 after routing (4 x 20,142 + 15,710) at ``STRIPS`` = 48, against the
  specification's estimate of about 73,000.
- Most added cells are needed by a limit. Most of a lane's 1,380 slew
  buffers are the trees of ``rst_lhc_n`` and ``scan_en``, with 3,774 loads
  each under the kit's fanout limit of 8 (1,303 of 1,333 in the lane of
  R022), and the hold cells sit at SRAM write inputs, which
  ask 0.85 to 1.38 ns of hold at the slow corner. Routing adds 28 hold cells in
  a lane and 111 in the top (47 at SRAM inputs, 15 on lane outputs, 37
  elsewhere in func, 11 on scan paths), with 0.103 to 0.302 ns of hold slack
  left through them on the extracted wires; the flow has no step that takes
  them out. Clocking the SRAMs ahead of their tree was tried and did not
  remove the SRAM input hold cells (R022).
- The block's die area lies 8,554 um\ :sup:`2` under its goal of 5,000,000
  um\ :sup:`2`. Its band height of 310 um rests on global routes of the
  placed block: at 300 um the corridor under the derandomizers overflowed
  (R022).

Release 1.0
-----------

Release 1.0 of the hit readout engine is commit a56cec0. It holds the block
``hre_top`` and its hardened lane ``hre_lane`` in IHP SG13G2 at 120.24 MHz,
from RTL to GDS, with the flow that rebuilds both levels and the checks that
sign them off. The commits after it record the runs made at the release
commit (R021) and change no file that the build or the sign-off reads.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Where
   * - RTL, 25 modules and a package, ``STRIPS`` = 48
     - ``rtl/``
   * - testbench of ``hre_top`` and its reference model, 12 runs
     - ``tb/``
   * - constraints of the func and shift modes for both levels
     - ``constraints/``
   * - synthesis, scan swap and stitch, floorplan, power grid, placement,
       clock trees, routing, ECO, fill and GDS, lane views, hand-off views
     - ``tools/``, ``flow/``, ``Makefile``
   * - own checks and their bad-input cases
     - ``scripts/``, ``tests/``
   * - sign-off configurations and locked limits
     - ``signoff/``
   * - specification, interface, review table, integration notes
     - ``doc/``
   * - run table, run records and recorded sign-off figures
     - ``runs/``

Sign-off
~~~~~~~~

Both levels are signed off in both modes, and every own check passes. The
whole sign-off (``make signoff`` from a clean checkout, run R018, commit
9ba8e7a) gave:

::

    SIGNOFF PASS hre_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS hre_top: 30 passed; not applicable: frozen, rebuilt, faults, record

At the release commit ``make signoff`` was run again from a clean checkout,
followed by ``make handoff`` and ``signoff run signoff/NAME.toml --release``
for each level. Run R021 records their verdict lines. Between 9ba8e7a and the
release, the lane's shift SDC lost the exception on the scan flops' data pins
that the top keeps (R021), and the other commits changed only documents, run
records and the recorded sign-off figures.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` writes, from the final databases, for each level: the GDS
with fill, the LEF abstract, Liberty at the slow, typical and fast corners,
the final netlist and one with supply connections, SPEF at each corner and
the SDC of each mode, with ``MANIFEST.txt`` listing what each view was built
from and ``READBACK.txt`` the result of reading each view back. The views are
not committed. The views of release 1.0 were written from a clean checkout
of the release commit, and every read-back line passed (R021). Hit readout
engine integration notes, section Hand-off views, says what the read-back
checks and what it does not.

Known limitations
~~~~~~~~~~~~~~~~~

- The block has 95,032 cells after placement and 100,872 after routing at
  ``STRIPS`` = 48, the lowest accepted value, against the specification's
  estimate of about 73,000. The excess is function (Hit readout engine
  implementation plan, section Levels and sizes).
- A window that starts after its accept is held open until the lane's stream
  reaches it, so an accept whose ``acc_bcid`` lies in the future can hold a
  lane's later fragments for up to about 1,780 crossings (Hit readout engine
  interface, section Accepts and windows). No run sends such an accept, and
  the reference model takes windows 1,617 to 1,782 crossings ahead as
  complete, where the interface gives them late.
- The rate count of a strip whose level changes in the first cycle after the
  release of ``rst_lhc_n`` may differ by one, and a rate counter clear takes
  effect at a cycle between the write's acceptance and its response. Three
  lost-reset mutants of the lane survive for these reasons (R017).
- The SRAMs' BIST inputs are tied off and the SRAMs are in no scan chain, so
  they cannot be tested from the block's pins. Scan capture is not timed.
- The Liberty views model the func mode alone and give ``clk_cfg_out`` no arc.
  The SPEF corners scale one extraction, since the PDK's extraction rules hold
  one process corner.
- 41 hold cells that the routing stage put on the shift paths to the readout
  ports keep 0.261 ns of hold slack after the ECO stage lines up the scan
  clock trees, and the flow has no step that takes them out (R015).
- No formal proof of the derandomizer's crossings was run. Its Gray crossings
  are checked by assertions, by the sign-off crossing check and by the
  late-synchronizer workload (R014).

Open items
~~~~~~~~~~

None. The pending list is empty. The limitations above are known properties of
the released design, not misses of a target.

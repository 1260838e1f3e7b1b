Hit readout engine design review
================================

The table records the faults found in Hit readout engine implementation plan
before design work began. They were found by working concrete cases through
the plan: ordinary traffic, limits, errors and mode changes, and its budgets
recomputed across boundaries and corners. DR9 to DR14 come from a second pass
over the corrected plan. DR15 to DR21 come from the review of the smaller
floorplan of release 1.1 (Hit readout engine implementation plan, section
Floorplan), in which the band contents, the routing demand across the band,
the pins of each edge, the lane-to-top budget and the clock insertion to the
far lane were worked through. DR22 to DR25 come from the review of the ring
access scheme and the clock gating plan of release 1.2 (Hit readout engine
implementation plan, section Power), in which stale slots after skipped
writes, counter resets and lane restarts, windows that start after their
accept, reset release and stop-restart of gated banks, scan shift through
every gate, clock-gating setup at the slow corner and the power budget were
worked through. DR26 to DR29 come from the review of the bound on windows
ahead of their accept in release 1.3 (Hit readout engine implementation plan,
section Windows ahead of their accept), in which the bound F and the lane's
count at the accept, an accept and a counter reset in one cycle, a held
window at renumbering counter resets, a lane stop with a future window
queued, every credit taken behind a future window, every distance from 0 to
3,563 against the interface, and the register-level change against the
release 1.2 next-state logic were worked through. An accept and a counter
reset in one cycle, the lane stop, the credits and the register-level change
showed no fault. DR30 to DR37 come from the review of the spare cells
and the top's placement of release 1.4 (Hit readout engine implementation
plan, sections Spare cells and Top placement), held before the first full
run, in which a spare flop against scan, reset, the clock tree and the reset
release check, tie cells shared in an island, open outputs and antennas,
islands in a routing corridor, a macro halo and the sampler rows, repair,
hold repair and fill around a spare, equivalence with the spares, the top's
placement against the frozen lane pins and the shift clock's balance, and the
plan's derivations were worked through. Tie fanout, open outputs, the spare
flop's clock and reset, the stages after placement, equivalence, the frozen
lane pins and the shift clock's balance showed no fault. Each row gives the failing case, its severity, the
fix now in the plan and in Hit readout engine interface, and the tests or
runs that exercise it. Testbench runs are named by their ``+test`` argument
and the project's own checks by their make target. The status gives the
result of those tests on the design as it stands, and the run records give
the figures.

DR38 to DR45 come from the review of the change of release 1.5 (Hit readout
engine implementation plan, section Chained counter resets), held before the
patch was written, in which a third renumbering counter reset and a chain of
them, a counter reset in the accept's cycle or the next, an entry freed and
reused while its cleared fresh flag stands, ``acc_clear``, a lane reset and
a lane restart that rejoins at the next counter reset while ``chain`` or
``lost`` is set, each used spare flop against the clock tree, the reset
release check and scan, hold on the new short paths, the antenna rule on
every new leg, and equivalence of the patched RTL with the ECO's netlist were
worked through. An entry freed and reused, ``acc_clear``, the lane reset and
the lane restart showed no fault: the entry's setup loads its fresh flag
anew, a window that is not fresh opens only once the stream has reached the
latest mark, which ends the older cut, and ``acc_clear`` and the loss of
alignment that a lane stop brings clear both new registers. DR46 was found
later by the bench written for the change.

DR47 to DR49 come from the review of the changes of release 1.6 (Hit readout
engine implementation plan, section Crossings ended early and incomplete
windows) and of its frozen start, made before its RTL was committed. The
review read the specification, Hit readout engine interface and the plan, and
for the frozen start the start DEFs and what the sign-off command's frozen
check compares. It did not read the RTL or the testbench. The bin grouping was
worked cycle by cycle for a counter reset in each phase, in two consecutive
cycles and in closer series, with more hits than slots, with hits across the
crossing boundary, and with a lane that joins, stops or is held by
``acc_clear`` at the counter reset or is reset by ``rst_lhc_n``. The ring
writes and reads of short crossings, the lap tag, the stream count, the
window match and the latency of a short crossing's first hit were worked
through, as were chains of three, four and five renumbering counter resets at
several spacings with windows opened before, between and after each, accepts
in a counter reset's cycle and the next, windows far ahead, absent and late,
and closing slots read at E3 + 1 and E3 + 2. The grouping, the ring, the
latency, the chains and the plan's figures (26 new registers, 2L bins, the
load of crossing 0 at E0 + 7, 521 cycles, 173 crossings) showed no fault. A
window can be flagged incomplete with nothing lost (a held window that the
first counter reset overtook, crossings without hits, a closing slot read at
E3 + 2), which the interface allows. The late bit that an incomplete lane does
not send tells a receiver nothing that it can use, because the lane's records
may then be missing at either end of the window and each record carries its
crossing number. The frozen check compares the signal pins with their layers,
the pin order, the ports and the outline. It leaves out the macros'
placement, which the chip does not see, and the supply pins (DR48).

DR50 to DR56 come from the review of release 1.6's layout plan (Hit readout
engine implementation plan, sections Spare cells, Floorplan, Clocks and
modes, Scan and Timing budgets, with the sampler's and the window selector's
parts), made before the spare islands and the sampler changes were built
together. The review read the specification, those sections of the plan, the
draft run records R049 and R050, the flow settings of both levels, the flow
scripts that carry the changes (the placement stage's blockage and sampler
columns, the island script, the clock tree stage's sampler branch and repair
margins, the route stage's decap target and the shift clock balance), the
lane's functional constraints, the floorplan check's utilization, and the
PDK's cell sizes and gate areas. It did not read the RTL beyond the sampler's
synchronizer, the testbench, the spare report and spare probe scripts or the
other checks, and nothing was run. Utilization with and without spares and
with the blockage, the channels between the lanes, the routing of the side
channels and the corridor, the islands and tie cells on the rails, the decap
share, hold at the spare flops, tie nets and sampler branch, the antenna rule
on a later change's legs, the sampling spread on both edges at both corners
with the top's tree at the lane's clock pin, the first stages' reset net with
its recovery and removal, scan shift through the columns, the branch's skew
against the lane's other registers and its macros, the window selector's
over-constraint, and the frozen pins and outline were worked through.

The channels between the lanes hold no rows and so no islands, the island
widths (68.64, 64.32 and 12.96 um), tie counts and capacities are right, and
a small island fits between two strip guards (14.88 um against 12.96). The
branch reaches the first stages with the latest of the other registers, so
the paths to the second stages keep their hold, and the falling-edge first
stages' removal has half a cycle. The over-constraint is a setup uncertainty
on the clock pins of the window selector's registers and gates. It is taken
off before hold repair and before every figure, and it is absent from the
route and ECO stages and the written views, so sign-off and the window slack
check see the constraints alone. No change moves a pin, the outline or a
supply shape that the frozen checks keep. The islands in the top's corridor
reverse the keep-out of DR33. The route stage was clean with them, but the
wiring of a change through them was not judged.

DR57 to DR65 come from the review of release 1.7's change and its spare
mapping (Hit readout engine interface, sections History marks and Registers,
and Hit readout engine implementation plan, section Release 1.7), held on the
specification, the RTL patch, the mapping plan and the ECO stage's first
layouts before the patch was committed. The review worked through the
closing slot at E3 + 1, E3 + 2 and E3 + 3 in every phase of the stream for
both ways of reaching it, back-to-back counter resets (the third and a
fourth, the first and the middle), a window opened between the first and
the middle counter reset, the status bit's set and clear in one cycle, a
write during a lane stop, ``acc_clear``, a lane join and ``rst_lhc_n`` in
mid-traffic and a read after each reset, and the mapping against setup,
hold in both modes, the antenna rule, reset release, scan, the channels and
the frozen tables of both levels. It ran the testbench on the patched RTL and
on release 1.6's, with two tests of its own (``pending_cut`` and
``reset_pairs`` in the bench), and timed two of the stage's layouts in the
router's timer. It did not run the sign-off command, the equivalence check,
the stricter antenna deck or the project's own layout checks. The timing of
the cut against E3, the closing slot in both ways and every phase, the
back-to-back counter resets, the status bit's cases, the new logic against
the RTL, the registers' reset, the scan stitching, the router's antenna
check and the lane's outline, obstruction and pins showed no fault.

DR66 comes from the own checks of the release run of release 1.7 (run R056),
traced in run R058.

DR67 to DR73 are faults of release 1.7 that cases at the block's pins showed
(DR72 was found by reading the RTL), each of which fails the same way on
release 1.6's RTL. Release 1.8 mends them in the RTL and lays both levels out
again, and each has a test of the testbench that fails on release 1.7's RTL
(``make release-1.7-tests``, run R059).

DR74 to DR80 come from the review of release 1.8's mends, held on the RTL of
the mends (commits ddcd0db to cfb7488) with the interface and the plan before
the layout was released. It worked through the coincidence pipeline across
``COIN_LATENCY`` changes, renumbering counter resets alone, in consecutive
cycles and in the cycle of an accept, the orbit's wrap, a ``clk_lhc`` stop and
``rst_lhc_n``; the derandomizer's handshake under each reset alone and
together at their minimum length and in each cycle of a pointer transfer,
with a wrapped committed-frame count, and the four-state power-up; the
divider's stop and restart; the AXI slave between the assertion and the end
of the release; and the builder's write port at the assertion. It ran the
testbench with three probes of its own, in four-state simulation, and did
not run static timing, gate-level simulation, equivalence or the sign-off
command. The sweep's distances, the absent bound, the derandomizer's other
reset cases and the latency assertion's mutant showed no fault.

DR81 is a fault of release 1.8 that a case at the block's pins showed, and
its cause also gave DR80. Release 1.9 mends both in the RTL and lays the top
out again, and the test fails on release 1.8's RTL (``make
release-1.8-tests``).

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 32 18 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Tests
     - Status
   * - DR1
     - A commit moved the committed word pointer by a whole frame in one
       cycle, so several bits of its Gray code changed at once. A commit from
       word 33 to 64 changes bits 6, 4 and 0. A ``clk_ro`` edge that catches
       bit 6 new and the others old reads 94, and 30 unwritten words are
       sent. Other mixes read a pointer behind the read pointer and send
       stale words.
     - high
     - The write side crosses a Gray count of committed frames, which steps by
       one per frame, and writes each frame's word 0, with its word count,
       last. The read side crosses back its word pointer, which steps by one
       per word.
     - ``+test=workload``, the Gray step assertion in the derandomizer, the
       sign-off crossing check, and ``make sync-delay``, which runs the
       workload of 1,000 events with each synchronizer bit a cycle late at
       random (three seeds, about 15,000 late bits each on the
       derandomizer's crossings, every frame checked against the model and
       its CRC)
     - passing (R014, R018)
   * - DR2
     - With the read pointer at 500, the write pointer at 810 and 790 words
       committed, ``rst_ro_n`` alone set the read pointer to 0 and sent words
       0 to 499 again from mid-frame. ``rst_lhc_n`` alone set the write
       pointer to 0 while the read side saw 1,548 words available.
     - high
     - A reset of either side clears both sides' pointers and synchronizers.
       Each side leaves reset through its own synchronizer, the write side
       starts again at a frame boundary once the read side is out of reset,
       and the events lost are counted in the next header.
     - ``+test=resets`` (each reset alone at its minimum length with frames
       held and ``ro_*`` mid-frame, in each cycle of a pointer transfer),
       ``+test=reset_all``
     - passing (R018)
   * - DR3
     - With ``clk_ro`` stopped through a whole ``clk_lhc`` stop, or a
       ``clk_lhc`` stop shorter than the derandomizer's drain time, the read
       side never sent the partial trailer. The write side could not tell
       whether to rewind, losing the event without a flag, or to continue,
       merging two events under a failing CRC.
     - high
     - On the synchronized ``stop_lhc_req`` the builder closes the frame in
       progress with the partial flag, its trailer and word count, and
       commits it. The minimum time from request to stop covers this. The
       read side sends only committed frames.
     - ``make stop-restart`` (a ``clk_ro`` stop spanning a ``clk_lhc`` stop,
       and a ``clk_lhc`` stop shorter than the drain time), ``+test=stops``
     - passing (R018)
   * - DR4
     - At 4.0 us latency a ring slot is rewritten about 40 cycles after the
       accept for its crossing. Reading 24 slots per accept, an accept three
       crossings behind another with offset -7 read its oldest crossing on
       the edge that rewrites it, and the read delay changed from accept to
       accept. The fallback of two cycles per slot took 48 cycles per accept
       and lost the newest crossings even at offset 0. A deeper ring in a 2P
       1024x32 does not meet the cycle.
     - high
     - The window selector reads port B as a stream, one slot a cycle, 509
       cycles behind the write, and matches each slot against every open
       window. A record is written once into the record store, and each
       fragment is a range in a descriptor FIFO, so overlapping windows cost
       nothing. The read stays single-cycle, with its margin judged after the
       clock tree.
     - ``+test=overflow``, the ring assertion that no slot is read more than
       509 cycles after its write, and the lane's setup slack after the clock
       tree, which bounds the ring read (runs R008 and R013)
     - passing (R018)
   * - DR5
     - A lane whose gate opened three crossings before a counter reset
       cleared its absent flag, and an accept ten crossings later reached back
       about 150 crossings to slots written before the stop, so old hits went
       out as current. After ``rst_lhc_n`` an accept in the first cycle read
       ring and coincidence entries from before the reset.
     - medium
     - Each lane and the top keep a history mark. A read that reaches before
       it is flagged and never sent as data. After a ``clk_lhc`` restart every
       frame is flagged unaligned until the next counter reset.
     - ``+test=stops`` (counter reset soon after the gate opens, then accepts
       for 200 crossings), ``+test=marks`` (accept in the first cycle after
       ``rst_lhc_n`` at its minimum length), ``make reset-check``
     - passing (R018)
   * - DR6
     - The first record of a crossing could be written only in the phase
       whose slot offset is 0, which an 11-cycle chain reaches at cycle 12. A
       strip rising 4.0 ns before the phase-0 edge was written 103.8 ns
       (12.48 cycles) after its transition, against the specification's
       99.8 ns.
     - medium
     - The write phase runs one cycle ahead of the sampling phase, which gives
       11.5 cycles in the worst case. The latency is measured from the strip
       transition to the port-A write edge of the crossing's first record.
     - ``+test=fine`` (strip rising 0.1 ns after a sampling edge), ``make
       latency`` on RTL and netlist, the ring's 11-cycle assertion
     - passing (R018)
   * - DR7
     - The lane of 820 x 1,020 um gives 56% as standard cells over the core
       less macros and halos, but 66.6% on the figure that the placer and the
       sign-off command print, which counts the macros. Reading 56% on that
       figure needs about 19% more lane area.
     - medium
     - Utilization is defined as the standard-cell area after global
       placement of the scan netlist, before the clock tree and repair, over
       the core area less the macros and their halos. The floorplan check
       prints both figures and the flop share, and the first synthesis's flop
       count sizes the lane.
     - ``make check-floorplan`` on the lane's first global placement
     - passing (R018)
   * - DR8
     - The lane's ``clk_lhc`` pin was on the south edge with the strips. From
       there the top's tree and the lane's tree reach about 4.5 to 4.8 ns of
       insertion against the specification's 5.1 ns. A north-edge pin saves
       about 1.5 ns.
     - medium
     - The lane's clock pin is at the centre of its north edge.
     - ``make clock-check`` on the flat layout, ``make check-floorplan``
       (pin sides)
     - passing (R018)
   * - DR9
     - A lane that ran out of record store dropped an accept that the other
       lanes kept. Every later frame then joined fragments of different events.
     - high
     - Only the top admits accepts, and only when every joined lane can hold
       one more. A lane holds at most 8 admitted accepts, each with a window,
       a descriptor and 24 reserved words of its 256. An accept that is not
       admitted is counted lost.
     - ``+test=buffers`` (``clk_ro`` stopped, lane 0 with 24 hits per event and
       the others nearly empty)
     - passing (R018)
   * - DR10
     - The history mark was set at the clock restart. After a restart with a
       wrong crossing count, accepts for crossings before the realigning
       counter reset matched hits of the next orbit and sent them unflagged.
     - medium
     - The mark is set at the first counter reset after a reset or restart. A
       window that starts before the mark completes at once with the absent
       flag, and slots written before the mark are never matched.
     - ``+test=marks`` (restart with a wrong count, counter reset 1,000
       crossings later, accepts for crossings before it)
     - passing (R018)
   * - DR11
     - ``rst_lhc_n`` alone cut the frame being sent on the running readout
       link, and the receiver lost its framing.
     - high
     - The read side finishes the committed frame that it is sending, then
       clears. The write side waits for it before starting again.
     - ``+test=resets`` (``rst_lhc_n`` alone with ``ro_*`` mid-frame)
     - passing (R018)
   * - DR12
     - A lane that rejoined while older accepts were queued gave its
       fragments to the wrong events.
     - medium
     - Each queued accept carries a lane participation mask. A lane's bit is
       cleared in every queued accept when it stops, and its windows,
       fragments and record store are cleared before it rejoins.
     - ``+test=stops`` (lane stop with events queued behind readout
       backpressure, rejoin, lane data of every later event checked)
     - passing (R018)
   * - DR13
     - The coincidence result was stored at the crossing in which it arrived,
       without the matrix block's latency, so each frame carried the result
       of a later crossing.
     - high
     - Register ``COIN_LATENCY``. A result sampled in crossing *m* belongs to
       crossing *m* - ``COIN_LATENCY``.
     - ``+test=registers`` (``COIN_LATENCY`` non-zero, coincidence word
       checked against the model)
     - passing (R018)
   * - DR14
     - A register access to a stopped lane had no defined end and could hang
       the AXI4-Lite slave.
     - medium
     - The lane's clock gate closes only when no register access to the lane
       is in progress, and an access to a stopped lane gets SLVERR.
     - ``+test=registers`` (accesses with a lane stopped)
     - passing (R018)
   * - DR15
     - The plan gave a 300 um band and a 3,516.48 x 1,404.06 um block, while
       the flow built 310 um and 1,414.14 um, and the corridor figures and
       the run behind them were for 300 um.
     - medium
     - One height, 310 um, in the plan and the flow, with the corridor, band
       and outline derived for it, and the run record of the heights tried.
     - R022; the block's die area and aspect goals of the sign-off
     - passing (R023)
   * - DR16
     - The corridor's 206 tracks a layer counted the tracks that the rails'
       via stacks to the TopMetal1 straps block: 16 rails take three tracks
       of each layer at every strap, so 258 tracks after the router's
       reserve remain, not 284, against 294 nets at x = 2,130 um.
     - medium
     - The plan counts the corridor net of the via stacks and states how many
       nets must cross over the derandomizers on Metal5 (at least 29 in the
       final floorplan). The band height rests on global routes of the placed
       block, not on the count.
     - route stage's global route (no overflow) and detailed routing (no
       violation) of the top
     - passing (R023)
   * - DR17
     - TopMetal1, the only way up over the SRAMs, had tracks at 2.28 um, while
       its width and space of 1.64 um need 3.28 um. The global router counted
       300 tracks over a derandomizer where 150 are usable, so the band
       heights were judged on too many tracks.
     - medium
     - TopMetal1 tracks at the PDK's pitch of 3.28 um and offset of 1.64 um.
       The top at 310 um was built again on them.
     - route stage's global route and detailed routing of the top
     - passing (R023)
   * - DR18
     - The area and aspect targets of release 1.1 were held by no check: the
       limits allow the release 1.0 outlines, so a block of 3,516.48 x
       1,443.96 um (5,077,695 um\ :sup:`2`) would have passed.
     - medium
     - Goals in the block's sign-off configuration: die area at most
       5,000,000 um\ :sup:`2` and width over height between 2.4 and 2.6.
     - the sign-off's goals check of ``hre_top``
     - passing (R023)
   * - DR19
     - The readout pins could be placed anywhere on the east edge of the
       band, 218 um of which faces a derandomizer 5.23 um from the die edge,
       where only about 13 tracks lead to the corridor.
     - low
     - The readout pins lie on the 60 um of the east edge that faces the
       corridor.
     - ``make handoff`` (the read-back checks each pin against its region);
       routing of the top with no violation
     - passing (R023)
   * - DR20
     - The lane-to-top row gave the lane 4.99 ns from its output flop to its
       pin; with the 0.25 ns uncertainty it has 4.74 ns, and 4.99 + 3.33 +
       0.25 ns exceeds the period.
     - low
     - The plan states 4.74 ns for the lane's share.
     - the lane's sign-off timing, which holds the lane to 4.74 ns
     - passing (R023)
   * - DR21
     - The plan put about half of lane 2's pins under the derandomizers (104
       of 141 are) and gave lane 3's farthest top path about 1 ns of wire
       (about 2.5 mm, 1.3 ns at the slow corner).
     - low
     - Figures corrected in the plan.
     - flat timing in both modes
     - passing (R023)
   * - DR22
     - The planned enables of three gated banks missed assignments of the
       RTL. A window entry written pending stays pending, since no enable
       holds in the cycle it opens, so no fragment is ever ready and every
       event after 8 admits is lost. An accept queue entry never takes its
       coincidence response, which comes four cycles after the admit, so no
       event is built. The overflow counter misses crossings with dropped
       hits.
     - high
     - Each enable is the OR of every condition under which the RTL assigns
       a flop of the bank: pending, pass and ``acc_clear`` for window
       entries, the coincidence response for queue entries and dropped hits
       for the overflow counter. Each gated bank has an assertion that its
       next state equals its state whenever its enable is low.
     - every bench run (``+test=workload``, ``stops``, ``overflow``) with the
       gating assertions; the gate-level runs; the mutant draws
     - passing (R032)
   * - DR23
     - With the test enable on ``scan_mode`` each gate is open in capture as
       well as in shift, so no pattern sees its enable logic: a gate enable
       stuck at 0 on strip 5 passes every pattern and loses every hit of that
       strip in ``func``.
     - medium
     - The bank gates take ``scan_en`` as test enable. Capture timing stays
       outside the sign-off, whose modes are ``func`` and ``shift``.
     - ``make scan-shift`` through every gate; sign-off timing in ``shift``
     - passing (R032)
   * - DR24
     - The top's lever (-8.0 mW) exceeded what its banks could give: the
       lanes' read data registers load on every cycle, and all the named
       banks draw 7.76 mW. The ring's read duty on the bench is about 36%,
       not 55%, and the scrub laps were left out of its writes.
     - low
     - Levers restated: ring -6.9 mW a lane, top -5.0 mW, top clock tree
       -1.5 mW, block about 59 mW in all.
     - the sign-off's power check of both levels: lane 8.29 mW, block 46.11
       mW
     - passing (R032)
   * - DR25
     - The plan named three record fields for the ring, but the five spare
       bits hold two, and the head bit rejects nothing.
     - low
     - Two fields: the lap tag rejects a stale record, the head bit loads
       the stream count.
     - ``make ring-stale``; the ring's shadow comparison in every bench run
     - passing (R032)
   * - DR26
     - An accept in phase 1 or 2 for a window 8 crossings ahead: the lane's
       count reads a + 1 in the cycle that carries the accept, the age is
       3,557, and the window is held for about 190 crossings without the
       late flag, where the interface closes it at once.
     - medium
     - The far-ahead comparison adds one crossing at both ends unless the
       count's phase at the age stage is 1. A renumbering counter reset in
       the accept's cycle or the next leaves the age as exact, and the
       interface states that one case.
     - ``+test=future`` at distances 7 and 8 in each phase
     - passing (R037)
   * - DR27
     - A held window opened before a renumbering counter reset, with a second
       one less than 519 cycles later: the cut waits for the slots after the
       second, the window takes a record of the first's new crossing numbers,
       and stays open about 346 crossings after its accept.
     - medium
     - The interface states the outcome: such a window closes at the slots
       after the second counter reset, its records between the two are not
       specified, and a chain of such counter resets holds it until the slots
       after the last. A flag for each entry would add eight registers to the
       ECO.
     - ``+test=future`` across a renumbering counter reset; release 1.5's
       ``+test=chains``
     - closed by release 1.5 (R046, R048)
   * - DR28
     - The absent rule of History marks also covered windows that start after
       their accept, which the lane holds or closes late.
     - low
     - The absent rule is limited to windows that start at or before their
       accept.
     - ``+test=future`` and ``+test=marks``
     - passing (R037)
   * - DR29
     - The wait behind a held window is 189 to 190 crossings, and the cut
       comes 174 to 175 crossings after the counter reset, against 185 and 170
       in the text.
     - low
     - The interface gives about 190 and about 175 crossings.
     - ``+test=future``, which measures the wait
     - passing (R037)
   * - DR30
     - The wire budget was taken from release 1.3's worst setup slack of the
       lane (+0.404 ns), but the lane that holds the spares ends at +0.293 ns
       in the flow's figure, so a change at the plan's 0.33 ns would leave
       its worst path at -0.037 ns.
     - high
     - The pitch now follows from the antenna rule at a spare's input, which
       a metal-only change cannot repair, and the timing cost is measured and
       stated per endpoint: a change through a spare at the greatest
       distance needs about 0.55 ns of slack.
     - ``make spare-probe`` (R044), the lane's setup slack of the release run
     - passing (R044)
   * - DR31
     - The 1.18 ps/um figure left out the spare gate's own delay and took the
       rise arcs; with the fall arcs and the gate, one spare 140 um away
       adds 0.41 to 0.61 ns, not 0.33.
     - high
     - The plan gives the measured cost, 0.45 to 0.49 ns at 138 um and 0.22
       to 0.27 ns at 69 um, mostly gate delay, and the share of endpoints
       that can take it (3,961 of 3,969).
     - ``make spare-probe`` (R044)
     - passing (R044)
   * - DR32
     - The keep-outs hold the likeliest place for a change: 1,687 of the
       lane's logic cells, mostly in the east side channel, are more than
       140 um from an island, and 17 of the 32 registers that release 1.3
       changed lie 130 to 322 um away.
     - high
     - The plan states the reach of the keep-out cells and that a change of
       release 1.3's size in the window selector does not fit in the spares
       (one spare at 268 um leaves -0.203 ns there), and corrects what the
       spares can carry.
     - ``make spare-probe`` (R044, window cases); the spare report's
       keep-out figures
     - passing (R044)
   * - DR33
     - Six of the top's islands stood in the corridor under the
       derandomizers, the band's most crowded place, where a change through
       them would need up to 450 um of new wire across full gcells.
     - medium
     - The corridor under the derandomizers is a keep-out, and the top takes
       the lane's 280 um lattice.
     - the top's spare report and global route of the release run
     - passing (R045)
   * - DR34
     - A spare flop that a later change clocks leaves full scan unnoticed:
       the checks skipped a spare flop whose clock or scan enable was tied.
     - medium
     - The checks leave out a spare flop only while its clock and its scan
       enable are both tied, and the plan states that a used spare flop is
       joined to its reset tree and a chain in the same change.
     - ``tests/cases/spare_flop_clocked.sh`` (flat timing in ``shift`` fails
       on a clocked spare), run by ``make ci-cases``
     - passing (the CI run of R045)
   * - DR35
     - The capacity counted buffers and the flop among the gates: the lane's
       islands hold 168 gates, 48 buffers and 24 flops, not 240 gates.
     - low
     - Corrected in the plan.
     - none needed
     - closed
   * - DR36
     - A metal-only change cannot add antenna diodes, and a spare input
       allows about 240 um of wire, less than the 280 um budget.
     - low
     - The antenna rule now sets the pitch: legs of at most 140 um route to
       about 180 um.
     - ``make spare-probe`` (routed legs, R044)
     - passing (R044)
   * - DR37
     - The port registers fill 80 to 95% of three rows over each lane, not
       40%, so their hold multiplexers and delay cells land in the rows
       above.
     - low
     - The plan gives the fill; the registers take four rows (section Top
       placement).
     - the top's placement in the release run
     - passing (R045)
   * - DR38
     - A third renumbering counter reset less than 520 cycles after the one
       two before it: the previous mark's count then follows the middle one,
       and no count is left for the first, so a window opened before the
       middle one would be cut at the middle one's slots and take the records
       written between the two.
     - medium
     - Release 1.5: the lost register records that case at the third counter
       reset, and every window opened before the middle one is cut at once.
       Release 1.6 keeps the cut and flags each such window incomplete in
       frame word 1 bits 3:0 unless it closed with all its records by the
       cycle after the third (Hit readout engine interface, section History
       marks).
     - +test=chains and +test=incomplete on the RTL and the final netlists;
       make release-1.5-tests (217 errors on release 1.5); the mutant cases
       tests/cases/chain_lost_never.sh and incomplete_*.sh
     - passing (R052)
   * - DR39
     - Two renumbering counter resets inside the accept's pipeline (in the
       accept's cycle and the next, or one of them and the cycle that loads
       the entry): the entry is loaded with its previous flag set but, as
       written first, with its fresh flag as for one, so a fresh window would
       take the slots between the two.
     - low
     - The entry's setup value of the fresh flag also counts two counter
       resets in the pipeline, with ``age_twice`` for the accept's first two
       cycles.
     - equivalence of the patched RTL with the ECO's netlist; the plan's
       register table
     - passing (R048)
   * - DR40
     - A window opened less than 520 cycles after a renumbering counter reset,
       that sees two more less than 520 cycles apart: its fresh flag stays
       set, and when the previous mark's count is reloaded at the second its
       stream match stops until the first one's slots, where it is cut, so
       records it had not yet taken would be lost.
     - medium
     - The second counter reset clears the fresh flag of every entry whose
       previous flag is already set, so such a window keeps taking records
       until the first one's slots and is cut there.
     - ``+test=chains`` (a window opened before the stream reached an earlier
       counter reset's slots); the mutant case
       ``tests/cases/chain_fresh_kept.sh``
     - passing (R048)
   * - DR41
     - The entry's fresh flag was loaded on the setup clock gate, which does
       not tick at a counter reset, so it could not be cleared there.
     - medium
     - The fresh flag moves to the entry's own clock gate, which every
       renumbering counter reset and the entry's setup enable. In the ECO its
       clock pin moves from one leaf net of the gated tree to the other in
       the metal layers. The bench's assertion that an entry changes nothing
       with its gate closed now covers the fresh flag.
     - the bench's gate assertion in every run; equivalence
     - passing (R048)
   * - DR42
     - The three new registers are spare flops placed where their islands
       stand, far from ``age_previous``, whose clock leaf, reset net and chain
       they join: a long clock leg adds insertion, and the scan input from
       ``age_previous`` is a short shift path. (As new cells, they stand
       beside ``age_previous`` and take the nearest leaf and reset net with
       room under the fanout limit of 8.)
     - medium
     - The clock leg is timed with the rest of the tree in the flat timing
       and the clock check, the reset release check covers the new
       registers, and hold in ``shift`` is checked by the sign-off and flat
       timing; spare buffers alone may fix a hold miss.
     - ``make clock-check``, ``make reset-release``, ``make flat-timing``,
       ``make scan-shift`` on the ECO's netlist
     - passing (R048)
   * - DR43
     - New short paths, such as ``age_twice`` from ``start_previous`` and
       renumber, may miss hold at the fast corner, and no delay cell can be
       added in the metal layers.
     - low
     - Legs from the window selector to the islands are long; a miss is
       fixed with spare buffers only.
     - the sign-off's hold at the fast corner on the ECO's layout
     - passing (R048)
   * - DR44
     - No antenna diode can be added, and the window selector lies 130 to
       322 um from the nearest island, beyond the 140 um that a leg into a
       spare's input may run.
     - high
     - Every leg is reported against the budget; a leg beyond it takes a
       spare buffer as repeater, or the change is carried by cells beside the
       window selector (section Chained counter resets). Three mappings to
       the spares left 100 to 134 legs beyond the budget and missed setup, so
       the change is carried by new cells.
     - ``make eco-trials`` (R047); the sign-off's antenna check and the
       stricter antenna deck (``make antenna-strict``) on the ECO's lane
     - missed in the metal layers (R047, ``metal_only`` in the pending
       list); the new cells pass the antenna checks (R048)
   * - DR45
     - The new registers are spare flops with spare names, while equivalence
       matches registers by name.
     - low
     - The ECO gives the used spare flops, or the new ones, the names that
       synthesis of the patched RTL gives those registers; instance names
       are on no mask.
     - ``equiv`` and ``rtl`` of the lane's ECO configuration
     - passing (R048)
   * - DR46
     - Found by the bench's chains test with its guard taken away, and
       present in release 1.4 as well: hits in the two crossings before a
       counter reset that ends a crossing before its phase 2 can come out
       with the next crossing's number or another fine time, and the
       crossing's overflow flag can be lost (a counter reset in phase 0 of
       crossing 324, with four hits in crossing 322).
     - low
     - Release 1.6: the hit map loads at the start of each crossing as seen
       at the pins (a six-stage record of crossing starts in the sampler,
       rewritten at a counter reset), so every record keeps its true crossing
       number and fine time, and a crossing ended after L phases keeps up to
       L hits with the overflow flag on the L-th (Hit readout engine
       interface, section Crossings ended early). The bench's guard is taken
       out.
     - +test=early_crossings (a counter reset in each phase, pairs one and
       two cycles apart, more hits than slots, a lane stopping and joining,
       acc_clear and rst_lhc_n) on the RTL and the final netlists; make
       release-1.5-tests (135 errors on release 1.5); the mutant cases
       tests/cases/early_*.sh
     - passing (R052)
   * - DR47
     - A third renumbering counter reset less than 520 cycles after the
       first (counter resets at 0, 90 and 180 cycles). For up to 520 cycles
       after the third, ``stage_lost`` holds in every entry whose fresh flag
       is clear, and the register table limits it neither to open entries
       nor to the stream's close. An entry freed from an ordinary window has
       its fresh flag clear. An accept 120 cycles after the third, for a
       crossing 160 before it, is absent and is set up in such an entry, so
       in its setup cycle the entry both closes and has ``stage_lost`` set.
       The table gives ``incomplete`` both "cleared at the entry's setup"
       and "set when the entry closes with ``stage_lost``" with no order
       between them. If the set wins, the lane sends code 11 and the frame
       shows the lane incomplete with no records instead of absent. A window
       far ahead, which closes late at its setup, is shown incomplete in the
       same way.
     - low
     - ``incomplete`` is set only when a pending or open entry closes through
       the stream stage, never under the setup enable, and the setup's clear
       takes precedence. The plan's register table states both.
     - ``+test=chains`` with accepts every 120 cycles through the 520 cycles
       after a third counter reset, absent and far-ahead ones among them, in
       entries freed by earlier windows, with each frame's absent, late and
       incomplete bits checked against the model; a bad-input case in
       ``tests/cases/`` in which the set wins at setup
     - passing (R052)
   * - DR48
     - The frozen check keeps the ports, pins, pin order and outline of
       release 1.5, but its pin comparison covers signal pins only and
       leaves out every power and ground pin. The block's supply pins are its
       24 ``VDD`` and 23 ``VSS`` TopMetal2 straps, which the chip's grid
       meets. Release 1.5's mask change list, which showed TopVia1, TopMetal1
       and TopMetal2 unchanged, left the tree with release 1.6. A release 1.6
       grid with its TopMetal2 straps moved by half a pitch (30 um) therefore
       passes ``make signoff`` with no change reported, while the chip's
       straps, laid out against release 1.5, no longer meet the block's. The
       start DEFs hold the supply pins, so nothing is missing but the
       comparison. (The lane's TopMetal1 supply pins are met only by the
       top, which is built again with them.)
     - medium
     - make supply-pins compares the supply pins of both levels with the
       frozen start and is one of the own checks.
     - make supply-pins in make signoff; the bad-input case
       tests/cases/supply_pins_moved.sh (one VDD strap moved by 30 um)
     - passing (R052)
   * - DR49
     - The interface's table of counter reset chains gives the row of a third
       counter reset less than 520 cycles after the one two before it to
       windows opened "before the middle one (and so before the first)". A
       window opened between the first and the middle one is not before the
       first, so read as written it falls under the row of two counter resets
       less than 520 cycles apart, which gives it the records of the
       crossings from the first to the second and no flag. With counter
       resets at 0, 100 and 200 cycles and an accept at 60 cycles for the
       current crossing, with ``WINDOW.offset`` 0 and length 1, the plan cuts
       the window within 3 cycles after the third and flags it incomplete
       with no records, while a bench written from the table expects the
       crossing's records and no flag.
     - low
     - The row covers every window opened before the middle one, before or
       after the first, and the text below it names both cases.
     - ``+test=chains`` with a window opened between the first and the
       middle counter reset
     - passing (R052)
   * - DR50
     - The pitch rests on the input of ``sg13g2_nand2_1`` (0.2418
       um\ :sup:`2`, about 240 um of 0.20 um wire at the kit's ratio of
       200), which is not the smallest spare input. ``A_N`` of
       ``sg13g2_nand2b_1`` has 0.1807 um\ :sup:`2` and the inputs of
       ``sg13g2_and2_1`` have 0.1924 um\ :sup:`2`, which allow about 181 and
       192 um. At the plan's routed factor of 1.3 a leg of 140 um into
       ``A_N`` is already 182 um. The reach is also counted to the island's
       centre, while a full island's ``nand2b_1`` cells stand 14 to 19 um and
       its ``and2_1`` cells 4 to 12 um from it. A leg 140 um from the centre that ends on the outer
       ``nand2b_1`` is 159 um long, about 206 um routed, a ratio of 228 on
       ``A_N``. One that ends on the outer ``and2_1`` is 152 um long, about
       197 um routed, a ratio of 205. No diode can be added in the metal
       layers. The two kinds are 246 of the lane's 600 spare gates and took
       41 of release 1.5's 84 cells.
     - high
     - Each island holds an antenna diode (sg13g2_antennanp) that a change
       can join to a long leg in the metal layers (the top's small islands
       between the strip pins have no room for one). The reach is still
       counted to the island's centre and not judged kind by kind.
     - ``make spare-report`` with each kind's reach measured to the cell and
       judged against its own gate area; the stricter antenna deck (``make
       antenna-strict``) on a spare probe whose legs are routed in detail
     - open in part: the diodes are in (R052); the reach by kind is not, and
       the probe's legs stand in the pending list
   * - DR51
     - The island script takes the macros with their halos, the keep-outs and
       the guards as obstacles, but not the placement blockage that release
       1.6 lays over the lane's side channels. The lane's settings still let
       small islands stand beside the macros and full islands for the window
       table stand there, and with the same script and settings R049 placed
       7 islands in the channels (2 full and 5 small, 59 gates and 2 flops).
       In release 1.6 such islands stand in rows that section Floorplan keeps
       free of cells, the legs of a change through them join the channels'
       vertical traffic, and the window table's full islands go to the east
       channel for stage registers that the blockage has moved out. Section
       Spare cells (the region table and The window table) still puts
       islands and the stage registers in the channels.
     - medium
     - The side channels' blockage is cut round the islands that stand in it,
       so that they are legal and no other cell enters the channels (run
       R051).
     - check_placement of the placement stage, which failed on the islands
       under the whole blockage (R051); make spare-report
     - passing (R052)
   * - DR52
     - The two halves of release 1.6's lane layout were never built together.
       R049's islands were built on commit 5e7a089 without the side-channel
       blockage, the sampler columns and branch and the over-constraint, and
       R050's changes on the same commit with release 1.4's island settings
       (25 islands). The plan's figures of release 1.6 (48 islands, the
       farthest cell at 135.6 um, 57.3% with spares, the window table's
       kinds, the probe's +0.243 ns) and R050's (spread 0.087 to 0.105 ns,
       window selector at 1.133 ns, 37 of its registers beyond 140 um)
       therefore describe two different layouts. R049 also places the lane
       at draw 4 (``place_seed``), because the default draw left a track
       over in the east channel, but no such setting is in the flow
       settings, the placement stage or the Makefile. The tree therefore
       places the lane at the draw that R049 saw fail.
     - medium
     - Both levels were built together from the tree that holds both changes
       (R051), and the release run R052 takes its figures from one build. The
       lane is placed at the default draw, which routes with the blockage.
     - a build of both levels to GDS from that tree, with the route stage's
       global route, ``make spare-report``, ``make sampling-spread``, ``make
       window-slack`` and ``make check-floorplan`` on it
     - passing (R051, R052)
   * - DR53
     - The floorplan check takes the lane's free area as the core less the
       macros and their halos. It leaves out the 55,453 um\ :sup:`2` of rows
       under the side channels' blockage and passes release 1.6's lane at
       55.9%, and at 57.3% with spares, within its tolerance of 2 points. On
       the rows that can take cells the scan netlist starts at 360,948 /
       589,995 = 61.2%, and at 62.6% with the spares' 8,666 um\ :sup:`2`,
       both outside that tolerance and above the specification's 56%. The
       outline is frozen, and the netlist alone needs 644,550 of the 645,448
       um\ :sup:`2` of free rows at 56%, which leaves 898 um\ :sup:`2` for a
       blockage and none for the spares.
     - medium
     - The check subtracts placement blockages from the free area as it does
       halos, with and without spares. Within the frozen outline 56% leaves
       no room for the blockage, so either the window selector's cells are
       kept out of the channels by a region of their own, which takes no
       rows from the other cells, or the start utilization is listed among
       the pending misses with its figure, and the plan says which.
     - ``make check-floorplan`` on the lane's placement, with a bad-input
       case in which a blockage takes rows from the free area
     - open: 56.3% of the core less macros and halos, 61.6% of the rows open
       to cells (R052); listed among the known limitations
   * - DR54
     - The route stage aims its decap cells at half of the free row area
       counted over every row of the lane, so the rows under the side
       channels' blockage count too. Their 55,453 um\ :sup:`2` add 27,727
       um\ :sup:`2` of ``sg13g2_decap_8`` to the target, about 2,180 cells
       and 77.5 pF, for rows that no cell may use. Either the decap cells
       stand in the channels, against section Floorplan, or the open rows
       take them. With a free area F in the open rows the decap then takes
       (F + 55,453) / 2F of it, two thirds where 170,000 um\ :sup:`2` is
       free, and less than half is left for the ECO stage and later changes.
     - low
     - The target is taken over the rows outside placement blockages, so that
       it stays half of the free area that cells can use.
     - the route stage's decap figures, with the spare report or the
       floorplan check failing on a decap cell inside a placement blockage
     - open: listed among the known limitations
   * - DR55
     - Section Spare cells says that a change through one spare at the
       greatest distance needs about 0.55 ns of setup slack, while the
       timing budget, the repair's over-constraint and ``make window-slack``
       keep 0.5 ns. The cost was measured for ``buf_2`` and ``nand2_1``
       spares only (0.45 and 0.49 ns at 138 um), not for ``and2_1``,
       ``a21o_1`` and ``nand2b_1``, which carried 52 of release 1.5's 84
       cells. A stream match register at +0.52 ns passes the check and is
       then 0.03 ns short of the plan's own figure.
     - low
     - The cost is measured at the reach for every logic kind of the
       islands, and the largest, with its margin, is the one figure used by
       the budget table, the over-constraint and the check.
     - ``make spare-probe`` with one spare of each kind at the reach; ``make
       window-slack``
     - open: listed among the known limitations
   * - DR56
     - The top keeps a smaller island mix because one build with the lane's
       mix stopped in the clock tree stage, with the ``clk_ro`` tree 0.269 ns
       late in shift and no delay cell in front of its mux to take out. One
       build was made with each mix, so the mix changed the placement's draw
       and not the cause. The shift balance adds delay cells in front of an
       early tree and takes its own out of a late one, but never delays the
       largest tree. Any top placement that leaves a smaller tree more than
       about 0.11 ns late with no delay cell of its own stops the block's
       build, the build of DR52 included.
     - medium
     - The balance delays the largest tree when a late tree has no delay
       cell left, and the top takes the island mix that its changes need,
       with the reason in the plan.
     - the top's clock tree stage on three placement draws with the lane's
       island mix; a bad-input case in which the ``clk_ro`` tree is late
       with no delay cell in front of its mux
     - open: the release build's clock tree stage passed with the top's mix
       (R052); listed among the known limitations
   * - DR57
     - A window opened between the first and the middle counter reset whose
       accept comes 3 cycles before the third, with the middle 1 to 3 cycles
       before it, enters the table pending in the cycle of the third. The
       third's own cut (``lost_start``) sets its ``stage_lost``, and then
       clears its fresh flag, so in the first cycle of the cut the window
       looked like one opened before the first: ``stage_keep`` (or, with the
       third 519 cycles after the first, ``older_due``) took its flag away,
       and the frame showed the lane late instead of incomplete, with bit 1
       of ``LANE_STATUS`` not set (48 of 108 windows of the review's test).
     - high
     - A window whose ``stage_lost`` is already set in the first cycle of
       the cut keeps its flag: ``stage_keep`` is NOT (``start_previous`` and
       (past or ``older_due``) and not fresh and not ``stage_lost``), and the
       lost cut no longer reads ``older_due``.
     - the bench's ``pending_cut`` (thirds 300, 400 and 519 cycles after the
       first, the middle 1 to 3 before it, and a fourth back to back) and
       ``reset_pairs``; a bad-input case without the ``stage_lost`` term
     - closed: ``pending_cut`` passes on the patched RTL (R055)
   * - DR58
     - The keep registers did not meet setup together with the clock rules
       in the first layouts: one met setup only with new sinks whose clock
       slew (459 ps) and skew (0.70 ns) broke the sign-off's bars, with a
       register stitched beside an earlier leaf (hold in ``shift``
       -0.425 ns) and ``start_previous`` at fanout 11.
     - high
     - Late registers take the latest leaf within 60 um and stay on the side
       of the macros of their late inputs, the others the nearest leaf; a
       new register joins a chain on its own leaf where one is near;
       ``start_previous`` and ``older_due`` reach their new loads through
       spare buffers; inverters and buffers of the new logic take their own
       kind, and legs that a gate of drive 1 drives weigh twice.
     - the sign-off's slack, clocks and electrical checks in both modes on
       the ECO's lane
     - closed: the release run's sign-off passes them (setup +0.492 ns, hold
       +0.093 ns, R056); the flow's timer keeps +0.075 ns at a keep register
   * - DR59
     - The top's frozen table starts from the DEF of the outline, rows,
       macros and pins and checks outline, pins and the lanes' and SRAMs'
       places, but its reason claimed that the top's own layout is release
       1.6's, which it does not check.
     - medium
     - The reason states what the table holds. The hand-off's mask change
       list of the block compares its GDS with release 1.6's layer by layer
       and names the layers that differ, which holds the top's own shapes.
     - ``make handoff`` (mask change list of ``hre_top``)
     - closed with the release run
   * - DR60
     - The lane's frozen ``layers`` left out Metal1, which the change's own
       wires do not use.
     - low
     - None: with Metal1 listed the frozen check failed on 204 changes, each
       the landing on Metal1 of a new Via1 at a spare's or a lane cell's pin
       (run R056), so Metal1 is a mask of the change. ``layers`` lists the
       top metals and their vias, which the change leaves as they are.
     - the sign-off's frozen check of ``hre_lane_eco``
     - closed with no change
   * - DR61
     - In one layout a new register took a leaf of the sampler's rising-edge
       branch, which moved the sampling spread from 0.017 to 0.050 ns at the
       fast corner (within 0.4 ns).
     - low
     - The sampler's leaves are left out of the new registers' clock choice.
     - ``make sampling-spread`` on the ECO's lane
     - closed with the release run
   * - DR62
     - A write to ``LANE_STATUS`` that ``rst_cfg_n`` cuts after it has been
       passed to the ``clk_lhc`` side takes effect (section Resets), while
       the paragraph on bit 1 said that ``rst_cfg_n`` leaves the bit.
     - low
     - The paragraph states that such a write clears the bit.
     - the bench's ``incomplete_status``
     - closed in the interface
   * - DR63
     - A lane that is stopping can still close the windows of accepts that
       no longer take it, with the incomplete flag, so bit 1 reads 1 while no
       frame shows the lane incomplete.
     - low
     - The interface states that such a close sets the bit.
     - by reading; not tested
     - closed in the interface
   * - DR64
     - "A read in the first cycle after the reset" cannot be placed at the
       pins, since the slave accepts no request during the reset or its
       release.
     - low
     - The interface names the first read that the slave accepts after the
       release.
     - the bench's ``incomplete_status``
     - closed in the interface
   * - DR65
     - The integration notes gave release 1.6's chain lengths (1,933 and
       1,934 in the lane) and flop counts, while the ECO's lane has ten more
       flops in its chains.
     - low
     - The integration notes take the chain lengths and flop counts of the
       ECO's lane.
     - ``make scan-shift`` on the netlists that ship
     - closed with the release run
   * - DR66
     - The new logic reads the entries' past and in-range terms at the
       gates that compute them, most of drive 1, with legs of up to 280 um
       to the islands, so seven of the window selector's stage registers
       fall under the 0.5 ns margin that release 1.6 kept for a spare stage
       (worst 0.211 ns, ``stage_in_range[4]``), and the eight new keep
       registers, which the check's groups do not name, hold 0.075 to
       0.645 ns.
     - medium
     - Found by ``make window-slack`` on the release run's layouts. Taps
       through spares beside the drivers (the ECO stage's ``ECO_TAP_*``)
       lifted the worst to 0.470 ns but routed 302 to 304 nets again
       against the goal of 300 and left a keep register negative in the
       flow's timer, so the release keeps its mapping. A further metal
       change needs free buffers within a few tens of um of the match
       stage's gates; a respin gives those terms drivers of drive 2.
     - ``make window-slack``, ``make eco-stage-slack`` (R058)
     - closed by release 1.8, which synthesizes the change: stream match
       1.046 ns (R061)
   * - DR67
     - The coincidence pipeline wrote entry ((m - ``COIN_LATENCY``) mod 3564)
       mod 256 in every crossing, a result or none, and kept no record of an
       entry's crossing or numbering. A smaller ``COIN_LATENCY`` skipped
       entries, which kept results 256 or more crossings old, also of an older
       numbering (``COIN_LATENCY`` 61, results in 540 to 599, counter resets at
       589 and 300 cycles later, ``COIN_LATENCY`` 22, an accept in 350 for 243
       read 0xA0000230 as valid); a larger one wrote "no result" over entries
       still readable (results in 16 to 55 at 0, 50 from crossing 62, an
       accept in 76 for 16 came out invalid).
     - high
     - Only results are written; each crossing clears the entry 16 crossings
       ahead of the count; each entry keeps its numbering modulo 4, and a
       read takes only an entry of its accept's numbering (DR74). The
       interface states that the later of two results is read.
     - the bench's ``coin_latency``
     - closed
   * - DR68
     - A window 1,781 crossings behind its accept, after the lane's mark,
       was flagged late instead of absent when the accept came in phase 1 or
       2 (WINDOW offset 0, length 1, an accept in crossing 374 for 2157): the
       absent test took the age from the lane's count, which reads a crossing
       on, without the correction that the far-ahead test applies.
     - medium
     - The absent test's half-orbit bound adds the same correction.
     - the bench's ``absent_bound``
     - closed
   * - DR69
     - ``rst_ro_n`` asserted 0 to 2 ``clk_ro`` cycles after the last word of a
       frame counted that frame as discarded: the reset cleared the read
       side's finished-frame count at once, and the write side held the count
       last seen while the read side was armed, whose crossing is shorter
       than the count's; at k = 0 no write-side edge saw the count step.
     - medium
     - The finished-frame count keeps its value through ``rst_ro_n`` until
       the read side sees the write side's flush level low (DR75), steps from
       a flop of its own (DR78), and the write side takes it after seven
       cycles of its flush.
     - the bench's ``ro_reset_lost``
     - closed
   * - DR70
     - ``rst_lhc_n`` alone, asserted between ``clk_cfg`` edges while
       ``s_axi_awvalid`` and ``s_axi_wvalid`` (or ``s_axi_arvalid``) were high,
       left the readies high for two edges, and the request was taken and
       answered SLVERR: the slave's view of the ``clk_lhc`` side passed a
       synchronizer that only ``rst_cfg_n`` cleared.
     - high
     - A synchronizer on ``clk_cfg`` asserted at once by either reset
       (``u_axi_reset``) clears that view.
     - the bench's ``axi_lhc_reset``
     - closed
   * - DR71
     - ``rst_lhc_n`` and ``rst_cfg_n`` asserted together 7.0 ns into a high
       phase of ``clk_cfg_out`` ended it at once (7.0 ns against 8.3167), and
       earlier in the phase down to zero width: the divider was cleared at
       once and only its release was retimed.
     - high
     - The divider has no reset; it stops one ``clk_lhc`` stage after its
       synchronizer, on an edge, so no high phase is cut. The restart moves
       one edge later, which the interface states.
     - the bench's ``divider_reset``
     - closed
   * - DR72
     - ``rst_lhc_n`` cleared the builder's write enable, address and data to
       the derandomizer at once while ``clk_lhc`` ran, so an assertion inside
       the setup and hold window of a write edge could write a word of the
       committed frame that the read side was still sending.
     - medium
     - The enable keeps its asynchronous clear, and the address and data have
       no reset and load only with a write, so an edge that the assertion
       meets writes the builder's own uncommitted word or nothing (DR76). The
       ring, record store and coincidence pipeline keep their controls'
       asynchronous clear, since every word that they hold is dead after the
       reset.
     - the bench's ``derand_write`` (the macros' address and data pins change
       only on their clock's rising edges, and the enable rises only there)
     - closed
   * - DR73
     - The ring's latency assertion stopped simulations on legal input (the
       first counter reset after a reset from some start states, a second
       reset, a rejoin after a lane stop, a stop request held through
       ``rst_lhc_n``, counter resets in and just after the reset), because it
       compared writes with phase-0 edges of another numbering.
     - medium
     - The assertion compares each first slot with the sampling count 10
       cycles before the write, entering the two phases that a counter
       reset's load skips, from the first load after each reset.
     - the bench's ``ring_latency``; the case ``ring_latency_late`` must
       fail it
     - closed; the test fails on release 1.7's RTL with lane 2 stopped
       through a ``rst_lhc_n`` and joined after it (R062)
   * - DR74
     - Two renumbering counter resets in consecutive cycles, the first in the
       cycle of an accept for a crossing with a stored result (COIN_LATENCY
       5, a result in crossing 105, an accept in crossing 160 for 100): the
       second cleared the entries of the accept's numbering, one bit of
       parity back, before its queued read issued, so the frame came out
       invalid where release 1.7 was right.
     - high
     - The numbering is kept modulo 4 in each entry and each queued read,
       and a counter reset clears only the entries of the numbering three
       back.
     - the review's probe; the bench's ``coin_latency``
     - closed
   * - DR75
     - The read side took the committed-frame count at zero as the write
       side's leaving its flush, but the 10-bit count is zero after every
       1,024 commits: with 4 frames held past the wrap and a frame open,
       ``rst_ro_n`` raised ``LOST_COUNT`` by 1 where 5 frames were discarded.
     - medium
     - The write side holds a flush level until it has counted, crossed by a
       synchronizer that resets to 1, and the read side clears its count and
       arms only once it sees the level low.
     - the review's probe
     - closed
   * - DR76
     - Clearing the builder's write enable, address and data on the edge
       after ``rst_lhc_n`` left their D inputs, which the reset clears at
       once, to an edge inside the assertion's window, where each flop could
       keep its old or take its cleared value: enable 1 with an address of
       mixed bits, inside the frame being sent.
     - medium
     - The enable clears at once; the address and data hold and load only
       with a write.
     - the bench's ``derand_write``
     - closed
   * - DR77
     - With two stages between the divider's synchronizer and the divider,
       an assertion of both resets in a high phase of ``clk_cfg_out`` let one
       more whole pulse through after it (a rise 8.4 to 16.5 ns after the
       assertion), where the interface asks that it then stays low.
     - medium
     - One stage, which has a whole cycle to settle. An assertion in a low
       phase can still be followed by one whole pulse, and the interface says
       so.
     - the bench's ``divider_reset``
     - closed
   * - DR78
     - The finished-frame count, without reset, stepped by a term that
       ``rst_ro_n`` clears at once, so an assertion on the edge of a frame's
       last word could catch a carry through the count half taken, and up to
       255 frames would be counted wrong.
     - low
     - The step passes a one-bit flop without reset, and the count steps from
       it.
     - by reasoning; the bench's ``ro_reset_lost`` for the count's function
     - closed
   * - DR79
     - The AXI readies fall at the assertion of ``rst_lhc_n``, between
       ``clk_cfg`` edges. An assertion inside the setup window of an edge can
       let the master see a handshake that the slave does not take, and the
       master then waits for a response until ``rst_cfg_n``.
     - low
     - None in this release: every asynchronous reset's assertion at a port
       has this window, ``rst_cfg_n``'s own included, and the interface
       promises that no request is taken from the assertion. A slave that
       drops its readies on a ``clk_cfg`` edge would take requests after the
       assertion.
     - by reasoning
     - open, accepted
   * - DR80
     - A read queued from the numbering before a counter reset can find its
       SRAM word written by a result of the new numbering when it issues
       after the first write cycle of crossing 0 (more than two reads
       queued), and its frame then shows the coincidence-invalid flag, since
       the entry's numbering no longer matches.
     - low
     - Mended with DR81 in release 1.9: entries follow a crossing count that
       counter resets do not reset, so no result of the new numbering lands
       on the entry of a crossing before it that a queued read takes.
     - by reasoning; the bench's ``coin_queue``
     - closed
   * - DR81
     - Six accepts in consecutive cycles (phases 0 to 2 of crossings 294 and
       295, ``COIN_LATENCY`` 0), the sixth for crossing 256, and a
       renumbering counter reset in phase 0 of crossing 296: the sixth read
       issued after the write of crossing 0 of the new numbering to entry 0,
       and its frame came out with word 0 and the invalid flag where the
       result of crossing 256 was due. Any write between the end of an
       accept's crossing and the issue of its queued read had the same
       effect, also a second result for the crossing after a raised
       ``COIN_LATENCY``, and three renumbering counter resets cleared the
       entries of a read still queued. Each case needs accepts closer than
       the one per crossing that the interface allows for ``acc_strobe``
       (Block ports); with accepts as the interface allows, release 1.8
       gives the interface's outcome.
     - high
     - Entries follow a crossing count that counter resets do not reset, and
       the entry 16 ahead is cleared at the end of every crossing. In the
       cycle before each write cycle, the entry about to be written is read
       once for every queued read of an ended crossing that takes it, and
       those reads are answered from a copy kept in the queue.
     - the bench's ``coin_queue``, which fails on release 1.8's RTL
       (``make release-1.8-tests``); simulation assertions that no entry is
       written or cleared under a queued read without a copy
     - closed

R057: the lane's surviving mutants 18, 28, 31 and 104
=====================================================

Release 1.6's lane sign-off left mutants 18, 19, 28, 31 and 104 alive, four of
them judged "not visible at the pins" without proof. The lane's bench and
mutants checks were run again on release 1.6's RTL (``signoff run
signoff/hre_lane.toml --only bench,mutants``: bench 15 of 15 in 394 s,
mutants 1,077 s), which drew the same mutants with the same numbers:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Answer
   * - 18
     - ``u_sampler.g_strip[38].u_sync.rise_meta`` is never reset
     - seen only within the interface's allowance at the release; listed
   * - 19
     - ``g_strip[29].u_strip.rate_enable``: the saturation compare stuck at 1
     - not addressed here; ``make rate-saturation`` reads the saturation,
       but no sign-off bench run does, so it stays a survivor
   * - 28
     - ``u_window.g_entry[3].absent`` is never reset
     - proof ``window_absent``
   * - 31
     - ``u_selector.g_map[3].group_hit`` is never reset
     - proofs ``selector_map``, ``ring_slot`` and ``window_stream``
   * - 104
     - ``u_sampler.g_strip[26].u_sync.fall_meta`` is never reset
     - proof ``sync_fall_meta``

Proofs
------

``make mutant-proofs`` runs each proof from the repository's RTL
(``tests/proofs/``): a miter of the mutated module and the original with
shared inputs, the pin reset held for at least 16 edges of ``clk_lhc`` at the
start (the specification's minimum), the lane's reset taken from the top's
release flop, the mutated register free at the start and every other register
at zero, which is safe because every one of them is reset from the first
step. ``make mutant-proof-controls`` runs a control of each, which must fail
with a trace; a time-out, an error or an undecided induction fails either
target. Their figures:

.. list-table::
   :header-rows: 1

   * - Proof
     - Mutant
     - Claim
     - Engine
     - Verdict
     - Control
   * - ``sync_fall_meta``
     - 104
     - both synchronizer outputs agree at every step
     - abc scorr, pdr
     - PASS, under 1 s
     - data input inverted: FAIL at step 39; mutant 18 in its place: FAIL at
       step 39
   * - ``window_absent``
     - 28
     - every output of the window selector agrees, ``frag_flags`` when
       ``frag_ready`` is high in its cycle or the one before
     - abc scorr, pdr
     - PASS, 7 s
     - data input inverted: FAIL at step 51; flags compared at every cycle:
       FAIL at step 45
   * - ``selector_map``, settle
     - 31
     - after a 16-edge reset the overflow always agrees and the whole
       selector agrees 7 cycles after the release
     - smtbmc z3, 58 steps
     - PASS, 369 s
     - hit map inverted: FAIL at step 51; 13-edge reset: FAIL at step 45
   * - ``selector_map``, hold
     - 31
     - from any common state the two selectors stay equal
     - smtbmc z3, induction
     - PASS, 24 s
     -
   * - ``ring_slot``
     - 31
     - the ring's stream agrees from lane cycle 519 when records differed
       only before cycle 7
     - smtbmc z3, induction
     - PASS, 4 s
     - another counter reset: FAIL at step 39
   * - ``window_stream``
     - 31
     - the window selector's outputs do not depend on the stream's hit fields
       before cycle 519
     - smtbmc z3, induction
     - PASS, 618 s
     - windows that do not wait for the mark: FAIL at step 51

``make mutant-proofs`` and ``make mutant-proof-controls`` were run again on
the working tree at df31479, beside the release run R056 on a loaded machine:
every proof passed (in 0, 7, 489, 28, 8 and 678 s) and each of the eight
controls failed as it must (``sync_fall_meta`` control and control_rise,
``window_absent`` control and lane_pins, ``selector_map`` control and
short_reset, ``ring_slot`` control_bcr, ``window_stream`` control).

What the proofs leave out
-------------------------

- Mutant 28 can be seen at the lane's own pins: ``frag_flags`` shows the
  unreset flag while ``frag_ready`` is low, after three fragments are taken
  from an empty table (the ``lane_pins`` control proves that). It cannot be
  seen at the block's pins because the top's builder reads the flags only
  in the cycle after it sees ``frag_ready`` high, which was read from
  ``top_builder.sv`` and not proved.
- Mutant 31 rests on three proofs joined by an argument in
  ``tests/proofs/README.rst``, not by a tool. A reset of 16 edges stands for
  longer ones, since a longer reset ends with the same 16 edges; the lane's
  clock gate is held open in three of the models; the ring's memory is one
  tracked word; the record store writes data only with ``store_write``,
  read from ``lane_buffer.sv``. A search of 1,080 steps (abc bmc3) for a
  trace in which the stream itself differs was stopped at step 250 after 16
  minutes with no result.
- Mutant 104 cannot be seen only because the lane's reset is released just
  after a rising edge, which the model takes from the top's release flop.
- Mutant 18 can be seen: a strip held high through the reset and dropped
  0.1 ns after the third ``clk_lhc`` edge after the pin release, the last
  edge at which the lanes are still in reset, counts one rising edge in
  ``RATE`` with the mutant and none without it. The interface allows one
  edge more or fewer for a strip that changes in the first cycle after the
  release, and the same test one edge earlier or later kills nothing or
  fails the original RTL, so such a bench test holds the design to more than
  the interface. It is not in the bench, and the mutant stays listed.

Release 1.7's lane
------------------

The ECO configuration's mutants check draws its own mutants from the patched
RTL. In run R056 it caught 27 of 30 (90%, 2 proved equivalent, 2 set aside by
rule) and 19 of 20 of the control mutants (95%). Its survivors are four of
the five above under other numbers: 19 (release 1.6's 18), 20 (19), 31 (28,
proved) and, among the control mutants, 104 (104, proved).

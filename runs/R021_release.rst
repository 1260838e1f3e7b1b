R021: release 1.0 at a56cec0
============================

CI on commit 0fe0241, which recorded the release runs of R020, failed in its
early sign-off of the placed lane:

::

    fail input_delay/shift: 48 inputs have no set_input_delay: strip[0], strip[10], strip[11], strip[12], strip[13] and 43 more
    fail paths: 2 of 10 exceptions match no path in any mode: set_max_delay at constraints/hre_lane_shift.sdc:46, set_false_path at constraints/hre_lane_shift.sdc:48

The lane's shift SDC had taken the scan flops' clock to D arc out at 6545fc4
(R015). The strip ports drive only the data pins of the samplers' first
stages, so before routing adds the edge diodes the strips' bound and hold
false path in shift matched no path, and the strips had no input delay in that
mode. Once routed, the diodes gave those exceptions an end, which is why the
whole runs R018 and R020 passed. The exception had served the top, whose
shift-mode hold cells it removed; the lane's hold cells all sit at SRAM inputs
(R012), and its layout is the same with and without it. Commit a56cec0 takes
it out of the lane's shift SDC and keeps it in the top's. Both early checks
then pass.

The release sequence was made again at a56cec0, in a clean clone with an
empty build folder, one step after another:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``make signoff THREADS=6 SIGNOFF_CORES=6``
     - 33 min 1 s
     - exit 0, both levels ``SIGNOFF PASS``, every own check passing
   * - ``make handoff THREADS=8``
     - 21 s
     - 24 read-back lines passed, 0 failed
   * - ``signoff run signoff/hre_lane.toml --release -j 8``
     - 6 min 39 s
     - ``SIGNOFF PASS``
   * - ``signoff run signoff/hre_top.toml --release -j 8``
     - 10 min 0 s
     - ``SIGNOFF PASS``

::

    SIGNOFF PASS hre_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS hre_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    24 passed, 0 failed
    SIGNOFF PASS hre_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hre_top: 31 passed; not applicable: frozen, rebuilt, faults

The final DEF of both levels is the same as in R018, so every layout figure of
R018 and R019 holds for the release. The lane's recorded figures changed where
the exception did (9 exceptions, 576 excepted and 19,322 timed end points,
against 10, 384 and 15,555), so ``make signoff`` rewrote those lines of
``runs/signoff.csv``, and the release runs compared against the rewritten
file, which the next commit holds. For that reason ``MANIFEST.txt`` of the
hand-off views says that one path of the tree differed from the commit:
``runs/signoff.csv``.

``make ci`` (``.ci/run``) passed on a clean clone of a56cec0 with an empty
``HOME`` in 16 min, run beside the sign-off above.

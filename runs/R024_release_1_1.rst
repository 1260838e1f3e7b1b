R024: release 1.1 at b0f91e7
============================

The release sequence was run at b0f91e7 in a clean clone with an empty build
folder, placed where the sign-off's lock check finds the locked files, one
step after another:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``make signoff THREADS=8 SIGNOFF_CORES=8``
     - 30 min 33 s
     - exit 0, both levels ``SIGNOFF PASS``, every own check passing
   * - ``make handoff THREADS=8``
     - 27 s
     - 24 read-back lines passed, 0 failed
   * - ``signoff run signoff/hre_lane.toml --release -j 8``
     - 7 min 38 s
     - ``SIGNOFF PASS``
   * - ``signoff run signoff/hre_top.toml --release -j 8``
     - 11 min 5 s
     - ``SIGNOFF PASS``

::

    SIGNOFF PASS hre_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS hre_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    24 passed, 0 failed
    SIGNOFF PASS hre_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hre_top: 31 passed; not applicable: frozen, rebuilt, faults

Commit b0f91e7 differs from 156b5aa, the commit of R023, only in documents,
run records and ``scripts/congestion_summary.py``, which the build does not
read. The final DEF of both levels is byte for byte that of R023, and the
figures that ``make signoff`` recorded in ``runs/signoff.csv`` equal those of
R023, so every figure of R023 holds for the release. The recorded file
changed from release 1.0's figures, so ``MANIFEST.txt`` of the hand-off views
says that one path of the tree differed from the commit (``runs/signoff.csv``),
and the next commit holds the file.

The lock check, not applicable in the clone of R023, passed here for both
levels.

CI
--

``.ci/run`` from a clean clone of 304795e, the commit that recorded these
runs, with an empty ``HOME``, failed after 12 min 33 s in the checks of the
placed lane:

::

    FAIL supply_pins: 164 open, such as _26457__0/VDD, _26457__0/VSS, _26457__1/VDD, _26457__1/VSS, _26457__2/VDD

The 82 tie cells that placement makes for the SRAMs' constant pins (R022) got
their supply pins only at the routing stage, which connects every cell again,
so the final layouts and the sign-off were right, and the placed lane that CI
checks was not. Commit e990e96 connects them where they are made. Because
that changes a flow script, release 1.1 was made again at that commit (R025).

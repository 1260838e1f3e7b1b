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

R025: release 1.1 at 9f093be
============================

After the supply fix of the tie cells (e990e96, R024), the release sequence
was run again at 9f093be in a clean clone with an empty build folder, placed
where the sign-off's lock check finds the locked files, one step after
another:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``make signoff THREADS=8 SIGNOFF_CORES=8``
     - 30 min 19 s
     - exit 0, both levels ``SIGNOFF PASS``, every own check passing
   * - ``make handoff THREADS=8``
     - 28 s
     - 24 read-back lines passed, 0 failed; ``MANIFEST.txt``: tree clean
   * - ``signoff run signoff/hre_lane.toml --release -j 8``
     - 7 min 30 s
     - ``SIGNOFF PASS``
   * - ``signoff run signoff/hre_top.toml --release -j 8``
     - 11 min 15 s
     - ``SIGNOFF PASS``

::

    SIGNOFF PASS hre_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS hre_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    24 passed, 0 failed
    SIGNOFF PASS hre_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hre_top: 31 passed; not applicable: frozen, rebuilt, faults

The final DEF of both levels is byte for byte that of R023 and R024, and the
figures that ``make signoff`` recorded equal those in ``runs/signoff.csv``,
so the tree stayed clean and every figure of R023 holds for the release.

CI (``.ci/run`` with an empty ``HOME``, from a clean clone) then failed at
9f093be on one bad-input case of the project's own checks, which still
expected the 49.76 um channel that moving lane 3 by 20 um gave with release
1.0's 29.76 um channels:

::

    FAIL tests/cases/check_channels_wide.sh
    18 passed, 1 failed

With 14.88 um channels the same move gives 34.88 um, which the check fails as
it should. Commit 35c65f6 corrects the expected figure; it changes no file
that ``make signoff`` reads, so release 1.1 is commit 35c65f6, and the runs
above stand for it. CI from a clean clone of 35c65f6 passed in 25 min 27 s
(``.ci/run`` with an empty ``HOME``, 4 threads, beside the release runs of
the top for its first minutes).

R020: release 1.0
=================

Commit daa1584, the release commit, in a clean clone with an empty build
folder, one step after another:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``make signoff THREADS=8 SIGNOFF_CORES=8``
     - 34 min 26 s
     - exit 0, both levels ``SIGNOFF PASS``, every own check passing
   * - ``make handoff THREADS=8``
     - 32 s
     - 24 read-back lines passed, 0 failed, ``MANIFEST.txt`` with the tree
       clean at daa1584
   * - ``signoff run signoff/hre_lane.toml --release -j 8``
     - 8 min 27 s
     - ``SIGNOFF PASS``
   * - ``signoff run signoff/hre_top.toml --release -j 8``
     - 11 min 34 s
     - ``SIGNOFF PASS``

::

    SIGNOFF PASS hre_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS hre_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    24 passed, 0 failed
    SIGNOFF PASS hre_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hre_top: 31 passed; not applicable: frozen, rebuilt, faults

The layouts are those of R018: the final DEF of the block came out with the
same checksum, and the figures that ``make signoff`` recorded left
``runs/signoff.csv`` unchanged, so the working tree stayed clean through the
whole sequence. The release runs add the record check, which compares each
level's figures with those recorded in ``runs/signoff.csv``, and passed it.

Not checked here: the hand-off views against a chip-level flow, which Hit
readout engine integration notes, section Hand-off views, describes.

CI failed on the commit that followed, in the lane's early check, and the
release was made again at a56cec0 (R021).

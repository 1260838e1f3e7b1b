R056: release 1.7 from a clean clone
====================================

A clean clone of commit 243f8aa ran ``make signoff THREADS=8
SIGNOFF_CORES=8``, then ``make handoff`` beside ``signoff run
signoff/NAME.toml --release`` for both ECO configurations. The clone built
release 1.6's two levels from their sources to GDS, made the patched RTL and
testbench, synthesized the patched lane afresh, ran the ECO stage on release
1.6's final lane, wrote the new lane's views and the block's GDS, signed off
release 1.7, ran the own checks on its layouts and signed off release 1.6's
configurations again.

Sign-off
--------

::

    SIGNOFF PASS hre_lane_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS hre_top_eco: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS hre_lane: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS hre_top: 32 passed; not applicable: rebuilt, faults

The whole ``make signoff`` took 7,635 s and ended with exit 2: every check
passed but the own check ``make window-slack`` (below).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``hre_lane_eco``
     - ``hre_top_eco``
   * - setup slack, slow corner (ns)
     - +0.492 (``u_ring.data[0]``)
     - +0.453
   * - hold slack, fast corner (ns)
     - +0.093
     - +0.121
   * - power, typical corner, bench workload (mW)
     - 8.76
     - 48.35
   * - static IR drop
     - 0.041%
     - 0.120%
   * - coverage, lines and branches
     - 100%, 100%
     - 99.1%, 98.7%
   * - mutants, of 30 and of 20 in control
     - 90% (27), 95% (19)
     - 86.7% (26), 80% (16)
   * - frozen check
     - ports, pins, pin order, outline, placement, base layers, TopVia1,
       TopMetal1, TopVia2, TopMetal2: 0 changes
     - ports, pins, pin order, outline, placement: 0 changes
   * - goals
     - cells added, removed, resized, moved 0; nets routed again 290 (at
       most 300); die area
     - bench rate, die area and aspect, power

The lane's surviving mutants are 19 (``rise_meta`` of strip 38 never reset),
20 (the rate compare of strip 29 stuck at 1), 31 (``g_entry[3].absent``
never reset) and, in control, 104 (``fall_meta`` of strip 26 never reset);
see R057. The block's are 16, 17, 19 and 25, and in control 92, 94, 105 and
109 (the derandomizer's synchronizers, the readout reset's first stage, the
lanes' ``stage_fresh``, ``dead``, ``write_pointer``, the rate compare and
``stage_enable``).

The power check's SRAM figures were read again for the ``tool:`` row: the
lane's ring reads 0.715 mW (``build/signoff/hre_lane_eco/power/instances.tsv``)
where its 4,170 writes and 7,296 reads give 2.439 mW (``make sram-power``).

Own checks
----------

::

    PASS flat timing (func and shift, slow and fast)
    clk_lhc setup 0.075 (slow), hold 0.092 (fast); clk_scan hold 0.092, output hold 0.241 (fast)
    recovery 0.715 / removal 0.947 (slow), 2.675 / 0.328 (fast)
    PASS clk_lhc: insertion 3.044 ns (at most 5.1), skew 0.283 ns (at most 0.7)
    PASS clk_ro: insertion 1.338 ns (at most 2.7), skew 0.047 ns (at most 0.5)
    sampling spread, slow: 0.115 0.119 0.118 0.121; fast: 0.024 0.023 0.023 0.023
    u_lane0  stream_match         75     5      0.211       7  u_lane0/u_window.stage_in_range[4]$_DFF_PN0_/D
    FAIL window selector setup slack at the slow corner: 4 groups under 0.5 ns or unread
    PASS reset release (3,878 ends a lane)
    pass  utilization of the free area 0.563 within 0.56 +-0.02; with spares 0.575
    pass  channel u_lane0 to u_lane1 14.88 um within 0 to 30.0 um
    PASS supply pins of build/hre_lane_eco/final.def against signoff/start/hre_lane.def
    PASS supply pins of build/hre_top_eco/final.def against signoff/start/hre_top.def
    spare report: pass (lane: 117 used in 22 of 42 islands, 255 legs; top: 56 islands)
    PASS TM2.bR
    RESET CHECK PASS
    LATENCY worst 95.534 ns, 11.49 cycles, bound 99.8 ns (12 cycles)
    RING STALE PASS (RTL and lane netlist)
    PASS scan shift: 12 chains shift their pattern through
    stop-restart: 0 of 5 seeds failed on the RTL, 0 of 5 on the final netlists
    sync delay: 0 of 3 seeds failed
    rate saturation: BENCH PASS
    chains, incomplete, chain join, early crossings, closing slot, incomplete status,
      pending cut, reset pairs: BENCH PASS on the RTL and the final netlists
    PASS sram power: block 58.50 mW (check 48.35 mW) <= 120 mW

The new tests on the final netlists:

::

    closing slot: 36 cases, 720 windows ... 4450 records; 0 against the interface, 0 against the model
    incomplete status: 40 cases, 164 windows ... 74 records; 0 against the interface, 0 against the model
    pending cut: 12 cases, 108 windows ... 141 records; 0 against the interface, 0 against the model
    reset pairs: 24 cases, 288 windows ... 2509 records; 0 against the interface, 0 against the model

Run R058 traces the window selector's figure. ``make antenna-strict`` is not
among the own checks that ``make signoff`` runs; it was run in the clone after
the release runs (``CLEAN antenna strict: no marker``, 301 s).

The new tests on release 1.6
----------------------------

``make release-1.6-tests`` on the working tree at 243f8aa ran the new tests
on release 1.6's RTL and final netlists. Every run ended in BENCH FAIL, with
159, 48 and 84 errors, the same on the RTL and the netlists. The first error
lines of each on the RTL:

::

    closing_slot: event 22 lane 0 (crossing 343, window distance 3563): seen absent 0 late 0
      incomplete 1 overflow 0 count 10, expected absent 0 late 0 incomplete 0 overflow 0 count 10
    incomplete_status: event 6 lane 3 (crossing 688, window distance 2): seen absent 0 late 0
      incomplete 1 overflow 0 count 15, expected absent 0 late 0 incomplete 0 overflow 0 count 15
    incomplete_status: incomplete status after a chain: lane 1 LANE_STATUS 00000001, expected 00000003
    reset_pairs: event 16 lane 0 (crossing 342, window distance 3563): seen absent 0 late 0
      incomplete 1 overflow 1 count 10, expected absent 0 late 0 incomplete 0 overflow 1 count 10

Release 1.6 flags the window incomplete although every record is there, and
has no bit 1 in ``LANE_STATUS``.

Hand-off and release runs
-------------------------

``make handoff`` wrote every view of both levels and both modes (Liberty per
mode and corner with the arcs of ``clk_cfg_out``) and the mask change list of
each level against release 1.6's GDS, and read each one back: 38 passed, 0
failed, in 285 s. Both lists name metal and via layers alone:

::

    hre_lane: Metal1 301, Metal2 3316, Via1 301, Via2 1223, Metal3 3261, Via3 547, Metal4 2029, Via4 663, Metal5 1442
    hre_top:  Metal1 1204, Metal2 13264, Via1 1204, Via2 4892, Metal3 13044, Via3 2188, Metal4 8116, Via4 2652, Metal5 5768

Each count of the block is four times the lane's, so none of the top's own
shapes changed (DR59). The manifest names commit 243f8aa with one path
changed, ``runs/signoff.csv``, which the sign-off's record had just
written.

::

    SIGNOFF PASS hre_lane_eco: 31 passed; not applicable: rebuilt, levels, faults   (--release, 2,207 s)
    SIGNOFF PASS hre_top_eco: 32 passed; not applicable: rebuilt, faults            (--release, 2,135 s)

``runs/signoff.csv`` is the file as the clone's sign-off recorded it: rows
for ``hre_lane_eco`` and ``hre_top_eco`` added, release 1.6's rows unchanged.
``signoff lock`` passes on it.

After the run, commit ff7593a added the ECO stage's taps (off by default);
the release's mapping built with it is byte-identical (R058). Not run in
this clone: ``make release-1.6-tests`` (above), ``make mutant-proofs``
(R057) and ``make ci``, which ran on clean clones of their own (README,
section Building and testing).

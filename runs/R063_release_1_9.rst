R063: release 1.9 from a clean clone
====================================

A clean clone of commit 5a7cff8 ran ``make signoff THREADS=8
SIGNOFF_CORES=8`` (6,793 s), then ``make handoff`` (96 s) and the sign-off
command's ``--release`` run of each level. Both levels were built from their
sources; the lane's RTL and flow are those of release 1.8, and its figures
equal R061's.

::

    SIGNOFF PASS hre_lane: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS hre_top: 31 passed; not applicable: rebuilt, faults, record
    --release: SIGNOFF PASS hre_lane: 31 passed; SIGNOFF PASS hre_top: 32 passed
    FAIL  every logic cell within 140 um of an island (2 beyond, the farthest load_slew19709 at 278.3 um)
    0 of 8 regression tests failed on the RTL
    0 of 8 regression tests failed on the final netlists
    release 1.7 rtl: all seven tests caught; release 1.8 rtl, +test=coin_queue: caught
    top-equiv-synth, top-equiv-final: Verdict: EQUIVALENT (exit 0)
    PASS sram power: block 59.38 mW (check 49.19 mW) <= 120 mW

``make signoff`` ended with exit 2 because ``make spare-report`` fails on the
top: two slew repair buffers (sg13g2_buf_16) of one input net, placed along
the north-west edge of the new top layout, lie beyond the 140 um budget from
a spare island. This is listed in the pending list (``spare_reach_top``);
no fix was tried. Every other own check passed: flat timing, clock check,
sampling spread, window slack, reset release, channels, supply pins,
TM2.bR, reset check, latency, ring stale, scan shift, stop-restart (0 of 5
seeds on the RTL and on the netlists), sync delay, sram power, rate
saturation, chains, regressions and both earlier releases' tests.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.9 (R063)
     - Release 1.8 (R061)
   * - setup slack, lane, block (ns)
     - +0.452, +0.315
     - +0.452, +0.698
   * - hold slack, lane, block (ns)
     - +0.095, +0.124
     - +0.095, +0.129
   * - flat clk_lhc setup slow, hold fast (ns)
     - +0.259, +0.068
     - +0.587, +0.095
   * - block power, check and joint states (mW)
     - 49.19, 59.38
     - 48.97, 59.16
   * - top cells placed, logic
     - 19,229, 12,274
     - 21,953, 14,320
   * - top mutants, all and control
     - 86.7%, 70%
     - 86.7%, 70%
   * - top coverage, lines and branches
     - 99.0%, 98.6%
     - 99.0%, 98.6%
   * - ``clk_lhc`` insertion and skew, slow (ns)
     - 3.236, 0.472
     - 2.816, 0.365
   * - block IR drop
     - 0.116%
     - 0.047%

The top's surviving mutants are 16, 17, 19, 25, 93, 95, 99, 101, 106 and
109, none in ``top_coin``; the lane's are 19, 20, 31 and 104. The lane's
ring SRAM reads 0.72 mW in the sign-off's power check, as in R035, so the
``sram_power`` row stays.

Read from this run's layouts afterwards:

- The pictures (``flow/picture.tcl``, as ``make lane-final-picture
  top-final-picture`` runs it) were drawn from the final DEFs. The lane's
  picture equals R061's byte for byte, as do the lane's final DEF and GDS.
- The two cells that ``make spare-report`` finds beyond reach are repair
  buffers (``sg13g2_buf_16``) on the net of ``rst_lhc_n``, from its input
  buffer west along the north edge: ``load_slew19709`` at (295.2, 1,398.6)
  um, 278.3 um from an island, and ``load_slew23457`` at (160.8, 1,398.6)
  um, 177.3 um. The next farthest top cell lies 133.6 um from an island.
- Clock arrivals by region (``make clock-check``), the forwarded clock's
  delays at each corner and the chip sessions' figures (``make handoff``),
  the chain lengths (``scan_chains.txt``: 788, 788, 787 and 787 flops in
  the top's chains, with lockup latches in chains 0 and 3) and the reference
  registers of the hand-off SDC went into the integration notes.
- Every entry of the PINS section of both final DEFs equals that of the
  frozen check's start DEF.

Not run here: ``make antenna-strict`` and ``make mutant-proofs``.

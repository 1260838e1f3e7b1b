R061: release 1.8 from a clean clone
====================================

A clean clone of commit 55b794f ran ``make signoff THREADS=8
SIGNOFF_CORES=8``, then ``make handoff``. The clone built both levels from
their sources to GDS, ran the whole sign-off of each level with its frozen
check against the DEF of release 1.5's outline, rows, macros and pins
(``signoff/start/``), the own checks and the top's two equivalence proofs.
``make signoff`` took 9,183 s and ended with exit 2, because ``make
release-1.7-tests`` fails on one test (below); every other own check and both
proofs passed. ``make handoff`` took 121 s. The ``--release`` runs of the
sign-off command were started after it and stopped before they ended, for
want of time in the session; they were not run.

Sign-off
--------

::

    SIGNOFF PASS hre_lane: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS hre_top: 31 passed; not applicable: rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``hre_lane``
     - ``hre_top``
   * - setup slack, slow corner (ns)
     - +0.452
     - +0.698
   * - hold slack, fast corner (ns)
     - +0.095
     - +0.129
   * - power, typical corner, bench workload (mW)
     - 8.71
     - 48.97
   * - static IR drop
     - 0.040%
     - 0.047%
   * - placed cells, logic cells
     - 20,894, 16,090
     - 21,953, 14,320
   * - coverage, lines and branches
     - 100%, 100%
     - 99.0%, 98.6%
   * - mutants, of 30 and of 20 in control
     - 90%, 95%
     - 86.7%, 70%
   * - frozen check: ports, pins, pin order, outline
     - pass
     - pass

The lane's surviving mutants are 19, 20, 31 and 104, those of release 1.7.
The top's are 16, 17, 19, 25, 92, 94, 98, 100, 106 and 109; two of them lie
in release 1.8's new logic::

    survivor 98 (control): rtl/top/top_derand.sv:229: 'wr_settle == 3'(FLUSH_SETTLE) && !frame_open && !wr_enable && !commit' inverted ...
    survivor 100 (control): rtl/top/top_derand.sv:300: u_derand.wr_flush_sync stuck at 0 in 'wr_req_sync || wr_flush_sync', in the logic of u_derand.rd_armed

No run of the sign-off's bench resets the read side while the write side
flushes with a wrapped committed-frame count, the case of DR75, and
``ro_reset_lost`` is not among those runs, so the control group stands at the
bar of 70%.

Own checks and proofs
---------------------

::

    PASS flat timing (func and shift, slow and fast)
    clk_lhc setup 0.587 (slow), hold 0.095 (fast); clk_scan hold 0.095, output hold 0.275 (fast)
    recovery 0.703 / removal 0.691 (slow), 2.602 / 0.234 (fast)
    PASS clk_lhc: insertion 2.816 ns (at most 5.1), skew 0.365 ns (at most 0.7)
    PASS clk_ro: insertion 1.074 ns (at most 2.7), skew 0.041 ns (at most 0.5)
    sampling spread, slow: 0.110 0.110 0.114 0.111; fast: 0.037 0.036 0.035 0.038
    PASS window selector setup slack at the slow corner: every group at 0.5 ns or more (stream match 1.046)
    PASS reset release (3,878 ends a lane, 2,780 at the top; u_axi_reset 2 ends)
    pass  utilization of the free area 0.564 within 0.56 +-0.02; with spares 0.577
    PASS channel check: 14.88 um
    PASS supply pins of both levels against signoff/start/
    PASS TM2.bR
    RESET CHECK PASS (RTL and netlists)
    LATENCY worst 95.534 ns, 11.49 cycles, bound 99.8 ns (12 cycles)   (RTL and lane netlist)
    RING STALE PASS (RTL and lane netlist)
    PASS scan shift: 12 chains shift their pattern through (lane chains 1,939 and 1,939; top 830)
    stop-restart: 0 of 5 seeds failed on the RTL, 0 of 5 on the final netlists
    sync delay: 0 of 3 seeds failed, 0 events lost
    PASS sram power: block 59.16 mW (check 48.97 mW) <= 120 mW (lane 10.74, top's own 16.19 mW)
    rate saturation, chains: BENCH PASS on the RTL and the final netlists
    0 of 7 regression tests failed on the RTL
    0 of 7 regression tests failed on the final netlists
    release 1.7 rtl: coin_latency, absent_bound, ro_reset_lost, axi_lhc_reset, divider_reset, derand_write caught
    release 1.7 rtl, +test=ring_latency: FAIL not caught (no BENCH FAIL with error lines)
    top-equiv-synth: Verdict: EQUIVALENT (exit 0) ... mode replace, with registers free (not paired one to one)
    top-equiv-final: Verdict: EQUIVALENT (exit 0) ... mode replace, with registers free (not paired one to one)

The two proofs take scan_en and scan_mode at 0, the RTL's x as any value
and the RTL in whatever start state serves; they are not proofs from reset.
The sign-off's ``rtl`` check passes with the three accept queue flags under
``[[retimed]]`` (R060).

Hand-off
--------

``make handoff`` wrote every view of both levels and both modes and read each
one back: 36 of 36 passed. The flat timing's ``clk_cfg_out`` latency and the
block's Liberty views in a chip agree within 0.037 ns at every corner and in
both modes.

Against release 1.7
-------------------

Against R056: the lane's setup slack goes from +0.492 to +0.452 ns and the
block's from +0.453 to +0.698 ns; hold is +0.095 and +0.129 ns against +0.093
and +0.121 ns; block power rises from 48.35 to 48.97 mW. The top has 21,953
cells against 17,524, of which 512 flops are the coincidence pipeline's
numbering tags, with their compare and clear logic, and the rest the repair
and hold buffers of a new layout. ``clk_lhc`` insertion falls from 3.044 to
2.816 ns at the slow corner, and the block's IR drop from 0.120% to 0.047%.

Not run here
------------

``signoff run --release`` of either level, ``make antenna-strict``, ``make
mutant-proofs`` on release 1.8's RTL, and the gate-level runs of the
regression tests on release 1.7's netlists.

R029: first whole sign-off of release 1.2
=========================================

``make signoff THREADS=8 SIGNOFF_CORES=8`` without recording, on the layouts
of R028 (commit 9d0bb61, the plan text at 31c6080). The own checks at its end
ran on a top rebuilt from d2937c7, in which the bridge is again ungated.

::

    SIGNOFF FAIL hre_lane (not signed off): 28 passed; failed: gatesim, record
    FAIL  gatesim      22 of 24 items passed
            fail synth/test=registers,rate_clears: fails from seed1, seed2, seed3: BENCH FAIL, after:
                 ERROR at 1435.510 ns: read 0008: 00000033, expected 00000000 (mask ffffffff)
    SIGNOFF FAIL hre_top (not signed off): 28 passed; failed: gatesim, levels, record
    FAIL  gatesim      0 of 24 items passed
            fail synth/test=random,seed=1: fails from seed1, seed2: %Error: lane_window.sv:588:
                 Assertion failed in hre_tb.dut.u_u_lane2.u_window: accept reached a full window table
    seed 1: FAIL (exit 0) stop-restart: 0 events lost or corrupted beyond those flagged
            ERROR at 61930.308 ns: clk_cfg_out missed a rising edge

Every other check of both levels passed, among them mutants, coverage, drc,
lvs, slack, clocks and power: the block drew 45.25 mW (goal 120 mW), the
lane 8.54 mW. ``record`` fails on every changed figure against the figures of
release 1.1, as it must, and ``levels`` on the lane's failed run.

Causes and fixes
----------------

The lane's gate-level runs keep the top as RTL. A read of ``COIN_LATENCY``
presented together with a write to it returned the written value. Rebuilt
by hand from the run's command with the bridge of release 1.1, all bench
runs passed from seeds 1 to 3, so the bridge's gates were taken out again
(d2937c7). Its banks cross between ``clk_cfg`` and ``clk_lhc``, and the
gate put the cfg-side registers one gate behind the lhc-side registers that
they sample.

The top's gate-level runs keep the lanes as RTL. From a random start the
lane's checks fired before the bench applied its first reset, and with the
checks made to wait for a reset (55b514c) the runs still lost records: the
lane's gated banks took data of the same clock edge. The runs were rebuilt by
hand with the lane RTL of 3bd258f (no gates), which passed, and with each
lane unit of 3bd258f in turn: the mask words alone took the error count of
the workload run from 60 to 9. A test run of the top's gate-level check with
the lane's final netlist as the macro's model (``model`` of the lane's
``[[macro]]``) passed every run but two, which failed on the next fault
below. The block's configuration now takes that model (b435b5b). The lane's
own sign-off covers its RTL in the bench and its netlists in its gate-level
runs.

The stop-restart run on the final netlists lost ``clk_cfg_out`` edges in
every stop of lane 1: the clock tree step had moved the divider of
``clk_cfg`` to a tap behind lane 1's clock gate (``clknet_0__00522_``). Taps
in the fanout of a clock gate are now left out (bf85aa9).

The flat clock check of this top gave a ``clk_lhc`` skew of 0.463 ns at the
slow corner, and every flat timing run passed.

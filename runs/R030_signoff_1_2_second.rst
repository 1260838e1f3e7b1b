R030: second whole sign-off of release 1.2
==========================================

``make signoff THREADS=8 SIGNOFF_CORES=8`` without recording at commit
b435b5b, after the fixes of R029 (the bridge ungated, the divider's tap clear
of clock gates, the lane's final netlist as its model in the block's
simulations, the simulation checks waiting for a reset).

::

    SIGNOFF FAIL hre_lane (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
    PASS  gatesim      24 of 24 items passed
    SIGNOFF FAIL hre_top (not signed off): 27 passed; failed: mutants, rtl, levels, record
    ERROR mutants      0 of 1 items passed
            error run: Yosys cannot read the RTL: ... top_builder.sv:505:74: error: use of undeclared identifier 'reset_seen'
    PASS  gatesim      24 of 24 items passed
    PASS  goals        8 of 8 items passed
    figures: ... power_mw=47.185 ... setup_slack_ns=0.60188 hold_slack_ns=0.093288 ... die_aspect=2.5229

Every own check passed, the stop-restart run on the final netlists among them
(0 of 5 seeds failed). The lane's mutant draw caught 26 of 30 and 16 of 20
(86.7% and 80%, against bars of 85% and 70%).

Seven of the builder's and readout's checks stand outside the simulation-only
blocks, and 55b514c had guarded them with a flag that only simulation
declares, so the mutant and rtl checks of the top could not read the RTL.
They take their reset alone again (commit after b435b5b). ``record`` fails
on every changed figure against those of release 1.1, and ``levels`` on the
lane's run, which failed only on ``record``.

Two figures that release 1.1 had were worse: the sampling spread at the slow
corner (0.250 to 0.259 ns, release 1.1 at most 0.212 ns) and flat hold
(+0.043 ns, release 1.1 +0.078 ns). R031 follows them.

A clean clone's CI at c589ab1 then failed four bad-input cases, each written
against the lane of release 1.1: two expected its flop count of 3,774, one
edited a line of the ring that had been renamed, and one a strip buffer that
the netlist now writes with its output pin first. Each was brought up to date
and seen to make its check fail again.

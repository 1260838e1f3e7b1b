R059: release 1.8's regression tests on release 1.7 and on the mended RTL
========================================================================

Seven faults of release 1.7 (Hit readout engine design review, DR67 to DR73)
each got a test of the testbench, written from the interface by an author
other than the RTL's. This run records the tests on release 1.7's RTL (commit
18b27b2 with ``eco/rtl.patch`` applied, the code that ``make
release-1.7-tests`` takes) and on the mended RTL of commit 557c038, in the
simulator's four-state mode, seed 1, one test a run. The review of the mends
(DR74 to DR80) and its probes are in the review table.

Results
-------

.. list-table::
   :header-rows: 1

   * - Test
     - Release 1.7
     - Mended RTL
   * - ``coin_latency`` (DR67)
     - fails: 13 accepts wrong, 52 errors; crossing 350 for 243 gives
       0xa0000230 valid, crossing 76 for 16 gives 0 invalid, an orbit later
       crossing 170 for 100 gives the stale 0xe0000064
     - passes: 5 cases, 0 accepts wrong
   * - ``absent_bound`` (DR68)
     - fails: 8 of 27 cases late instead of absent
     - passes: 27 cases
   * - ``ro_reset_lost`` (DR69)
     - fails: 21 of 53 cases; ``LOST_COUNT`` 1 for a reset 0 cycles after
       the last word, and one lost event in the next header for 1 cycle
     - passes: 53 cases
   * - ``axi_lhc_reset`` (DR70)
     - fails: 24 of 24 cases, readies high at ``clk_cfg`` edges during the
       reset, the write answered SLVERR and read back 0
     - passes: 24 cases
   * - ``divider_reset`` (DR71)
     - fails: high phases cut to 0.1, 2.0, 4.2, 7.0 and 8.2 ns, and the
       first rise at the third ``clk_lhc`` edge after the release
     - passes: 24 cases, 1,849 phases measured
   * - ``derand_write`` (DR72)
     - fails: 40 changes between edges, the macros' address and data cleared
       0.2 ns after the assertion
     - passes: 20 resets, 13 in a cycle with a frame word written, 13
       enables cleared between edges, no address or data change between
       edges
   * - ``ring_latency`` (DR73)
     - **passes**: 49 cases, 147 accepts, no assertion fired
     - passes: 49 cases

Every earlier entry of the bench passes on the mended RTL with the changed
model (the sign-off's list of runs and ``closing_slot``, ``pending_cut``,
``reset_pairs``, ``incomplete_status``, ``stop_restart``).

::

    $ make regressions-rtl          (commit 557c038)
    coin latency: 5 cases, 0 accepts wrong; errors 0; in 23520 cycles
    absent bound: 27 cases, 0 wrong; errors 0; in 59436 cycles
    ro reset lost: 53 cases, 0 wrong, LOST_COUNT 4; errors 0; in 44250 cycles
    axi lhc reset: 24 cases, 0 wrong, 0 edges with a ready high during the reset; errors 0; in 3256 cycles
    divider reset: 24 cases, 1849 phases of clk_cfg_out measured, 0 wrong; errors 0; in 2369 cycles
    derand write: 20 resets, 13 in a cycle with a frame word written, 0 changes between edges, 13 enables cleared between edges; errors 0; in 41690 cycles
    ring latency: 49 cases, 147 accepts checked, 0 wrong; errors 0; in 74074 cycles
    0 of 7 regression tests failed on the RTL

The netlist runs and ``make release-1.7-tests`` are part of the release run
(R061).

The ring's latency assertion
----------------------------

``ring_latency`` drives the inputs at which release 1.7's assertion was
reported to fire: first counter resets 19 to 1,202 cycles after a release in
every phase, a second reset, counter resets 6, 1 or 0 edges before the
release with another 1 to 11 edges after it, a rejoin after a lane stop and a
stop request held through ``rst_lhc_n``. On release 1.7's RTL the assertion
did not fire in the four-state run, in 16 runs with a random two-state start
of ``hre_top`` (seeds 1 to 16) and in 16 runs of the bench in Verilator with
random reset values (``+verilator+rand+reset+2``, seeds 1 to 16); every record
matched the model. Reading release 1.7's check, the sampling and write counts
are reset together and realigned by the same counter reset 7 cycles apart, so
in these runs their epochs stepped together. The fault was not reproduced
here, so this test does not meet its aim of failing on release 1.7, and
``make release-1.7-tests`` fails on it (``release_1_7_ring_latency`` in the
pending list). The rewritten assertion fires 12,690 times, and every one of
the 147 frames comes out wrong, on a write count realigned one cycle late
(``tests/cases/ring_latency_late``, ``WRITE_DELAY`` 8).

Not run here
------------

Gate-level runs of the tests, and the tests on release 1.7's netlists, which
would need release 1.6's layouts and the ECO rebuilt at commit 18b27b2.

R062: release 1.9's regression test on release 1.8 and on the mended RTL
=======================================================================

A read of the coincidence pipeline queued behind a burst of accepts could
find its entry written after its accept's crossing had ended (Hit readout
engine design review, DR81 and DR80). The test ``coin_queue`` was written
from the interface by an author other than the RTL's, and a second author
added its case d. This run records it on release 1.8's RTL (commit 55b794f,
the code that ``make release-1.8-tests`` takes) and on the RTL of commit
5a7cff8, in the simulator's four-state mode, seed 1, one test a run.

Note that the test's accepts come in consecutive cycles, closer than the one
per crossing that the interface allows for ``acc_strobe`` (section Block
ports). With one accept per crossing a read issues in the first cycles of
the next crossing, before any write, and a probe of the same cases spaced
that way passed on release 1.8's RTL.

Cause and mend
--------------

Reads take the SRAM one per cycle, never in the write cycle, and only after
their accept's crossing has ended, so a burst leaves reads queued for up to
two crossings. Release 1.8 kept entries at the crossing number modulo 256
with a numbering tag, so the first write of a new numbering after a
renumbering counter reset landed on the entry of a crossing that a queued
read still took, and the read found the tag changed and flagged the word
invalid. A raise of ``COIN_LATENCY`` landing while reads were queued gave
their crossing a second result, which the read then took. Release 1.9 keeps
entries at a crossing count that counter resets do not reset, and in the
cycle before each write cycle copies the entry about to be written for every
queued read that takes it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Case of ``coin_queue``
     - Release 1.8
     - Commit 5a7cff8
   * - a: six, seven or eight accepts up to phase 2 of crossing 295, the
       last for 256, a renumbering counter reset in phase 0 of crossing 296
     - the last accept of each reads 0 with the invalid flag (word 1
       0x005F0080), 0xD0000100 due
     - every word right
   * - b: ``COIN_LATENCY`` 0 to 40 after the burst
     - right
     - right
   * - c: three or four renumbering counter resets in consecutive cycles
     - accepts for 258 and 259 read 0, invalid
     - every word right
   * - d: ``COIN_LATENCY`` 0 to 40 taken 0 to 6 cycles before the last
       accept, twelve timings
     - six words are results sampled after the accept's crossing
       (0xC2000128 for 256)
     - 87 first results, 9 none, no later result

::

    $ make release-1.8-tests
    coin queue d: 81 accepts read the first result, 9 found none
    coin queue: 18 cases, 13 accepts wrong; errors 46; in 29268 cycles
    BENCH FAIL
    ERROR at 10042.711 ns: event 5 word 1 of 5: seen 005f0080, expected 005f0000
    ERROR at 10042.711 ns: event 5 word 3 of 5: seen 00000000, expected d0000100
    caught (simulation exit 0)

    $ make regressions-rtl
    coin queue d: 87 accepts read the first result, 9 found none
    coin queue: 18 cases, 0 accepts wrong; errors 0; in 29268 cycles
    0 of 8 regression tests failed on the RTL

With the copy switched off (``tests/cases/coin_keep_off``), case d makes
the pipeline's assertion fire::

    ERROR: .../rtl_top_top_coin.sv:503: coincidence entry 22 written under queued read 3

``make release-1.7-tests`` now catches all seven of release 1.8's tests:
``ring_latency`` gained a case with lane 2 stopped two cycles after the first
counter reset, ``rst_lhc_n`` for 34 cycles, the other lanes joined by a
counter reset 24 cycles after the release and lane 2 joined 394 cycles after
it. Release 1.7's assertion fires there, and the simulator exits 1 while the
testbench's own checks pass, which the recipe now counts as caught::

    ERROR: build/release_1.7/rtl/lane/lane_ring.sv:343: crossing 0 first slot written 41 cycles after its phase-0 edge
    caught (simulation exit 1)

A review of the mended ``top_coin`` with a unit testbench of its own against
the interface's rules (about 600,000 responses with bursts of up to eight
accepts, counter resets in every phase and in consecutive cycles, orbit
wraps, ``COIN_LATENCY`` changes) found no wrong word. It found the new
write assertion firing on a read that takes its copy in the write cycle,
mended before this run, and that no test exercised the copy, which case d
now does.

Not run here
------------

Gate-level runs (in the release run), and the test on release 1.8's
netlists.

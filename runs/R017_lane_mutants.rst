R017: the lane's mutant draw with the directed runs
===================================================

The bench of commit 6de40e6 (built and run from the working tree just before
that commit, with the same files), ``signoff run signoff/hre_lane.toml --only
bench,mutants -j 6`` and the same for the block, 280 s and 575 s.

The lane's survivors in R011 were the selector's overflow terms, the rate
counter's load after a clear and lost resets of sampler and strip state. Four
directed tests were written from Hit readout engine interface, each run after
an existing test in the same bench entry, since the bench takes at most twelve
entries: ``lhc_reset`` (``rst_lhc_n`` alone in traffic with strips held high
and pulses in progress, then the first windows after the rejoin checked
exactly and every rate counter read), ``crowded`` (184 crossings with three to
six leading edges at both ends of the strip map and around strips 42 to 44),
``rate_clears`` (every counter cleared while its strip has an edge in every
cycle, then cleared with the strips quiet) and ``dead_times`` (all 16
``DEAD_TIME`` values, with edges in the last dead bin and the first bin
after it).

.. list-table::
   :header-rows: 1

   * - Draw
     - R011
     - R017
     - Bar
   * - lane, all modules
     - 24 of 30 (80%)
     - 27 of 30 (90%)
     - 85%
   * - lane, control logic
     - 17 of 20 (85%)
     - 18 of 20 (90%)
     - 70%
   * - block, all modules
     - 26 of 30
     - 26 of 30 (86.7%)
     - 85%
   * - block, control logic
     - 17 of 20
     - 17 of 20 (85%)
     - 70%

``crowded`` caught the two overflow terms (survivors 18 and 35), and
``rate_clears`` the rate counter's load after a clear and a stuck clear
(23 and 103).

The bench built in about 11 minutes before this change: the simulator placed
every task call of the single initial block into one function of about 340,000
lines, 265 copies of the AXI handshake and about 100,000 lines of unrolled
pulse scheduling among them. Each test now runs in a fork of its own and the
pulse loops are kept rolled, so the build takes 83 s, and the logs of the
twelve earlier runs are unchanged.

Survivors, with the reason that no test of the specification can see them:

- 14 (``pair_even`` of strip 39 never reset) and 97 (``dead`` of strip 11
  never reset): both follow reset state, which holds their inputs, and settle
  within eight clock cycles; the specification's minimum reset of 16 cycles
  with the clock running always clears them.
- 110 (``cfg_write_q`` never reset): it is only read together with
  ``cfg_req_q``, which is reset and loaded at the same edge, so its value at
  the release reaches no output.
- 16 and 33 (``rise_meta`` of strips 38 and 40 never reset): seen only if a
  strip is high at the lane's last rising edge in reset and low at the next
  falling edge; the mutant then counts one leading edge more, visible only in
  ``RATE``. The specification leaves the first bin after a release to the
  phase of the release, and allows that count one edge more or fewer.

Not done: a gate-level run of the new tests, which sign-off's gatesim check
does in the next whole run.

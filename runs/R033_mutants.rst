R033: mutant survivors of release 1.2 and of the 1.3 patch
==========================================================

Release 1.2 (R032) caught 26 of 30 mutants and 16 of 20 in control logic in
the lane's draw, and 26 of 30 and 14 of 20 in the block's draw. The control
draw of the block met its bar of 14 with no margin. This record finds the
cause of every survivor, adds bench tests for those that a test from Hit
readout engine interface can see, and shows each new test against the mutant
it is meant to catch.

The patched draw
----------------

``make eco-sources`` built the patched sources in ``build/eco``. The two
release 1.3 configurations name ``+test=future``, which the bench does not
have yet, so copies of them and of their designs without that entry were run
from the project root:

::

    signoff run build/mutants/hre_lane_mut.toml --only mutants -j 4 --out build/mutants/lane_mutants
    signoff run build/mutants/hre_top_mut.toml -D lane_model=build/eco/rtl/lane/hre_lane.sv \
        --only mutants -j 4 --out build/mutants/top_mutants

Both drew the same mutants as R032 and gave each the same verdict. The patch
moves lines of the lane's window logic but adds no expression that either draw
picks, so the survivors of both draws are the same 18 mutants, 8 in the lane's
draw and 10 in the block's. ``eco/rtl.patch`` changed once during this work,
in the far-ahead bound. The lane's draw above ran on the first version and
the block's on the second. The runs with the new bench below ran on the
second, and the lane's drew the same mutants at the same places again.

The column "new bench" comes from the runs ``build/mutants/lane_tb2`` and
``build/mutants/top_tb`` below.

.. list-table::
   :header-rows: 1

   * - Draw
     - R032, release 1.2
     - Patched draw, old bench
     - Patched draw, new bench
     - Bar
   * - lane, all modules
     - 26 of 30
     - 26 of 30
     - 26 of 30
     - 26
   * - lane, control logic
     - 16 of 20
     - 16 of 20
     - 19 of 20
     - 14
   * - block, all modules
     - 26 of 30
     - 26 of 30
     - 26 of 30
     - 26
   * - block, control logic
     - 14 of 20
     - 14 of 20
     - 16 of 20
     - 14

Causes
------

Lane numbers are those of the lane's draw, where every mutant sits in
``u_lane0``.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutant
     - Cause
     - Verdict
   * - lane 17 (all)
     - ``rise_meta`` of strip 38 never reset
     - During a reset the first synchronizer stage follows the strip, so the
       first bin after the release holds the level of the last rising edge in
       reset instead of 0. A strip that falls in that cycle counts one leading
       edge more.
     - Allowed. The specification lets a strip that changes in the first
       cycle after the release count one leading edge more or fewer.
   * - lane 19 (all)
     - ``rate != 16'hFFFF`` stuck at 1 in the rate enable of strip 29
     - The counter wraps to 0 at its 65,536th edge instead of saturating.
     - Caught by ``rate_saturation``, which is too long for the sign-off list.
   * - lane 28 (all)
     - ``absent`` of window entry 3 never reset
     - The flag loads only when an accept writes entry 3. After a reset it
       reaches ``frag_flags`` while the head is at entry 3 and the entry is
       still free, when ``frag_ready`` is low and the top ignores the flags.
     - Not seen at the block's pins. The lane's ``frag_flags`` differs while
       ``frag_ready`` is low, and the bench only sees the block.
   * - lane 31 (all)
     - ``group_hit`` of strip group 3 never reset
     - The reset holds the phase at 0 and every strip's hit at 0, so a pending
       group opens its gate and loads 0 at the first clock edge in reset.
     - Equivalent under the specified reset, which runs the clock for 16
       cycles.
   * - lane 90 (control)
     - ``write_phase == 2'd2`` inverted in the ring's ``jump``
     - A counter reset one or two cycles before the end of an orbit moves the
       write count without the 520 cycles of reads that let the stream count
       follow it. The stream then labels empty slots one or two cycles early,
       so a window at distance 172 on crossings without hits opens without
       the late flag.
     - Caught by ``early_reset``.
   * - lane 102 (control)
     - ``fall_meta`` of strip 26 never reset
     - As lane 17, for the falling-edge stage.
     - Allowed, as lane 17.
   * - lane 106 (control)
     - ``rate[9]`` of strip 7 stuck at 0
     - No test counted 512 edges on one strip before reading its counter.
     - Caught by ``rate_bits``.
   * - lane 109 (control)
     - ``!window_fresh[w]`` stuck at 0 in ``reached``
     - The mutant is one bit of ``reached``, that is one window entry. A
       window in that entry opened long after the mark then waits for the
       count of the previous mark. A second renumbering counter reset within
       519 cycles of the first sets that count back, and the window misses
       the records that the stream reads until the count runs out.
     - Caught by ``counter_resets``.
   * - block 16 (all)
     - ``A_CLK`` of derandomizer macro 1 inverted
     - The write port takes the registered enable, address and data at the
       falling edge, half a cycle early, where they already hold the values
       of the next rising edge. The read side reads a word only after its
       commit has passed the pointer synchronizers.
     - Equivalent in function. A word written early is read no earlier, and
       one written just before a reset lies in an uncommitted frame.
   * - block 17 (all)
     - stage of bit 1 of the ``done_gray`` synchronizer never reset
     - It differs from the reset stage only in the first three cycles after
       the write side's reset. The write side then waits until
       ``rd_cleared_seen`` has held for six cycles, and ``rd_armed_sync``,
       which is reset, hides the first two.
     - Equivalent in function.
   * - block 19 (all)
     - first stage of the ``rst_ro_n`` synchronizer stuck at 1
     - The read side leaves reset one ``clk_ro`` cycle earlier.
     - Allowed. The specification does not fix the release latency of
       ``rst_ro_n``.
   * - block 25 (all)
     - ``stage_fresh`` of lane 0 never reset
     - During a reset it loads ``stream_fresh``, which the reset holds at 0.
     - Equivalent under the specified reset.
   * - block 92 (control)
     - ``dead`` of lane 2, strip 42 never reset
     - With the hit state reset the dead count falls by two bins in each
       cycle, so it is 0 within eight cycles of reset.
     - Equivalent under the specified reset.
   * - block 93 (control)
     - ``rate[11]`` of lane 3, strip 22 stuck at 0
     - No test counted 2,048 edges on one strip before reading its counter.
     - Caught by ``rate_bits``.
   * - block 94 (control)
     - ``write_pointer`` of lane 0 never reset
     - The record store is a ring of 256 words addressed modulo 256, and each
       fragment is read from the place where its first record was written,
       so the place where writing starts after a reset changes no record.
     - Equivalent in function.
   * - block 105 (control)
     - ``start_fresh`` of lane 3 stuck at 0
     - Every window is taken as opened before the stream was fresh, with the
       same outcome as lane 109.
     - Caught by ``counter_resets``.
   * - block 106 (control)
     - ``rate != 16'hFFFF`` stuck at 1 in the rate enable of lane 3, strip 47
     - As lane 19.
     - Caught by ``rate_saturation``, which is too long for the sign-off list.
   * - block 110 (control)
     - ``stage_enable`` of lane 0 stuck at 1
     - ``stage_enable`` is low only while the lane's mark is clear. The mark
       is cleared only by a reset or ``acc_clear``, which free every window,
       and an accept that finds the mark clear closes at once as absent, so
       no window is pending or open while it is low.
     - Equivalent in function.

"Equivalent in function" and "equivalent under the specified reset" are
arguments from the RTL, not proofs. The sign-off's proof keeps these mutants
because they change a macro's pins or a lane output while it is not valid, or
because a reset without a clock could leave their state.

New tests
---------

All four are in one block before the bench's run settings, each with a line
in ``run_test``. No existing task changed.

.. list-table::
   :header-rows: 1

   * - Test
     - Stimulus and check
     - Survivors it catches
   * - ``rate_bits``
     - Before any counter reset, every strip of every lane has a leading edge
       in each of 4,095 cycles. Every ``RATE`` register must then read 4,095.
     - lane 106, block 93
   * - ``rate_saturation``
     - The same burst for 65,599 cycles. Every ``RATE`` register must read
       0xFFFF.
     - lane 19, block 106
   * - ``counter_resets``
     - Two rounds of four windows, opened before a renumbering counter reset,
       whose crossings the stream reads after a second one 30 cycles later.
       The rounds put such a window in each of the eight window entries. The
       frames must hold all their records. Twenty-two accepts then cross the
       last mark as in ``marks``, and those that find a window table full may
       be lost.
     - lane 109, block 105
   * - ``early_reset``
     - A counter reset two cycles before the end of the orbit, then 36 accepts
       for crossings without hits at distances 166 to 177 in each phase. The
       windows at 172 and more must be late.
     - lane 90

Each mutant was also put by hand into a copy of the patched RTL, in every lane
and strip, and its test was run alone in the simulator with ``+define+SYNTHESIS``,
so that the RTL's assertions are left out as in the sign-off's mutants. The
mutant of ``reached`` was put into each of the eight window entries in turn,
since the sign-off's mutant is one bit of that vector. Without a mutant each
new test passed in the simulator on the patched RTL and on the RTL of release
1.2, and again with the bench of ``+test=future`` merged in.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change in the copy
     - Test
     - Result
   * - lane 109
     - ``reached[w] = (!window_fresh[w] && w != N) || (...)``, N from 0 to 7
     - ``counter_resets``
     - fails for each N, 5 errors each
   * - lane 109, every entry
     - ``reached[w] = 1'b0 || (...)``
     - ``counter_resets``
     - fails, 40 errors
   * - block 105
     - ``start_fresh <= 1'b0``
     - ``counter_resets``
     - fails, 40 errors
   * - lane 90
     - ``write_phase != 2'd2`` in ``jump``
     - ``early_reset``
     - fails, windows at 172 in phases 0 and 1 not late
   * - lane 106
     - ``rate <= rate_load & ~16'h0200``
     - ``rate_bits``
     - fails, counters read 0x1FF
   * - block 93
     - ``rate <= rate_load & ~16'h0800``
     - ``rate_bits``
     - fails, counters read 0x7FF
   * - lane 19, block 106
     - ``edge_seen[3] && 1'b1`` in ``rate_enable``
     - ``rate_saturation``
     - fails, counters read 0x3F

In a run with the RTL's assertions in, the lane 90 copy already stops on the
ring's own comparison of its stream with a ring written in every cycle. The
sign-off's mutants run without assertions, so the bench must see the mutant
itself.

A first version of ``counter_resets`` put its windows in entries 0 to 2 only.
It caught the hand mutant that changes every entry but not the sign-off's
lane 109, which lies in another entry (run ``build/mutants/lane_tb``). The
version above fills all eight.

Bench list
----------

The list has twelve entries, the most that the sign-off takes, so the new
tests join existing entries. In the lists of release 1.2 and in the runs
below they are:

::

    +test=buffers            ->  +test=buffers,rate_bits
    +test=marks              ->  +test=marks,counter_resets,early_reset

The release 1.3 designs now have ``+test=marks,future`` in place of
``+test=marks``, and there the second entry becomes
``+test=marks,future,counter_resets,early_reset``.

``rate_saturation`` stays out of the list. A run of it alone took 22.1 s of
processor time in Verilator on the shared machine, and the sign-off stops each mutant
run at 20 s. Lane 19 and block 106 stay survivors in sign-off.

Runs with the new bench
-----------------------

The configurations ``build/mutants/hre_lane_tb.toml`` and
``build/mutants/hre_top_tb.toml`` run the patched RTL with the new bench and the
list above:

::

    signoff run build/mutants/hre_lane_tb.toml --only bench,mutants -j 3 --out build/mutants/lane_tb2
    signoff run build/mutants/hre_top_tb.toml -D lane_model=build/eco/rtl/lane/hre_lane.sv \
        --only bench,mutants -j 3 --out build/mutants/top_tb

Both bench checks passed, and so did both mutant checks.

.. list-table::
   :header-rows: 1

   * - Run
     - Bench runs together
     - ``buffers,rate_bits``
     - ``marks,counter_resets,early_reset``
     - All modules
     - Control logic
   * - lane, ``lane_tb2``
     - 70 s
     - 4.8 s
     - 5.7 s
     - 26 of 30
     - 19 of 20
   * - block, ``top_tb``
     - 74 s
     - 5.3 s
     - 6.8 s
     - 26 of 30
     - 16 of 20

In R032 the lane's runs took 63 s together and the block's 61 s, so the new
tests add about 10 s, and the sign-off notes that the bench is over 40 s as
it did before. The times are processor times on a machine that other work
shared. Lane 90, 106 and 109 and block 93 and 105 are caught in these runs.
In the block's run, mutants 11 and 108, caught by ``buffers`` in R032, hung
in ``reset_all`` with seed 2, which also counts as caught.

The same list also passed the bench check on the RTL of release 1.2
(``build/mutants/lane_rel12_bench`` and ``build/mutants/top_rel12_bench``, on
copies of ``signoff/hre_lane.toml`` and ``signoff/hre_top.toml``). With the
bench of ``+test=future`` merged in and its entry written as
``+test=marks,future,counter_resets,early_reset``, the bench checks of both
levels passed on the patched RTL (``build/mutants/lane_merge_bench`` and
``build/mutants/top_merge_bench``). That entry took 12.1 s in the lane's run and
12.2 s in the block's, under the 20 s at which the sign-off stops a mutant
run.

Not run
-------

- The gate-level runs of the new tests, which the sign-off's gatesim check
  makes in the next whole run.
- A mutant check with the bench of ``+test=future`` merged in. Only its bench
  check ran.
- ``rate_saturation`` in any sign-off run, and the old bench's lane draw on
  the second version of the patch.
- A draw with another seed, which would reach the far-ahead and cut logic
  that the patch adds. Neither draw put a mutant there.

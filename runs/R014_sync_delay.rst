R014: the workload with late synchronizer bits
==============================================

Commit b75fd71, ``make sync-delay`` on the RTL, 10 s for three seeds. The
synchronizer wrapper is replaced in this simulation by a model in which a new
level reaches the first stage one cycle late, at random, for each bit and each
change. The bits of a crossed count then arrive skewed by up to a cycle, as
they can on silicon. The workload sends 1,000 events at one accept per 120
cycles with 24 hits each, and the testbench checks every frame against the
model and its CRC.

.. list-table::
   :header-rows: 1

   * - Seed
     - Frames matching
     - Events lost
     - Late bits on the derandomizer's crossings
   * - 1
     - 1,000 of 1,000
     - 0
     - 15,434
   * - 2
     - 1,000 of 1,000
     - 0
     - 15,325
   * - 3
     - 1,000 of 1,000
     - 0
     - 15,427

The run fails when no bit on the derandomizer's crossings came late, and
``tests/cases/sync_delay_never_late.sh`` shows that with the late bits taken
out of the model.

Two design faults were also tried by hand and were not caught: the frame count
and the read pointer crossed in binary (with their Gray step assertions
removed), each in the workload, ``+test=random``, ``+test=buffers`` and
``+test=stops`` with late bits, for seeds 1 to 7. The read side only tests
whether the frame count it sees differs from the frames it has started, and
the write side's free count is taken a cycle late, so a transient wrong value
did not reach a frame in these runs. A crossing that is not a Gray code is
caught by the assertions ``a_commit_gray``, ``a_rd_ptr_gray`` and
``a_done_gray``, which fail at the first step that changes more than one bit.
The late-bit run shows that the Gray crossings tolerate the skew, but it is
not a test of a non-Gray crossing.

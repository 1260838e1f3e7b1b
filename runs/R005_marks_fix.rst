R005: counter reset that renumbers the crossings
================================================

Commit 2f432b1. The failing run of R003 was::

    ERROR at 20141.540 ns: event 15 lane 0 (crossing 30, window distance 7):
      seen absent 0 late 1 overflow 0 count 0, expected ... count 3

A counter reset in mid-orbit renumbers the crossings, but the lane kept its
history mark, so windows opened after it were compared with slots written
under the old numbering and judged late. The first fix restarted the mark at
such a reset, which then broke a window opened before the reset (event 13, 4
records for 3) and an accept taken in the same cycle as the reset (event 14,
new-numbered records). The final fix takes the count, the mark and the stream
state of the cycle that sees the accept, and only windows opened after the
mark wait for slots written after it. Hit readout engine interface, section
History marks, states that a window spanning such a reset has no specified
record set.

.. list-table::
   :header-rows: 1

   * - Figure
     - before
     - after
   * - Bench runs passing
     - 10 of 11
     - 11 of 11
   * - Lane WNS at placement, clk_lhc
     - +0.638 ns
     - +0.609 ns
   * - Top WNS at placement, clk_lhc / clk_ro / clk_cfg
     - +1.115 / +1.673 / +3.190 ns
     - +0.694 / +1.259 / +3.375 ns
   * - Top congested gcell edges
     - 0
     - 4

Not run: gate-level simulation, hold, clock trees and routing.

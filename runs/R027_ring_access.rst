R027: ring access
=================

The ring access of the plan (Power, Ring access) was built alone, without
clock gates, at commit 3bd258f, and the sign-off's power check was run on its
final layouts. The layouts are those of ``make build/hre_top/final.gds`` at
THREADS=8 in a build folder of their own.

First attempt
-------------

Commit c87d0f2 judged freshness (the lap-tag compare) and loaded the stream
count between the macro's read data and the stream flops. Synthesis estimated
the clock missed by 0.05 ns on that path:

::

    [FLOW-040] 17271 cells, 3816 of them registers; the clock of 8.32 ns is missed by 0.05 ns
    [FLOW-046] the latest path runs from u_ring.u_ring.u_macro/B_DOUT[0] to u_ring.stream_crossing[5]

and the lane's global route left 4 tracks over capacity near the ring's pins
(x 700 to 800 um, y 960 to 1,040 um), which stops the route stage. Commit
95dbe82 takes the read data straight into flops as release 1.1 does and
judges freshness in the next cycle, ahead of the window selector's compare.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (R026)
     - R027
   * - lane cells after placement / routing
     - 16,939 synthesized / 20,142
     - 17,317 / 20,381
   * - lane outline at 56%
     - 873.60 x 1,073.52 um (282 rows)
     - 873.60 x 1,088.64 um (286 rows)
   * - block outline
     - 3,548.64 x 1,406.58 um (4,991,446 um\ :sup:`2`)
     - 3,548.64 x 1,421.70 um (5,045,120 um\ :sup:`2`, over the goal)
   * - lane setup / hold (slow, fast), final
     - +0.689 / +0.102 ns
     - +0.283 / +0.083 ns
   * - top setup / hold (slow, fast), final
     - +1.003 / +0.100 ns
     - +0.401 / +0.094 ns
   * - ring ``RM_IHPSG13_2P_512x32`` power
     - 9.43 mW
     - 0.72 mW
   * - lane ``power_mw``
     - 35.40 mW
     - 26.97 mW
   * - top's own logic
     - 19.89 mW
     - 19.58 mW
   * - block (top's own logic and four lanes)
     - 161.5 mW
     - 127.5 mW

On the bench's workload on the RTL the ring is written on 4,231 of 21,979
cycles and read on 7,300 (19% and 33%). By the Liberty energies that is
about 2.4 mW; the check reports 0.72 mW for the macro from the activity of its
enable pins, and the difference was not traced. The lap tag and stream count
add about 40 flops, and the lane's cell area grew by 1.9%, so its outline at
56% grew by four rows and the block passed its area goal. That was mended in
R028.

The sign-off's power check cannot be run on a placed layout: on the lane's
placed DEF it stops with "extraction found no routed net". The ring lever is
therefore measured at the final stage only, and at placement by cells, area
and slack. The top's run in R027 counts its lanes at no power, since no lane
sign-off run of that layout existed; the block figure is the top's own logic
and four times the lane's run.

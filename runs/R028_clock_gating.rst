R028: clock gates
=================

The clock gates of the plan (Power, Clock gating) were added to the RTL of
both levels on top of the ring access of R027, and the layouts of commit
9d0bb61 were built with ``make build/hre_top/final.gds`` at THREADS=8. The
sign-off's power check was run alone on them, each level with its own output
folder.

Area
----

The first build with gates (fc3bde7 and 767c433) synthesized the lane to
17,142 cells, and the floorplan, which sizes the lane at 56% of its free
core, gave it 286 rows instead of 282. The block would have grown by 15 um
in height and passed its area goal, as in R027. Gates whose bank loads whole
when they open then took the bank's value without a hold multiplexer (the
rate counters, the hit map's odd and width fields, each window entry's
range and first-record fields, the mask words and the readback), and the
accept pipeline's and stream stage's data registers load on every cycle
(9d0bb61). The lane then synthesized to 16,187 cells and its floorplan came
back to 282 rows at 55.7%.

::

    [FLOW-040] 17142 cells, 3843 of them registers, area 558134.2   (fc3bde7 with 767c433)
    outline: die 873.60 x 1088.64 um, core 864.00 x 1081.08 um (286 rows)
    [FLOW-040] 16187 cells, 3843 of them registers, area 550720.9   (9d0bb61)
    outline: die 873.60 x 1073.52 um, core 864.00 x 1065.96 um (282 rows)

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (R026)
     - R027 (ring)
     - R028 (ring and gates)
   * - lane cells after placement / routing
     - 19,050 / 20,142
     - 17,317 / 20,381
     - 16,185 / 19,475
   * - top cells after placement / routing
     - 13,858 / 15,710
     - 11,399 / 15,617
     - 11,408 / 15,660
   * - lane utilization at placement
     - 55.9%
     - 55.9% (286 rows)
     - 55.7% (282 rows)
   * - lane setup at placement / final (slow)
     - final +0.689 ns
     - +0.690 / +0.283 ns
     - +0.536 / +0.734 ns
   * - lane hold, final (fast)
     - +0.102 ns
     - +0.083 ns
     - +0.083 ns
   * - top setup / hold, final
     - +1.003 / +0.100 ns
     - +0.401 / +0.094 ns
     - +0.466 / +0.111 ns
   * - lane ``power_mw``
     - 35.40 mW
     - 26.97 mW
     - 8.54 mW
   * - top's own logic
     - 19.89 mW
     - 19.58 mW
     - 11.08 mW
   * - block, the top's own logic and four lanes
     - 161.5 mW
     - 127.5 mW
     - 45.2 mW

The lane's 8.54 mW are 0.75 mW of SRAMs, 4.38 mW of flops (1.07 mW of them
the samplers, which are never gated), 2.75 mW of clock tree, 0.26 mW of
clock gates and 0.41 mW of logic. The top's 11.08 mW are 1.26 mW of SRAMs,
5.76 mW of flops, 3.18 mW of clock tree, 0.11 mW of gates and 0.77 mW of
logic. The largest banks left are the lanes' read data registers in the top
(1.22 mW, loaded on every cycle) and the samplers. The breakdown by unit and
bank is in ``R028_power_1_2.txt``.

The flat clock check of this layout gave ``clk_lhc`` an insertion of 3.224 ns
and a skew of 0.696 ns at the slow corner (0.7 ns allowed): the lanes'
flops arrive at 2.53 to 2.74 ns and the top's at 3.02 to 3.22 ns. Flat timing
in ``func`` at the fast corner missed by less than a picosecond on one input
port's hold (``acc_bcid[0]`` into ``u_accept.bcid_q[0]``). Both are followed
up in R029.

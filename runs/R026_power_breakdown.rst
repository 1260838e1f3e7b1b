R026: power breakdown of release 1.1
====================================

The sign-off's power check was run alone on the final layouts of release 1.1
(commit 35c65f6, the layouts of R023), each level with its own output folder:

::

    signoff run signoff/hre_lane.toml --only power -j 4 --out build/power_r026/hre_lane
    signoff run signoff/hre_top.toml --only power -j 4 --out build/power_r026/hre_top

Both passed their items, at the typical corner in ``func`` with the bench's
sustained workload (160 accepts, one every 120 cycles, 24 hits an event,
182.8 us). The check notes that glitch power is left out, and the block counts
each lane at the 35.40 mW of the lane's own run.

.. list-table:: Sign-off power figures, mW
   :header-rows: 1

   * - Figure
     - ``hre_lane``
     - ``hre_top``
   * - ``power_mw``
     - 35.40
     - 161.50
   * - ``clock_power_mw``
     - 6.27
     - 5.29
   * - ``sequential_power_mw``
     - 18.94
     - 12.57
   * - ``combinational_power_mw``
     - 0.72
     - 0.78
   * - ``macro_power_mw``
     - 9.47
     - 142.87 (four lanes 141.61, SRAMs 1.26)
   * - ``leakage_power_mw``
     - 0.005
     - 0.004

``scripts/power_breakdown.py`` groups ``power/instances.tsv`` by cell kind,
by unit and by register bank, and takes each flop's output toggle rate from
the workload's activity. Its output is ``R026_power_1_1.txt``. The main lines:

::

    hre_lane: macro 9.47 (ring 9.43, record store 0.04), flop 18.94, clock tree 6.21
    u_ring.u_ring.u_macro enable toggles a cycle: A_MEN 0.000, B_MEN 0.000 (held at 1)
    flops: 3537 in rarely loaded banks 17.69 mW, 237 in busy banks 1.26 mW
      g_strip.u_strip.rate        3.607 mW  768 flops  0.0003 toggles a cycle
      u_selector.map_width        2.239 mW  432 flops  0.0023
    hre_top own logic 19.89: flop 12.57, clock tree 5.21, SRAMs 1.26
      u_coin.entry_valid          1.189 mW  256 flops  0.0003
      u_accept.entry_coin         1.020 mW  256 flops  0.0005

.. list-table:: SRAMs: energy of an access in the PDK's typical Liberty, and power from the check
   :header-rows: 1

   * - Macro
     - Instances
     - Write, pJ
     - Read, pJ
     - Power, mW (release 1.1, R026)
     - Power, mW (release 1.2, R032)
   * - 2P 512x32
     - ring of each lane
     - 42.3
     - 36.0
     - 9.43
     - 0.71
   * - 2P 256x32
     - record store of each lane
     - 33.4
     - 26.0
     - 0.04
     - 0.03
   * - 1P 256x32
     - coincidence pipeline
     - 33.4
     - 26.0
     - 0.96
     - 0.96
   * - 2P 512x32
     - derandomizer, two macros
     - 42.3
     - 36.0
     - 0.17 and 0.12
     - 0.17 and 0.12

A clock edge with the macro's enables low takes no energy in these views.
The ring's ports are enabled on every cycle in release 1.1, which is the
9.43 mW. The derandomizers
(0.29 mW) and record store (0.04 mW) are enabled only for words used, and the
coincidence pipeline (0.96 mW) once a crossing.

Nearly every flop holds its data: a flop takes about 5 uW with its clock
running and its data still, and 94% of the lane's flops and 91% of the top's
change less than once in 20 cycles. Flops and the clock tree together are
71% of the lane and 89% of the top's own logic.

The levers derived from this breakdown are in the plan (Power). The split
into rarely loaded and busy banks uses a bar of 0.05 output toggles a cycle,
and the estimate of each lever is not a measurement.

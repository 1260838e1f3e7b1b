R022: die area levers of release 1.1
====================================

Release 1.0 (a56cec0) gave a block of 3,635.52 x 1,470.42 um (5,345,741
um\ :sup:`2`). Release 1.1 aims at 5,000,000 um\ :sup:`2` or less with an
outline between 2.4:1 and 2.6:1 and the same RTL. Each lever below was built
on a60d531 with its change applied, in a worktree with its own build folder,
with ``make THREADS=8`` (4 where two ran side by side), and committed as named
once kept. Each was judged at placement, where the
place stage runs a global route with adjustments of 0.65 on Metal2, 0.5 on
Metal3 and 0.15 above, stricter than the route stage's. Figures are from the
stage reports (``reports/place_timing_summary.txt``,
``place_congestion.rpt``, ``final_figures.txt``).

Where the area went
-------------------

The top band was 340 um tall and about half empty, 40.32 um margins stood
beside the lanes and three rows of port buffers under them. The band height
had been raised from 280 um because the corridor under the derandomizers
overflowed. The lane's outline follows its scan netlist at 56%, so the lane
shrinks only with its cell area or its macro halos.

Lane
----

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (R018)
     - 1.1 lane
   * - Cells after synthesis
     - 17,974
     - 16,937
   * - Scan cell area at placement (um2)
     - 368,764
     - 360,948
   * - Utilization on the free area
     - 55.8%
     - 55.8%
   * - Outline (um), area (um2)
     - 866.40 x 1,099.98, 953,023
     - 854.40 x 1,099.98, 939,823
   * - Tie cells at placement
     - 512
     - 82
   * - Congested gcell edges at placement
     - 0
     - 1
   * - Cells after routing
     - 21,265
     - 19,931
   * - Setup / hold slow / hold fast, final stage (ns)
     - +0.659 / +0.101 (worst)
     - +0.395 / +0.233 / +0.079

- Synthesis at ``-effort high`` (commit 7515c52) maps the same RTL to 1,037
  fewer cells and 2.1% less scan cell area. ``-goal area`` was tried first and
  gave the same netlist as before (the tool kept its balanced build). The
  lane's worst setup path is now the recovery of ``rst_lhc_n`` to the
  falling-edge first stages of the samplers (half a cycle, +0.395 ns).
- Tie cells (1bd0db0). Synthesis gives one tie net to about 250 constant SRAM
  pins (BIST inputs, byte masks, ``A_DLY`` and ``B_DLY``), and repair then
  gave every pin a tie cell of its own (RSZ-9912, 512 cells). Placement now
  gives each group of up to eight neighbouring pins of one macro, within 40
  um, one tie cell at the group's centre and marks the net so that repair
  leaves it whole: 82 cells for 510 pins. A first grouping by x alone mixed
  pins of both SRAMs on one net, which ran 370 um up the side channel and
  raised the lane's placement congestion from 3 to 171 gcell edges.
- Lane outline (8e57cdb). 1,760 sites instead of 1,785, the width at which the
  block comes to 2.5:1 with the band below; the height follows the netlist.
- Slew buffers. Of the 1,333 that placement adds in the new lane, 684 buffer
  ``rst_lhc_n`` and 619 ``scan_en``, each with 3,774 loads under the kit's
  fanout limit of 8 (at least 540 buffers a net). They are needed; the rest
  are single buffers on SRAM pins.
- Hold cells at SRAM inputs. The 2P 512x32 asks 0.85 to 1.38 ns of hold on its
  write inputs at the slow corner (PDK Liberty), against a flop's 0.3 to 0.4
  ns clock to output, so every write input gets delay. An attempt to clock
  the SRAMs 0.5 ns ahead of their tree (their clock pins moved to earlier
  taps of the built tree within 200 um) reached 0.3 to 0.8 ns ahead and still
  left 193 hold cells on 88 end points against 196, and was not kept.
- Routing-added hold cells. The new lane adds 3 at routing and 1 in the eco
  stage, all at SRAM inputs (``make cell-breakdown``).

Top band
--------

Each row is one placement of the top. Rows A to F used the release 1.0 lane,
rows G and H the 1.1 lane. The Metal5 straps across the top's SRAMs were 16 um
apart in 1.0; 48 um leaves Metal5 over the derandomizers 92% free.

.. list-table::
   :header-rows: 1

   * - Row
     - Band (um)
     - Metal5 strap pitch (um)
     - Other
     - Congested edges / tracks
     - Clock WNS at placement (ns)
   * - 1.0
     - 340
     - 16
     - margins 40.32 um, buffered strips
     - 3 / 3
     - -0.296
   * - A
     - 280
     - 16
     - lanes on the core's edges, macros flush, strips unbuffered
     - 835 / 1,483
     - -0.182
   * - B
     - 300
     - 16
     - as A
     - 284 / 328
     - -0.316
   * - C
     - 300
     - 48
     - as A
     - 44 / 53
     - -0.321
   * - D
     - 300
     - 16
     - as A, and each lane's port registers in eight rows above it
     - 623 / 871
     - -0.282
   * - E
     - 280
     - 48
     - as A
     - 814 / 1,742
     - -0.245
   * - F
     - 290
     - 48
     - as A
     - 299 / 442
     - -0.549
   * - G
     - 300
     - 48
     - as A, 1.1 lane
     - 53 / 59
     - -0.075
   * - H
     - 310
     - 48
     - as A, 1.1 lane
     - 5 / 5
     - not read

In row A the overflow lay in the corridor between the lanes' north edge and
the derandomizers, x 2,100 to 3,000 um, all but 93 of 835 edges horizontal.
In the placed block of row G, 294 signal nets cross the line x = 2,130 um at
the derandomizers' west end, 398 cross x = 1,000 um over the open band and
121 cross x = 3,300 um. The corridor was 74.76 um high there, 178 horizontal
tracks on each of Metal3 and Metal5. Opening Metal5 over the macros (C against
B) did most; enlarging the corridor did the rest. Placing each lane's port
registers above it (D) made the corridor worse, because it filled the
corridor's few rows with cells whose other side still crosses it, and was
dropped.

Row G went on to the route stage, whose global route left 2 tracks over on 2
vertical gcell edges at the derandomizers' south edge (x 2,412 um), and the
flow stops on any overflow. Row H, 310 um, was built to the end:

::

    overflow_edges 0
    overflow_tracks 0
    drc_violations 0
    antenna_violations 0
    cells 15306
    setup_wns_slow_ns 0.420
    hold_wns_slow_ns 0.277
    hold_wns_fast_ns 0.101
    insertion_clk_lhc_slow_ns 2.628

Its first eco stage stopped: the scan clock balance swung one readout tree
between 3.119 and 3.342 ns against the core tree's 3.226 ns, each side just
outside the 0.1 ns tolerance, for three rounds. A tree now moves only when it
lies more than 0.6 of a delay step away (ede1194); row H then settled in two
rounds.

Result: block 3,516.48 x 1,414.14 um, 4,972,795 um\ :sup:`2` (-7.0%),
2.49:1. The lane is 1.4% smaller, and the rest comes from the band (340 to 310
um) and the margins beside and below the lanes. The sign-off then asked for
the strip pins' port buffers that this floorplan had left out, and R023 gave
them a row under the lanes, with narrower channels and a lane of 1,800 sites
to keep the area: 3,548.64 x 1,406.58 um, 4,991,446 um\ :sup:`2`.

Not tried: a taller corridor with a lower strap pitch, moving the
derandomizers' data pins (fixed by the PDK macro), and grouping lanes' port
registers by region other than in D.

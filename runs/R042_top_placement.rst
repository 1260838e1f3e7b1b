R042: top placed along its data flow
====================================

Two attempts to place the top's logic along its data flow, so that the nets
of lanes 2 and 3 no longer run about 2 mm west through the corridor between
the lanes' north edge and the top band. The first boxed the top's units in
data-flow order (commit f4661bb with uncommitted changes, trials A to F). The
second holds each lane's port registers over that lane's north pins during
global placement and leaves the units to the placer (commit 30a0718 with
uncommitted changes to ``flow/top_placement.tcl``, ``flow/place.tcl``,
``flow/hre_top.tcl`` and ``flow/layout.mk``, trials G and H). Each trial was
built with ``make lane-final lane-views THREADS=4`` and ``make top-final
THREADS=4`` and measured with ``make top-figures``.

Cause
-----

In release 1.3 the top's units sit left of centre (centres: ``top_axi`` x 851
um, ``top_coin`` 912, ``top_accept`` 1,190, ``top_builder`` 1,644,
``top_derand`` 2,246, ``top_readout`` 3,169). Lane 3 has 139 mm of the 229 mm
of routed wire between the lanes' north pins and the top's logic, and its
longest connection, ``frag_take``, is 2,357 um. A connection is the net at a
lane pin followed through buffers and delay cells to the logic. Strips, clock
and scan pins are left out.

First attempt: unit boxes
-------------------------

A first placement orders each unit's registers and clock gates. They are then
spread over the unit's box and held while the main placement places the
logic. Regions could not be used, because the placer closes a region that
holds cells to all others (GPL-9040, then GPL-0301 at 700% outside them).

.. list-table::
   :header-rows: 1

   * - Trial
     - Boxes (x in um)
     - Place stage, congested edges / tracks
     - Outcome
   * - A
     - every unit, scaled from the first placement
     - 1,195 / 2,179
     - stopped at placement
   * - B
     - every unit, spread evenly
     - 241 / 299
     - stopped at placement
   * - C
     - all but ``top_derand``
     - 210 / 295
     - stopped at placement
   * - D
     - ``top_axi`` 4.8-400, ``top_builder`` 1,800-2,137, ``top_readout``
       2,900-3,543.84
     - 155 / 199
     - route stage: 10 tracks over on 10 edges under the coincidence SRAM
   * - E
     - as D, builder from 1,500
     - 43 / 45
     - route stage: 2 tracks over at x 1,584 um, y 1,116 um
   * - E2
     - as D, builder from 1,450
     - 24 / 25
     - clock tree stage: ``u_clocks.u_ro_mux.u_cell is 0.312 ns late, with
       0 delay cells to take out`` (shift clock balance)
   * - F
     - ``top_axi`` 4.8-400, ``top_builder`` 1,450-2,137
     - 20 / 20
     - final, route stage without overflow

The overflow of every trial lies in the band's neck under the coincidence
SRAM (x 1,551 to 1,998 um, 157 um of rows), which all traffic between the
band's halves crosses, and at the corridor's west end.

Trial F met every limit that was checked and gained 0.49 ns of block setup
over f4661bb without boxes, because the lanes' read registers then stood with
the bridge and the read multiplexer was local. It doubled the wire between
the lanes and the top (471.0 mm against 231.2 mm), since the lanes' read data
(34 nets a lane) ran to the west edge. It also lengthened lanes 2 and 3
(114.5 and 235.0 mm), added 4.2 mW to the top's power estimate and 18
congested edges at placement, and lowered flat hold at the fast corner from
+0.093 to +0.051 ns. The fragments did not get shorter (131.8 mm, longest
2,338 um). Trial F was therefore not taken.

Second attempt: lane port registers over the lanes
--------------------------------------------------

Every lane port is registered on the top side. Before global placement a
query finds each register whose Q reaches the pins of exactly one lane (and
otherwise only its own hold multiplexer) and each register whose D is the
only load of a lane output pin, in both cases through buffers and delay cells.
It finds 528 at 30a0718, 132 for each lane (``acc_*``, ``cfg_*`` and the
fragment bus except ``frag_take``), and no register that drives several lanes.
``frag_take`` is left to the placer, because its register also drives six
gates of the builder and of ``top_accept``. The registers are set into the
band's first rows over their lane, held through global placement and freed
before legalization. The units have no box.

.. list-table::
   :header-rows: 1

   * - Trial
     - Port registers
     - Place stage, congested edges / tracks
     - Outcome
   * - G
     - packed at their pins, 6 rows, one register's width left free after
       each
     - 37 / 39
     - route stage: 4 tracks over at x 2,247 and 2,909 um, y 1,116 to 1,152
       um
   * - G, other rows
     - packed at their pins: 8 rows with two widths free after each, 12
       rows with one, 16 rows with half of one
     - 34 / 44, 55 / 63, 19 / 21
     - 16 rows: route stage, 1 track over at x 2,909 um, y 1,116 um
   * - G2
     - evenly in columns over the span of the lane's pins: 6, 8 and 10 rows
     - 20 / 21 (6 rows), 16 / 16 (10 rows)
     - route stage: 1, 1 and 2 tracks over near x 2,900 um, y 1,116 um
   * - G3
     - as G2, 4 rows, span widened by 0 / 150 um on each side
     - 25 / 26, 9 / 9
     - route stage 2 tracks over / final
   * - H
     - as G2, 3 rows, span widened by 150 um on each side
     - 3 / 3
     - final, route stage without overflow
   * - H, wider
     - 2 and 3 rows, span widened by 250 um
     - 7 / 7, 4 / 4
     - placement only

Lanes 2 and 3 lie under the corridor, which has 14 rows. Packed at the pins,
the registers of lane 3 formed a dense block at the west end of its pins,
where all of the lane's hauls turn west, and the corridor overflowed there.
Spread over the pins' span widened by 150 um and kept to 3 rows, they fill
about 40% of those rows and the route stage passes.

Trial H is the only second-attempt trial measured further. ``make
flat-timing clock-check sampling-spread reset-release scan-shift
THREADS=4`` passed on its final layouts::

    flat hre_top at final, func mode, slow corner, propagated clocks
    clk_lhc        setup              0.145       0.000         0     18296
    PASS clk_lhc: insertion 2.864 ns (at most 5.1), skew 0.429 ns (at most 0.7)
    PASS sampling spread at the slow corner: every lane within 0.4 ns
    PASS reset release
    PASS scan shift: 12 chains shift their pattern through

A second ``make top-final`` of trial H gave the same final DEF.

Results
-------

Release 1.3 is the block of R037, read from its final database with its own
lane views. Its final-stage and place-stage figures are those of the release
1.2 top on which it stands, and its flat figures are those of R037. "30a0718"
is that commit built with the placer alone, with the same lane netlist as
trial H. The top's power is an estimate by the layout tool's report of the top
alone at the typical corner with the extracted wires, each input toggling 0.1
times a cycle at a duty of 0.5 and the activity propagated. The lanes' views
carry no power. It is not the sign-off's figure, which needs the release run.
Corridor figures are from a global route of the final placement with the route
stage's layer adjustments, over the 2,304 gcells between the lanes' north edge
and the derandomizers' south edge, east of the derandomizers' west end.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 (R037)
     - 30a0718
     - trial H
   * - Lane to top, routed total (mm)
     - 228.5
     - 232.6
     - 68.9
   * - per lane 0 / 1 / 2 / 3 (mm)
     - 27.9 / 20.3 / 41.4 / 138.9
     - 32.8 / 21.5 / 42.5 / 135.9
     - 17.0 / 15.5 / 16.6 / 19.8
   * - Longest (um), lane 3 ``frag_take``
     - 2,357
     - 2,450
     - 2,281
   * - Fragments only, total (mm)
     - 90.8
     - 87.8
     - 24.4
   * - Signal wire at the route stage's global route (mm)
     - not recorded
     - 1,646
     - 1,742
   * - Cells after routing
     - not recorded
     - 16,155
     - 16,521
   * - Corridor, horizontal usage / capacity
     - 0.788, 94 gcells full
     - 0.790, 113 full
     - 0.830, 203 full
   * - Corridor, vertical usage / capacity
     - 0.549, 8 full
     - 0.549, 5 full
     - 0.583, 12 full
   * - Nets across the corridor's west end
     - 275
     - 286
     - 289
   * - Place stage congestion, edges / tracks
     - 0 / 0
     - 0 / 0
     - 3 / 3
   * - Top power estimate (mW), of it SRAMs
     - 22.21, 0.74
     - 24.67, 0.62
     - 18.78, 0.75
   * - Block setup, slow, final stage (ns)
     - +0.446
     - +0.604
     - +0.145
   * - Block hold, slow / fast, final stage (ns)
     - +0.404 / +0.140
     - +0.418 / +0.140
     - +0.418 / +0.128
   * - Flat setup, func, slow / hold, func, fast (ns)
     - +0.446 / +0.093
     - +0.442 / +0.093
     - +0.145 / +0.093
   * - Flat shift hold / output hold, fast (ns)
     - not recorded / +0.299
     - +0.093 / +0.300
     - +0.093 / +0.244
   * - Flat recovery, slow / removal, fast (ns)
     - not recorded
     - +0.622 / +0.311
     - +0.533 / +0.222
   * - ``clk_lhc`` insertion / skew, slow (ns)
     - 3.103 / 0.487
     - 2.823 / 0.364
     - 2.864 / 0.429
   * - ``clk_ro`` insertion / skew, slow (ns)
     - 1.345 / 0.035
     - 1.119 / 0.075
     - 1.320 / 0.048
   * - Sampling spread, slow / fast (ns)
     - 0.196 to 0.202 / 0.070 to 0.078
     - 0.300 to 0.309 / 0.100 to 0.101
     - 0.316 to 0.323 / 0.100 to 0.101

Trial H meets every limit that was checked and cuts the wire at the lanes'
pins from 232.6 to 68.9 mm, lane 3's from 135.9 to 19.8 mm. The haul does not
go away: it moves onto the port registers' own nets, which run from register
to register, and the block's wire grows by 96 mm. The registers no longer
stand where the placer would put them, and the short capture nets take 241
more hold delay cells (893 against 652). The corridor is fuller, because lanes
2 and 3's hauls now leave from its lowest rows, and the route stage passes
with little to spare (trials G to G3 overflowed by 1 to 4 tracks near the
same place).

The block's setup falls from +0.604 to +0.145 ns. Its worst path is that of
R013 with the wire on the other side: lane 3's captured ``cfg_error``
(``u_axi.lane_error_q[3]``, now over lane 3) drives the read multiplexer's
select at the bridge, through an ``a22oi_1`` with a 1.55 ns slew and a
``buf_1`` driving 0.21 pF, to ``u_axi.bridge_rdata[9]``. The reset release of
the top's port registers is the next: ``u_clocks.top_release_q`` reaches the
fragment registers over lane 3 through a chain of about 40 repair buffers,
with +0.823 ns of recovery slack at the block level.

The sampling spread rises from 0.309 to 0.323 ns with the same lane netlist,
so the change comes from the top's side (which part was not traced), and it
stays 0.077 ns under its limit. The top's power estimate falls by 5.9 mW.
That was not traced: the estimate is vectorless, and the short nets at the
lane outputs carry the activity that the tool gives those outputs.

Not run: the sign-off, the own checks other than the five above, ``make
worst-paths``, the place-stage figures (``STAGE=place``) of trial H, and the
flat checks of the other trials. Unit boxes were not tried together with the
port registers. Trial H used one placement seed. The register query, which
finds 528 registers before repair, finds only 304 of them in the routed
block (repair and hold cells change the nets), so the distance from register
to pin was read on those 304 only: 67 um on average along x, 158 um at most.

Trial I: the acknowledge and error registers left with the bridge
-----------------------------------------------------------------

Trial H's worst path showed that the bridge's read multiplexer selects on the
lanes' ``cfg_ack`` and ``cfg_error``, so their capture registers belong with
the bridge. Trial I (commit after 30a0718 with ``port_register_free_pins``
set to those two pins) holds 520 port registers over the lanes, 130 a lane,
and leaves the 8 others to the placer. Everything else is trial H.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 (R037)
     - placer only (30a0718)
     - trial H
     - trial I
   * - lane to top, total (mm)
     - 228.5
     - 232.6
     - 68.9
     - 78.3
   * - per lane 0 / 1 / 2 / 3 (mm)
     - 27.9 / 20.3 / 41.4 / 138.9
     - 32.8 / 21.5 / 42.5 / 135.9
     - 17.0 / 15.5 / 16.6 / 19.8
     - 16.8 / 16.3 / 21.1 / 24.2
   * - longest (um)
     - 2,357
     - 2,450
     - 2,281
     - 2,228 (lane 3 ``cfg_error``)
   * - corridor, horizontal usage over capacity (full gcells)
     - 0.788 (94)
     - 0.790 (113)
     - 0.830 (203)
     - 0.824 (198)
   * - top power estimate (mW)
     - 22.21
     - 24.67
     - 18.78
     - 18.33
   * - block setup, slow, flow's figure (ns)
     - +0.446
     - +0.604
     - +0.145
     - +0.593
   * - block hold, fast (ns)
     - +0.140
     - +0.140
     - +0.128
     - +0.129
   * - cells after routing
     - 15,978
     - 16,155
     - 16,521
     - 16,982
   * - flat setup (slow) / hold (fast), func (ns)
     - +0.446 / +0.093
     - +0.442 / +0.093
     - +0.145 / +0.093
     - +0.442 / +0.093
   * - flat shift output hold, fast (ns)
     - +0.299
     - +0.300
     - +0.244
     - +0.218
   * - flat recovery (slow) / removal (fast) (ns)
     - +0.676 / +0.327
     - +0.622 / +0.311
     - +0.533 / +0.222
     - +0.593 / +0.268
   * - ``clk_lhc`` insertion / skew, slow (ns)
     - 3.103 / 0.487
     - 2.823 / 0.364
     - 2.864 / 0.429
     - 3.263 / 0.487
   * - sampling spread, slow (ns)
     - 0.196 to 0.202
     - 0.300 to 0.309
     - 0.316 to 0.323
     - 0.341 to 0.351

The flat setup is the lane's own path again, and the block's worst setup
path is no longer a haul. The acknowledge and error nets of lane 3 are now
the longest at the lanes, and the lane-to-top wire is 10 mm more than in
trial H. Trial I has 461 more cells than trial H, from hold repair.
``make flat-timing clock-check sampling-spread reset-release scan-shift
check-channels tm2-spacing`` passed on it.

The sampling spread rose by 0.04 ns with the top's placement. A probe of lane
0's 96 first stages at the slow corner splits it: the clock arrival over the
stages spreads by 0.106 ns (0.060 in release 1.3), the rise-edge stages 0.03
to 0.10 ns later than the fall-edge ones, and the strip delay from the block
pin by 0.249 ns (0.202). The strip part comes with the new lane layout, and
the clock part with the top's tree at the lane's clock pin. It stays 0.05 ns
under its limit of 0.4 ns.

Trial I is the placement of release 1.4. Not run on trial I: the sign-off
(the release run makes it), ``make worst-paths``, and a second placement
seed.

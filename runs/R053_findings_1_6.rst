R053: release 1.6's flat setup, block IR drop and clk_lhc insertion
===================================================================

Three figures of release 1.6 (run R052) moved against release 1.5 (run R048)
without a cause in the release notes. The flat setup slack at the slow corner
fell from +0.410 to +0.241 ns, the block's static IR drop rose from 0.060% to
0.120%, and the ``clk_lhc`` insertion at the slow corner rose from 2.847 to
3.044 ns. All three causes lie in the top's own layout. Two of them come from
the top's clock tree stage, which moved the ``clk_lhc`` clock mux and the
trunk of its tree east, away from the clock divider. None of the three can be
mended in the metal of release 1.6's routed lane.

.. list-table::
   :header-rows: 1

   * - Finding
     - Where
     - Cause
     - Fix
   * - flat setup +0.241 ns
     - top, ``u_axi.bridge_write`` to ``u_axi.bridge_rdata[17]``
     - the write flag's net now also feeds lane 3's write enable, and the read
       decoder waits behind a ``sg13g2_buf_1`` on 936 um of wire
     - not in the lane's metal. In the top's metal one input moved (flat
       +0.241 to +0.341 ns), the rest at the respin
   * - block IR drop 0.120%
     - top, VDD, x 2,030 to 2,075 um at y 1,126 um, above lane 2
     - the ``clk_lhc`` trunk's buffers now stand there
     - none needed (limit 1.5%), the map to be read again at the respin
   * - ``clk_lhc`` insertion +0.197 ns
     - top, first stage: pin, clock mux and root buffer
     - the divider's clock buffer hangs on the mux output across 425 um, and
       the mux stands 144 um further from the pin
     - none in metal, the respin keeps the mux beside the divider

Layouts and checks
------------------

Release 1.6's figures were read from the build of main (commit
d92cbce), built from the same inputs as R052's clean clone of 36e10ec. Every
stamp of both levels matched its inputs before the checks ran, so no stage was
built again. Release 1.5 was rebuilt from commit e6fca81 by the frozen start's
rule (``make build/release_1.5/src/build/hre_top_eco/final.def THREADS=4``, 6
minutes), and its checks ran inside ``build/release_1.5/src`` with its own
Makefile, where the ECO configurations are the design that ships. Both
releases reproduce their run records:

.. list-table::
   :header-rows: 1

   * - Figure
     - R048
     - release 1.5 rebuilt
     - R052
     - release 1.6
   * - flat setup, slow, func (ns)
     - +0.410
     - +0.410
     - +0.241
     - +0.241
   * - flat hold, fast, func (ns)
     - +0.093
     - +0.093
     - +0.093
     - +0.093
   * - flat recovery / removal, slow (ns)
     - +0.659 / +0.924
     - +0.659 / +0.924
     - +0.709 / +0.947
     - +0.709 / +0.947
   * - ``clk_lhc`` insertion / skew, slow (ns)
     - 2.847 / 0.451
     - 2.847 / 0.451
     - 3.044 / 0.290
     - 3.044 / 0.290
   * - ``clk_ro`` insertion / skew, slow (ns)
     - 1.176 / 0.035
     - 1.176 / 0.035
     - 1.338 / 0.047
     - 1.338 / 0.047
   * - static IR drop, block
     - 0.060%
     - 0.060% (0.721 mV)
     - 0.120%
     - 0.120% (1.444 mV)
   * - static IR drop, lane
     - 0.065%
     - 0.065% (0.774 mV)
     - 0.041%
     - not run

The paths, clock arrivals and nets below come from timing sessions on the flat
design of each release, set up by ``scripts/flat_design.tcl`` at the slow
corner in func mode with the checks' scaled parasitics, and from the stage
DEFs, logs and reports of both levels. The IR figures are the sign-off's own
(``--only ir``), and their maps were read from its ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv``.

Flat setup
----------

The worst flat setup path of release 1.6 lies inside the top's configuration
bridge. It starts at the write flag ``u_axi.bridge_write$_DFFE_PP_``, clocked
by ``clk_cfg``, and ends at ``u_axi.bridge_rdata[17]$_DFFE_PP0P_/D``, clocked
by ``clk_lhc`` one ``clk_lhc`` period later. It passes no lane port and no
lane cell, and the flat figure therefore equals the top's own flow figure
(``setup_wns_clk_lhc_slow_ns 0.241`` in its final figures). The same path had
+3.796 ns in release 1.5. Release 1.5's worst path, the window selector's
stream match in every lane (``u_ring.data_primed`` to
``u_window.stage_past[0]``, +0.410 ns), now has +1.050 ns, because the lane's
repair keeps 0.5 ns more setup on the window selector's registers (run R050).

The bridge's RTL is the same in both releases, but its synthesized netlist is
not. In release 1.5 the flag has one load, an inverter that placement sized to
``sg13g2_inv_4`` beside the flop. Its output runs 770 um east to the read
decoder, and the branch toward lanes 2 and 3 starts there with a buffer of its
own. In release 1.6 the flag drives three loads itself: the read decoder's
inverter ``_11970_``, a nand4 of the decoder and lane 3's write-enable gate
``_16767_`` at x 2,743 um beside lane 3's port registers. Its net spans 2.3 mm
from the flop at x 408 um, and placement buffered it with three slew buffers,
the read decoder's inverter hanging from the second one (``load_slew16107`` at
x 1,127 um). The clock tree stage's sizing pass, which sizes cells for slack
and area on paths that meet, turned that buffer and the one after it
(``rebuffer17620``) from ``sg13g2_buf_2`` into ``sg13g2_buf_1``. Once routed,
``load_slew16107`` drives 936 um of wire (0.235 pF) to the inverter and on to
x 1,996 um, which costs 1.260 ns and leaves a slew of 1.48 ns, and the
inverter after it takes 0.995 ns. The top's route stage reported the path at
+0.403 ns and its ECO stage at +0.241 ns, after it had sized
``load_slew16108`` up and routed its nets again.

The clocks moved in the path's favour. The launch came 0.369 ns earlier, since
the divider now takes its clock at the mux output (see the insertion below),
and the capture 0.179 ns later.

::

    release 1.6, flat_timing_func_slow.rpt
       0.580    2.860 ^ u_axi.bridge_write$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
       0.531    3.391 ^ load_slew16108/X (sg13g2_buf_2)
       1.281    4.672 ^ load_slew16107/X (sg13g2_buf_1)
       0.996    5.669 v _11970_/Y (sg13g2_inv_1)
       ...
       1.219    9.515 v _15498_/Y (sg13g2_nand4_1)
                0.241   slack (MET)

    release 1.5, the same start and end
       0.398    3.047 ^ u_axi.bridge_write$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
       0.260    3.306 v _10139_/Y (sg13g2_inv_4)
       ...
                3.796   slack (MET)

    release 1.6, build/hre_top/cts.log
    [INFO RSZ-0051] Resized 1051 instances: 316 up, 0 up match, 735 down, 0 VT

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - Release 1.5
     - Release 1.6
   * - worst flat setup path
     - ``u_laneN/u_ring.data_primed`` to ``u_window.stage_past[0]``, +0.410 ns
     - ``u_axi.bridge_write`` to ``u_axi.bridge_rdata[17]``, +0.241 ns
   * - ``bridge_write`` to ``bridge_rdata[17]`` (ns)
     - +3.796
     - +0.241
   * - its data path, clock to D (ns)
     - 3.699
     - 7.734
   * - launch ``clk_cfg`` / capture ``clk_lhc`` arrival (ns)
     - 2.649 / 2.289
     - 2.280 / 2.468
   * - stream match, every lane (ns)
     - +0.410
     - +1.050
   * - loads of ``bridge_write`` in the synthesized netlist
     - 1
     - 3
   * - driver ahead of the read decoder's inverter
     - the flop, then ``sg13g2_inv_4``
     - ``sg13g2_buf_2``, then ``sg13g2_buf_1`` on 936 um
   * - other ``bridge_rdata`` ends from ``bridge_write`` below 1 ns (ns)
     - none
     - +0.323, +0.492, +0.538

The path has no cell or wire in the lane, so no change in the lane's metal can
mend it. A change in the top's metal can. The inverter's input ``_11970_/A``
is moved from ``net16107`` to ``net16108``, whose wire already ends 2.4 um
away at ``load_slew16107/A``, and the read decoder no longer waits for the
weak buffer. A timing session with that edit gave +2.074 ns on the path at the
slow corner and a hold slack of +0.901 ns at the fast corner (was +1.331 ns),
with the new pin's short wire left out of the parasitics. The flat setup would
then be +0.341 ns, from ``u_axi.bridge_addr[5]`` to the same register through
the read multiplexer, whose long nets are also slower than in release 1.5 (its
worst read data end had +0.587 ns there). The edit was neither drawn, routed
nor extracted. The next full respin should keep the same margin on the
bridge's read data registers through the top's clock tree and ECO stages that
the lane keeps on its window selector, so that the repair on routed wires
sizes the buffer up or rebuffers the decoder and the read multiplexer.

Block IR drop
-------------

The block's figure is the top's VDD rail, 1.444 mV at its worst pin against
0.719 mV on VSS. The worst pin is that of ``clkbuf_4_0_0__00506_``, a
``sg13g2_buf_16`` of the ``clk_lhc`` tree's trunk at (2,054, 1,126) um, in the
band of lane 2's port registers above lane 2. The Metal1 rails at y 1,118.88
and 1,126.44 um between the via stacks at x 2,014.8 and 2,074.8 um now carry
seven clock buffers (the trunk's levels 1 to 4, two leaves and the buffer
after lane 2's clock gate) and lane 2's clock gate: 0.174 mW in that span,
against 0.052 mW and a single leaf buffer in release 1.5. The rail at y
1,126.44 um sags by 1.37 to 1.44 mV from x 2,030 to 2,070 um, against 0.20 mV
there in release 1.5. Release 1.5's worst pin was the tree's root buffer
(``clkbuf_0__00506_``) at 0.721 mV, which in release 1.6 sees 0.536 mV.

The trunk stands there because the clock tree stage built it east from the
mux, whose move is traced in the next section: in release 1.5 its first four
levels stood at x 1,232 to 1,260 um. The other suspects were ruled out:

- The supply grid is the same. The special wiring of VDD (11,357 shapes) and
  VSS (11,239 shapes) in the final DEFs is identical between the releases.
- No spare island stands in the hot span (release 1.5 had one there).
- Decap cells draw no current in a static analysis, and the span holds fewer
  of them than in release 1.5 (16 against 28).
- The lanes' current is not in the block's figure in either release. The
  check gives the four lane instances 0 W, and its total is the top's own
  power (13.3 mW in release 1.6, 13.1 mW in release 1.5).

::

    release 1.6, build/signoff/h_findings_top/ir/VDD.log and VSS.log
    Net              : VDD
    Total power      : 1.33e-02 W
    Worstcase IR drop: 1.44e-03 V
    Net              : VSS
    Worstcase IR drop: 7.19e-04 V

    lowest VDD pins
      1.198556 V  clkbuf_4_0_0__00506_ (2053.7, 1125.9)
      1.198557 V  u_axi.lane_cfg_wdata[86]$_DFFE_PP0P_ (2054.5, 1126.9)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - block static IR drop, VDD (mV, %)
     - 0.721, 0.060%
     - 1.444, 0.120%
   * - VSS (mV)
     - 0.561
     - 0.719
   * - worst pin
     - root buffer ``clkbuf_0__00506_`` (1,709, 1,119)
     - trunk buffer ``clkbuf_4_0_0__00506_`` (2,054, 1,126)
   * - power in the span x 2,014.8 to 2,074.8 um, y 1,115 to 1,135 um
     - 0.052 mW, 1 clock buffer
     - 0.174 mW, 7 clock buffers
   * - first four trunk levels, x (um)
     - 1,232 to 1,260
     - 2,015 to 2,054
   * - supply shapes, VDD / VSS
     - 11,357 / 11,239
     - identical
   * - lane instances in the block's figure
     - 0 W
     - 0 W
   * - lane's own figure
     - 0.065%
     - 0.041% (R052)

The hot spot is in the top, and the lane's own drop fell, so the lane's metal
holds no fix. The figure is 0.120% against the specification's 1.5% per level
and needs no fix in the metal. The top's metal could take a further via stack
from the rails to the grid at x 2,044.8 um in those two rows, which was not
tried. For the next full respin, the trunk's place follows the clock fix
below, and the IR map should be read again there.

clk_lhc insertion
-----------------

The 0.197 ns lies in the top's part of the tree, at its first stage: the
``clk_lhc`` pin, the clock mux ``u_clocks.u_lhc_mux.u_cell`` and the root
buffer ``clkbuf_0__00506_``. The rise at the root buffer's output came 0.338
ns later (0.648 to 0.986 ns), and every sink of the block inherits it. Below
the root the top's tree to its latest sink is 0.141 ns shorter, and the lane's
own part, from its clock pin to its latest sink, fell from 1.54 to 1.45 ns, so
the latest top sink moved by 0.197 ns and the lanes' clock pins by 0.37 ns.

Two nets at the root grew. The mux's output net now also feeds ``buf17895``,
the buffer that the clock tree stage puts beside the clock divider, through
425 um of wire, so the net has 471 um and 0.095 pF in place of 117 um and
0.036 pF. The mux itself stands 144 um further from the pin, so the pin's net
grew from 577 to 733 um and from 0.062 to 0.123 pF. The mux's delay rose from
0.280 to 0.446 ns and its output slew from 0.137 to 0.313 ns, which also slows
the root buffer (0.223 to 0.298 ns, early figures of the capture clock path).

Both follow from the clock tree stage. Before the tree is built the stage
moves the divider beside the mux's placed position, under the pin (x 1,320 um
in release 1.6, 1,312 um in release 1.5), and holds it there. During the stage
the mux moved east to x 1,748 um, beside the root buffer (1,604 um in release
1.5, 99 um from its root buffer), and the trunk was built east of it, over
lane 2. The stage taps the divider at the tree buffer within 200 um whose
arrival best matches the one it wants. In release 1.5 the trunk passed 64 um
from the divider, and the tap was ``clknet_3_0_0__00506_`` at 1.030 ns (1.062
ns wanted). In release 1.6 only buffers of level 6 and deeper lie within
reach, none near the wanted arrival, so the stage fell back to the root net
itself, the mux output, at 0.390 ns (0.858 ns wanted), and joined the
divider's buffer to it across 425 um.

::

    release 1.5, build/release_1.5/src/build/hre_top/cts.log
    clk_cfg, pass 2: the clocks are -0.043 ns apart, divider u_clocks.divider_q$_DFF_PP0_ goes to clknet_3_0_0__00506_ (1.042 ns, 1.085 ns wanted)

    release 1.6, build/hre_top/cts.log
    clk_cfg, pass 1: the clocks are 1.389 ns apart, divider u_clocks.divider_q$_DFF_PP0_ goes to _00506_ (0.390 ns, 0.858 ns wanted)
    clk_cfg, pass 2: the clocks are -0.455 ns apart, divider u_clocks.divider_q$_DFF_PP0_ goes to _00506_ (0.512 ns, 0.966 ns wanted)

    make clock-check, slow corner       release 1.5               release 1.6
    clock    region    sinks    min_ns    max_ns      sinks    min_ns    max_ns
    clk_lhc  top        2284     2.568     2.847       2288     2.778     3.044
    clk_lhc  u_lane0    3846     2.412     2.641       3868     2.784     2.915
    clk_cfg  top         192     2.637     2.649        192     2.269     2.286

.. list-table::
   :header-rows: 1

   * - Figure, slow corner unless named
     - Release 1.5
     - Release 1.6
   * - ``clk_lhc`` insertion, slow / typical / fast (ns)
     - 2.847 / 1.751 / 1.113
     - 3.044 / 1.850 / 1.174
   * - ``clk_lhc`` skew (ns)
     - 0.451
     - 0.290
   * - pin net, routed length and load
     - 577 um, 0.062 pF
     - 733 um, 0.123 pF
   * - mux output net, loads, length and load
     - 1, 117 um, 0.036 pF
     - 2, 471 um, 0.095 pF
   * - rise at the mux output / root buffer output (ns)
     - 0.397 / 0.648
     - 0.653 / 0.986
   * - rise at the lanes' clock pins (ns)
     - 1.069 to 1.112
     - 1.438 to 1.501
   * - lane clock pin to latest lane sink (ns)
     - 1.54
     - 1.45
   * - latest top sink (ns)
     - 2.847 (``u_accept.lane_acc_bcid[36]``)
     - 3.044 (``u_accept.lane_acc_bcid[38]``)
   * - divider's tap and its arrival (ns)
     - ``clknet_3_0_0__00506_``, 1.042
     - mux output ``_00506_``, 0.512
   * - ``clk_cfg`` insertion (ns)
     - 2.649
     - 2.286

A timing session on release 1.6 with ``buf17895/A`` taken off the mux output
gave 0.467 ns at the mux output, 0.706 ns at the root buffer and 2.763 ns at
the latest top sink, below release 1.5's insertion. The divider was left
unclocked in that session, so it shows the cost of the branch and is no fix.

No change in the lane's metal helps, since the lane's part of the tree got
shorter. The top's metal holds no fix either. Every tree net within reach of
the divider arrives at 2.03 ns or later at the slow corner, against 0.93 ns at
the divider's buffer now, so moving the tap would delay ``clk_cfg`` by more
than 1 ns and break the bridge path above, which holds +0.241 ns only with the
earlier ``clk_cfg``. Even the tap that the stage wanted would cost that path
about 0.45 ns. The next full respin should keep the mux under the pin beside
the divider, for example by holding the mux in place with the divider before
the tree is built, and should never tap the divider on the mux output. The
bridge path must be mended in the same respin. The IR map of the top should be
read again with the trunk where that tree puts it.

Runs
----

In the working tree of main at d92cbce, whose Makefile was unchanged while
they ran:

- ``make flat-timing clock-check RELEASE=1.6 LAYOUT_STAGE=final THREADS=4``
  (58 s). The parasitics of both levels were extracted again into
  ``build/checks/1.6/final`` first.
- ``signoff run signoff/hre_top.toml --only ir -j 4 --out
  build/signoff/h_findings_top`` (447 s), ``PASS ir`` at 0.120%.

In ``build/release_1.5/src``:

- ``make flat-timing clock-check RELEASE=1.5 LAYOUT_STAGE=final THREADS=4``
  (63 s). It wrote the top's ECO layout again (``flow/eco_top.tcl``) before
  the checks, and the figures match R048.
- ``make eco-sources`` and the top's hand-off LEF and Liberty, which the
  lane's sign-off configuration reads.
- ``signoff run signoff/hre_lane_eco.toml --only ir -j 4 --out
  build/signoff/hre_lane_eco`` (267 s), since the top's run reads the lane's
  report, at 0.065%.
- ``signoff run signoff/hre_top_eco.toml --only ir -j 4 --out
  build/signoff/h_findings_top`` (276 s), at 0.060%.

The first tries of the last two runs failed on missing inputs (the patched
testbench, the lane's report and the top's hand-off LEF) and were run again
once these were made.

Not run
-------

- The sign-off's timing check of either level, so the block's +0.453 ns
  (R052) was not traced to a path. It comes from the check's own extraction
  and the lane's Liberty view, and the bridge path lies wholly in the top.
- The lane's IR check of release 1.6. Its 0.041% is R052's.
- Any of the three fixes in a layout. The two edits were made in timing
  sessions only, with estimated parasitics on the edited nets, and neither
  was drawn, routed, extracted or checked for DRC. The respin changes were
  not tried in the flow.
- The flat timing at the fast corner and in shift mode beyond the figures
  listed, and the hold checks of a later ``clk_cfg``.

Weaknesses
----------

- The check gives each lane instance 0 W, so the block's 0.120% is the drop
  of the top's own 13.3 mW. The lanes' 4 x 8.67 mW reach them through the
  top's grid and are in no IR figure.
- The top's run read ``build/signoff/hre_lane/report.json`` as the lane's
  report, left in the build folder by an earlier run of another layout. It
  does not change the figure, since the lanes carry 0 W in it.
- Why the top's synthesis now ties lane 3's write enable to the flag itself
  was not traced. The top's RTL changed in the fragment builder only.
- Why the tree moved the mux 428 um from the pin, 144 um further than in
  release 1.5, was not traced past the clock tree stage's log.

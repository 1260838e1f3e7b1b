Hit readout engine integration notes
====================================

The hit readout engine ``hre_top`` is a hard block of the trigger ASIC in IHP
SG13G2, clocked at 120.24 MHz. Four copies of the hardened lane ``hre_lane``
stand in a row along its south edge, lanes 0 to 3 from west to east, with
14.88 um channels between them and lanes 0 and 3 on the core's west and east
edges. Each lane takes the strips of one RPC layer from the block's south
pins, through a row of port buffers under the lanes. The top band, 310 um
tall, runs along the north edge and holds the accept logic, the event
builder, the derandomizer and the AXI4-Lite slave, with three of the block's
11 SRAMs. Coincidence results and accepts enter on the north edge, event
frames leave on the east edge, and configuration and test use the west
edge. Ports, registers and protocols are specified in Hit readout engine
interface, and the floorplan, clocking, scan and power grid are derived in
Hit readout engine implementation plan.

Release 1.9 is a full mask set. For every input that the interface
allows, it has the function of release 1.8 at the block's pins. Its
coincidence pipeline also returns each accept's result when accepts come
closer than the one per crossing that the interface allows for
``acc_strobe`` (Hit readout engine design review, DR81); the interface still
does not allow them, and release 1.8 meets the interface there. Against
release 1.7, release 1.8 mended seven faults (DR67 to DR73): the coincidence
word across changes of ``COIN_LATENCY``, a window 1,781 crossings behind its
accept, the count of frames discarded by ``rst_ro_n``, the AXI slave during
``rst_lhc_n``, the stop of ``clk_cfg_out`` when both of its resets are
asserted, and the derandomizer's write port at ``rst_lhc_n``; and
``clk_cfg_out`` restarts one ``clk_lhc`` edge later than in release 1.7
(section Resets). Both levels are built from the RTL inside release 1.5's
outline and with its pins in the same order, so the chip's floorplan takes
release 1.9 in release 1.8's place. The sign-off of each level checks its
ports, pins, pin order and outline against a start DEF that holds release
1.5's outline, rows, macros and pins, and ``make supply-pins`` checks its
supply pins against the same start.

Release 1.9's lane is release 1.8's: the same RTL and flow build a lane whose
final DEF and GDS equal release 1.8's byte for byte, so the lane's own figures
below are also those of release 1.8's lane. The top's layout is new. Every figure below was measured on release 1.9's
layouts in its release run R063, a clean clone of commit 5a7cff8, unless it
names another run.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Module and instances
     - Outline
     - Signal pins
     - Supply pins
   * - lane
     - ``hre_lane``, ``u_lane0`` to ``u_lane3``
     - 873.60 x 1,073.52 um
     - 191, on Metal4 (143 north, 48 south)
     - ``VDD``, ``VSS`` on TopMetal1
   * - block
     - ``hre_top``
     - 3,548.64 x 1,406.58 um (2.52:1)
     - 426, on Metal3 and Metal4
     - ``VDD``, ``VSS`` on TopMetal2

The outlines and pin counts are those of the final DEF of both levels, and
the frozen check holds both levels to those of release 1.5's start. The hand-off
LEF views of both levels, the lane's being the one that the top was built
against, have the same size and the same signal pins, each
on the same layer and at the same centre as in the DEF. The lane's pins are
reached only through the top and are listed here for reference.

Pins
----

The counts and positions below are those of the PINS section of the block's
final DEF. The floorplan puts the strip pins below the lanes' own and every
other pin where release 1.5's start DEF has it, so all 428 pins of the block
and all 193 of the lane, the supplies included, are those of the start in
layer, shape and position: every entry of the final DEF's PINS
section equals the start's, and the sign-off's frozen check finds no change
of ports, pins, pin order or outline at either level. Releases 1.3 to 1.8 had
the same pins. Positions are pin centres in um from the
block's south-west corner, along the edge (x on the north and south edges, y
on the west and east edges). Bit 0 of every bus lies at its west or south end.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Ports, in order along the edge
     - Position
   * - north
     - Metal4
     - 54
     - ``rst_lhc_n``
     - 709.92
   * -
     -
     -
     - ``acc_bcr``, ``stop_lhc_req``, ``stop_lane_req[3:0]``,
       ``acc_bcid[11:0]``, ``acc_strobe``
     - 1,086.24 to 1,144.80
   * -
     -
     -
     - ``clk_lhc``
     - 1,316.64
   * -
     -
     -
     - ``coin_data[31:0]``, ``coin_valid``
     - 1,758.24 to 1,840.80
   * - west
     - Metal3
     - 143
     - ``scan_in[11:0]``, ``scan_mode``
     - 1,096.62 to 1,106.70
   * -
     -
     -
     - ``s_axi_wvalid``, ``s_axi_wready``, ``rst_cfg_n``, ``s_axi_awvalid``,
       ``s_axi_awready``, ``s_axi_wstrb[3:0]``, ``s_axi_wdata[31:0]``,
       ``s_axi_awaddr[15:0]``
     - 1,107.54 to 1,154.58
   * -
     -
     -
     - ``scan_out[11:0]``
     - 1,155.42 to 1,164.66
   * -
     -
     -
     - ``s_axi_araddr[15:0]``, ``s_axi_rdata[31:0]``, ``s_axi_bresp[1:0]``,
       ``s_axi_rresp[1:0]``
     - 1,165.50 to 1,208.34
   * -
     -
     -
     - ``clk_cfg_out``, ``clk_scan``
     - 1,209.18, 1,210.02
   * -
     -
     -
     - ``s_axi_arready``, ``s_axi_arvalid``, ``s_axi_rready``,
       ``s_axi_rvalid``, ``s_axi_bready``, ``s_axi_bvalid``
     - 1,210.86 to 1,215.06
   * -
     -
     -
     - ``scan_en``
     - 1,228.50
   * - east
     - Metal3
     - 37
     - ``rst_ro_n``, ``ro_valid``, ``ro_ready``, ``ro_data[31:0]``,
       ``stop_ro_req``, ``clk_ro``
     - 1,120.14 to 1,156.26, ``clk_ro`` at 1,156.26
   * - south
     - Metal4
     - 192
     - ``strip0[47:0]``
     - 24.48 to 858.72
   * -
     -
     -
     - ``strip1[47:0]``
     - 912.96 to 1,747.20
   * -
     -
     -
     - ``strip2[47:0]``
     - 1,801.44 to 2,635.68
   * -
     -
     -
     - ``strip3[47:0]``
     - 2,689.92 to 3,524.16

The readout pins lie on the 60 um of the east edge just above the lanes (y
1,096.58 to 1,156.58 um), where they face the corridor between the lanes and
the derandomizer SRAMs rather than the SRAMs themselves.

The strip pins follow the lane's strip pitch, 17.76 um with two steps of
17.28 um and one of 18.24 um in each lane, and each lies directly below the
lane's own strip pin. Every strip pin passes a port buffer (``sg13g2_buf_1``)
in the row under the lanes before it reaches the lane. The specification's
sampling spread of 0.4 ns within a lane is counted from the block's strip
pins, so skew between the strips of one layer outside the block adds to it.
The lane stands each strip's first sampling stages in a column over its pin
and clocks them from a branch of their own (Hit readout engine
implementation plan, section Clocks and modes). ``make sampling-spread``
measured at most 0.128 ns at the slow corner (lane 1) and 0.033 ns at the
fast corner (lane 3), which leaves 0.272 ns of the specification's 0.4 ns for
the skew between the strips of one layer outside the block.

Supplies and power grid
-----------------------

The block has one supply pair, ``VDD`` and ``VSS``. The SRAMs' ``VDD!`` and
``VDDARRAY!`` pins are joined to ``VDD`` and their ``VSS!`` pins to ``VSS``
inside the block. The supply pins are the block's TopMetal2 straps, which run
east to west across the block and end 4.80 um inside its west and east edges.
TopMetal2 carries power only, since signals are routed on Metal2 to
TopMetal1. ``make handoff`` writes the block's LEF with Metal1 to TopMetal2
obstructed over the whole outline, so the chip routes nothing across the
block.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Width
     - Pitch
     - ``VDD`` to ``VSS`` spacing
   * - TopMetal2
     - block supply pins, horizontal, 23 ``VDD`` and 23 ``VSS`` straps, and
       one narrow ``VDD`` strap near the south edge (5.0 um)
     - 10.0 um
     - 60 um
     - 6.0 um
   * - TopMetal1
     - vertical, in the top and in every lane, where they are the lane's
       supply pins
     - 3.2 um
     - 60 um
     - 6.8 um
   * - Metal5
     - over the SRAMs' Metal4 supply pins, joined to TopMetal1
     - 2.0 um
     - 16 um in the lanes, 48 um in the top
     - 2.0 um
   * - Metal1
     - standard-cell rails
     - 0.44 um
     - row
     -

The lanes' TopMetal1 supply pins are joined by vias from the top's TopMetal2
straps that cross them, so every lane draws its supply from the same straps
that the chip grid connects to. The top's own TopMetal1 straps keep a halo
of only 2 um around each lane, so that they reach past the lanes to the row
of strip buffers under them. Over the top's three SRAMs the Metal5 straps are
48 um apart, so that the top's signals can cross the derandomizers on Metal5
between them. The widths, pitches and counts above are those of the final
DEF of both levels. ``make supply-pins`` holds the supply pins of both levels
to those of release 1.5's start, which are the same straps. The supply
pins of both hand-off LEF views are the same straps too, 14 ``VDD`` and 15
``VSS`` on TopMetal1 in the lane and 24 ``VDD`` and 23 ``VSS`` on TopMetal2
in the block.

The PDK's rule TM2.bR requires 5 um between TopMetal2 shapes wider than 5 um
that run side by side for more than 50 um, in straps and rings alike. The
block's pairs are 6 um apart. The check of ``make tm2-spacing`` found no
TM2.bR fault in the block's final GDS. Of its 47 TopMetal2 shapes
after merging, 46 are wider than 5 um, and no two shapes closer than 5 um run
side by side for more than 50 um. The narrow ``VDD`` strap, 5.0 um wide, lies
7.50 um inside the south edge and 6.28 um from the nearest ``VSS`` strap. The
chip grid must keep the same rule where it joins the block. The northernmost
strap (``VDD``, 10 um wide) ends 41.80 um inside the north edge, and the
nearest wide strap to the south edge is 18.78 um inside it, so the rule asks
no keep-out of a chip TopMetal2 shape that runs along either edge outside the
block.

Static IR drop
~~~~~~~~~~~~~~

The specification's 3% static drop on each rail is split into 1.5% for the
lane and 1.5% for the top, because their drops add (Hit readout engine
implementation plan, section Power grid). Each figure below is the sign-off
command's static analysis of one level alone, so the drop in the chip grid up
to the block's TopMetal2 straps is not part of it.

.. list-table::
   :header-rows: 1

   * - Level
     - ``VDD``
     - ``VSS``
     - Share
     - Run and layout
   * - lane
     - 0.035% (0.41 mV)
     - 0.040% (0.48 mV)
     - 1.5%
     - R063
   * - top
     - 0.116% (1.39 mV)
     - 0.041% (0.49 mV)
     - 1.5%
     - R063

Each figure is the worst drop on that rail as the sign-off command reports
it. The analysis takes ideal supplies at the level's supply pins, the lane's
14 ``VDD`` and 15 ``VSS`` TopMetal1 straps and the block's 24 ``VDD`` and 23
``VSS`` TopMetal2 straps.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Source
   * - ``clk_lhc``
     - north
     - 8.3167 ns (120.24 MHz)
     - chip clock, three times the crossing rate
   * - ``clk_ro``
     - east
     - 10.0 ns
     - chip, asynchronous to ``clk_lhc``
   * - ``clk_scan``
     - west
     - 40.0 ns (25 MHz)
     - tester, in scan shift only
   * - ``clk_cfg_out``
     - west, output
     - 16.6334 ns
     - ``clk_lhc`` divided by 2 inside the block, or ``clk_scan`` in shift

Every clock root in the block passes a clock mux that selects ``clk_scan``
when ``scan_mode`` is 1. The AXI4-Lite master must run on ``clk_cfg_out``,
which leaves the block from the same mux as the slave's clock ``clk_cfg``.
``clk_cfg_out`` stops with ``clk_lhc``, and it stops low, after whole
pulses, while ``rst_lhc_n`` and ``rst_cfg_n`` are both asserted (section
Resets).

Insertion and skew
~~~~~~~~~~~~~~~~~~

The figures were measured by ``make clock-check``. The check times the top with the four lanes' netlists
and extracted wires, from each clock pin to the clock pin of every register
and SRAM. The wires are scaled by 1.11 at the slow corner (1.08 V, 125 C),
1.00 at the typical corner (1.20 V, 25 C) and 0.89 at the fast corner (1.32
V, -40 C). Insertion is the latest arrival at any register or SRAM. Skew is
the spread across the flops of the top and all four lanes, without the SRAMs,
which may be clocked early or late on purpose. The limits are those of Hit
readout engine implementation plan, section Timing budgets.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Slow, insertion and skew
     - Typical
     - Fast
     - Limit
   * - ``clk_lhc``
     - func
     - 3.236 ns, 0.472 ns
     - 1.981 ns, 0.292 ns
     - 1.263 ns, 0.188 ns
     - 5.1 ns, 0.7 ns
   * - ``clk_ro``
     - func
     - 1.182 ns, 0.097 ns
     - 0.723 ns, 0.048 ns
     - 0.456 ns, 0.020 ns
     - 2.7 ns, 0.5 ns
   * - ``clk_cfg``, from the ``clk_lhc`` pin
     - func
     - 2.635 ns, 0.030 ns
     - 1.618 ns, 0.019 ns
     - 1.035 ns, 0.012 ns
     - none
   * - ``clk_scan``
     - shift
     - 5.863 ns, 2.290 ns
     - 3.494 ns, 1.412 ns
     - 2.157 ns, 0.927 ns
     - none

The arrival ranges by region are given below for balancing the chip's trees
against the block.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Slow
     - Typical
     - Fast
   * - ``clk_lhc``
     - top flops (2,662)
     - 3.005 to 3.236 ns
     - 1.844 to 1.981 ns
     - 1.182 to 1.263 ns
   * - ``clk_lhc``
     - lane flops (4 x 3,878)
     - 2.764 to 2.982 ns
     - 1.689 to 1.839 ns
     - 1.075 to 1.178 ns
   * - ``clk_lhc``
     - SRAM clock pins (19)
     - 2.802 to 3.176 ns
     - 1.714 to 1.934 ns
     - 1.091 to 1.227 ns
   * - ``clk_ro``
     - top flops (293)
     - 1.085 to 1.182 ns
     - 0.675 to 0.723 ns
     - 0.436 to 0.456 ns
   * - ``clk_ro``
     - SRAM clock pins (2)
     - 0.961 to 1.122 ns
     - 0.593 to 0.686 ns
     - 0.379 to 0.433 ns
   * - ``clk_cfg``
     - top flops (194)
     - 2.606 to 2.635 ns
     - 1.599 to 1.618 ns
     - 1.023 to 1.035 ns
   * - ``clk_scan``
     - top flops (3,150)
     - 3.574 to 5.863 ns
     - 2.082 to 3.494 ns
     - 1.230 to 2.157 ns
   * - ``clk_scan``
     - lane flops (4 x 3,878)
     - 5.136 to 5.608 ns
     - 3.003 to 3.352 ns
     - 1.882 to 2.055 ns
   * - ``clk_scan``
     - SRAM clock pins (21)
     - 5.265 to 5.803 ns
     - 3.134 to 3.447 ns
     - 1.933 to 2.103 ns

The forwarded clock's rising edge leaves on ``clk_cfg_out`` after the edge of
its source at the block's pin by the delays below, early and late, as the
flat timing check of ``make handoff`` reports them at each corner (``make
flat-timing`` gives the same figures at the slow and fast corners). The flat
check reads
the block's constraints, so the figures include the 5% derates, the slew of
``sg13g2_buf_4`` at the clock pin and a load of 20 fF on the port.

.. list-table::
   :header-rows: 1

   * - Mode
     - Source
     - Slow
     - Typical
     - Fast
   * - func
     - ``clk_lhc``
     - 2.507 to 2.820 ns
     - 1.532 to 1.730 ns
     - 0.975 to 1.106 ns
   * - shift
     - ``clk_scan``
     - 5.156 to 5.754 ns
     - 3.121 to 3.491 ns
     - 1.987 to 2.228 ns

At the slow corner the late edge leaves 0.185 ns after the latest ``clk_cfg``
edge at the slave's flops, 0.112 ns at the typical corner and 0.071 ns at the
fast corner.

Each lane's own insertion, from its ``clk_lhc`` pin to its registers, is part
of the figures above. The lane's Liberty views give it as the minimum and
maximum clock tree path at the smallest input slew: 1.147 to 1.350 ns at the
slow corner, 0.711 to 0.844 ns at the typical corner and 0.464 to 0.550 ns at
the fast corner, as the read-back of ``make handoff`` lists them.

Port budgets
------------

Every input is driven by ``sg13g2_buf_4`` and every output is loaded with
20 fF. Each budget is an input or output delay against the clock named, and
it counts from the mean clock arrival at the block's registers, not from the
clock pin. At the block level the lanes are macros, so the mean is taken over
the top's own rising-edge flops, midway between their early and late
arrival. A chip register on one of these paths must therefore be balanced
against the arrival at the top's flops given under Clocks, not against the
block's clock pin. The constraints add 5% early and late derates on cells and
wires, a setup uncertainty of 0.25 ns on ``clk_lhc``, 0.3 ns on ``clk_ro``
and 0.5 ns on ``clk_cfg`` and ``clk_scan``, and a hold uncertainty of 0.05 ns
on every clock.

.. list-table:: Func mode (``scan_mode`` and ``scan_en`` at 0)
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max and min
     - Output delay, max and min
   * - ``coin_data``, ``coin_valid``
     - ``clk_lhc``
     - 3.7 ns, 0.0 ns
     -
   * - ``acc_strobe``, ``acc_bcid``, ``acc_bcr``
     - ``clk_lhc``
     - 3.3 ns, 0.0 ns
     -
   * - ``ro_ready``
     - ``clk_ro``
     - 4.5 ns, 0.0 ns
     -
   * - ``ro_data``, ``ro_valid``
     - ``clk_ro``
     -
     - 5.0 ns, 0.0 ns
   * - ``s_axi_*``
     - ``clk_cfg``
     - 6.6 ns, 0.0 ns
     - 6.6 ns, 0.0 ns
   * - ``scan_in``, ``scan_out``, which carry no data in this mode
     - ``clk_lhc``
     - 3.327 ns, 0.0 ns
     - 3.327 ns, 0.0 ns
   * - ``strip0`` to ``strip3``
     - none
     - at most 2.5 ns from the pin to the lane's first sampling stage, no
       hold check
     -
   * - ``rst_lhc_n``, ``rst_cfg_n``, ``rst_ro_n``, ``stop_lhc_req``,
       ``stop_ro_req``, ``stop_lane_req``
     - none
     - at most 4.0 ns from the pin to the synchronizer, no hold or removal
       check
     -

.. list-table:: Shift mode (``scan_mode`` and ``scan_en`` at 1)
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max and min
     - Output delay, max and min
   * - ``coin_*``, ``acc_*``, ``ro_ready``, ``s_axi_*`` inputs, ``scan_in``
     - ``clk_scan``
     - 10.0 ns, 0.0 ns
     -
   * - ``ro_data``, ``ro_valid``, ``s_axi_*`` outputs, ``scan_out``
     - ``clk_scan``
     -
     - 10.0 ns, 0.0 ns
   * - ``strip0`` to ``strip3``, ``stop_*``
     - none
     - as in the func mode
     -
   * - ``rst_lhc_n``, ``rst_cfg_n``, ``rst_ro_n``
     - none
     - not constrained, because the internal resets are held inactive
     -

The hand-off SDC writes each mean as a reference register, the one whose
arrival lies nearest the mean at every corner. In release 1.9's views they
are ``u_accept.entry_coin[4][30]`` for ``clk_lhc``, ``u_axi.write_data[30]``
for ``clk_cfg``, ``u_readout.entry_data[2][13]`` for ``clk_ro`` and
``u_coin.entry_valid[75]`` for ``clk_scan``. They can change with every
layout, so the chip must take them from the SDC of the views it uses.

Lane port budgets
~~~~~~~~~~~~~~~~~

The lane's ports face the top band and are timed by the top against the
lane's Liberty view. Its own budgets are given here for reference, as the
lane's constraints and sign-off configuration hold them. They count from the
mean clock arrival at the lane's registers, and their derivation is in Hit
readout engine implementation plan, section Lane port budgets.

.. list-table::
   :header-rows: 1

   * - Lane ports
     - Mode
     - Input delay, max and min
     - Output delay, max and min
   * - ``acc_*``, ``cfg_*`` inputs, ``frag_take``, ``scan_in``
     - func
     - 3.327 ns (40%), 0.0 ns
     -
   * - ``cfg_*`` outputs, ``frag_*`` outputs, ``stat_aligned``, ``scan_out``
     - func
     -
     - 3.327 ns (40%), 0.0 ns
   * - ``rst_lhc_n``
     - func
     - 1.663 ns (20%), 0.0 ns
     -
   * - ``strip``
     - func and shift
     - at most 1.5 ns to the first sampling stages, no hold check
     -
   * - ``rst_lhc_n`` and every port above
     - shift
     - 10.0 ns, 0.0 ns
     - 10.0 ns, 0.0 ns

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in
the block. The domain's clock must run during the last cycles of the minimum
length while the reset is still asserted. The full behaviour is specified in
Hit readout engine interface, section Resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect of this reset alone
   * - ``rst_lhc_n``
     - 16 ``clk_lhc`` cycles
     - Clears the lanes, the accept queue, the coincidence marks, the builder,
       the derandomizer's write side and every register. The lane clocks run
       during the reset. The frame in progress on ``ro_*`` is sent to its end
       and the other committed frames are discarded. ``s_axi_*`` takes no
       request until the release is complete.
   * - ``rst_cfg_n``
     - 8 ``clk_cfg`` cycles
     - Clears the AXI slave alone. An access without a response is dropped,
       and the registers keep their values.
   * - ``rst_ro_n``
     - 16 ``clk_ro`` cycles
     - Clears the derandomizer's read side and ``ro_*`` at once, so
       ``ro_valid`` falls and a frame in progress is cut and not resent. The
       write side discards every committed frame not sent whole, counts them
       in the next frame header, and starts again at a frame boundary.

The clock divider stops only while ``rst_lhc_n`` and ``rst_cfg_n`` are both
asserted, after whole pulses alone (a high phase in progress ends on its
``clk_lhc`` edge, and an assertion in a low phase may be followed by one more
whole pulse), and
``clk_cfg_out`` rises first at the fourth or fifth rising edge of ``clk_lhc``
after the release of the first of the two. Because ``clk_cfg`` does not run while both are asserted,
the 8 cycles of ``rst_cfg_n`` can only be counted once ``rst_lhc_n`` has been
released. A reset of the whole block is therefore done in this order.

#. Assert ``rst_lhc_n``, ``rst_cfg_n`` and ``rst_ro_n``, with ``scan_mode``
   and ``scan_en`` at 0.
#. Run ``clk_lhc`` and ``clk_ro`` for at least 16 cycles each while their
   resets are asserted, then release ``rst_lhc_n`` and ``rst_ro_n``.
#. Release ``rst_cfg_n`` after at least 8 rising edges of ``clk_cfg_out``
   that follow the release of ``rst_lhc_n``. The testbench's ``reset_all``
   run counts them on ``clk_cfg_out`` in the same way.
#. Send a counter reset on ``acc_bcr`` at least 12 ``clk_lhc`` cycles after
   ``rst_lhc_n`` is released. A counter reset sampled less than 11 cycles
   after the release joins no lane. The lanes join at the first one sampled
   at least 12 cycles after it, and frames before it show every lane absent.

Stop and restart
----------------

The chip's reset controller raises a stop request before it stops a clock and
lowers it after the clock runs again. The behaviour is specified in Hit
readout engine interface, section Stop and restart.

.. list-table::
   :header-rows: 1

   * - Request
     - From request to clock stop
     - From restart to release
     - Behaviour
   * - ``stop_lhc_req``
     - at least 64 ``clk_lhc`` cycles
     - at least 4 ``clk_lhc`` cycles
     - The frame in progress is closed with the partial flag and committed.
       No accept is admitted until the request falls. A counter reset
       sampled while the request is high, or less than 1 cycle after it
       falls, leaves frames flagged unaligned, and the first one sampled at
       least 2 cycles after the fall ends the flag. A counter reset sampled less than 11
       ``clk_lhc`` cycles after the fall joins no lane, and the lanes rejoin
       at the first one sampled at least 12 cycles after it.
       ``clk_cfg_out`` stops with ``clk_lhc``.
   * - ``stop_ro_req``
     - at least 16 ``clk_ro`` cycles
     - at least 4 ``clk_ro`` cycles
     - The read side starts no new frame, and the frame in progress goes on
       while ``ro_ready`` allows. Accepts are admitted while room remains.
   * - ``stop_lane_req[i]``
     - no clock action, each level held at least 4 ``clk_lhc`` cycles
     -
     - The block gates the lane's clock itself, once the oldest queued accept
       has read the lane's fragment and no register access to the lane is in
       progress. When the request falls the gate opens, the lane's windows,
       fragments and record store are cleared, and the lane joins at the
       first counter reset sampled at least 8 cycles after the gate opened.
       A request that falls before the gate has closed still closes it once
       that fragment has been read, and the gate then opens again at once.

Event frames
------------

The block sends one frame for each admitted accept on ``ro_*``, one word a
``clk_ro`` cycle while ``ro_ready`` is high. Word 0 holds the word count, and
the frame ends with a CRC-32 over its words. The format is specified in Hit
readout engine interface, section Event frame. Release 1.6 keeps the words and
their order, and gives a meaning to bits 3:0 of word 1, which release 1.5 sent
as zero. Records of a crossing that a counter reset ends early carry their own
crossing number and fine time, and the crossing keeps up to one record for
each of its phases, the last with the overflow flag when hits were dropped
(Hit readout engine interface, section Crossings ended early).

Lane incomplete bits
~~~~~~~~~~~~~~~~~~~~

A window is closed early only when a third renumbering counter reset follows
the one two before it by less than 520 ``clk_lhc`` cycles, that is three
counter resets within 173 crossings, where the orbit has 3,564. The lane then
closes the windows opened before the middle one that are still open, and the
frames of their events flag the lane incomplete. The outcome of each chain of
counter resets is given in Hit readout engine interface, section History
marks.

.. list-table::
   :header-rows: 1

   * - Word 1 bits
     - Field
     - Meaning to a receiver
   * - 19:16
     - lane absent
     - the lane sends no records, because it took no part in the accept or
       its window starts before its history mark
   * - 15:12
     - lane late
     - the accept came after the stream had passed the window's first
       crossings, whose records are missing
   * - 11:8
     - lane overflow
     - some record of the lane carries the overflow flag
   * - 3:0
     - lane incomplete
     - the lane closed its window before the stream had read its range, so
       records may be missing. The lane sends the records it took, and its
       late bit is clear even when the window was also late.

A lane may be flagged incomplete with no record missing, for example when the
crossings it had not read held no hits. A receiver written for release 1.5,
which sent these bits as zero, must now read them.

Inside the block each lane reports a fragment's flags to the builder on its
three ``frag_flags`` pins, which stay as they were, so the incomplete flag
takes a code of its own and no pin (Hit readout engine interface, section
Lane ports). The builder decodes the code into word 1.

.. list-table::
   :header-rows: 1

   * - ``frag_flags`` bits 2:1
     - Fragment
     - Word 1
   * - 00
     - normal
     - no bit
   * - 01
     - late
     - lane late
   * - 10
     - absent
     - lane absent
   * - 11
     - incomplete
     - lane incomplete

Bit 0 of ``frag_flags`` is the overflow flag in every code. An absent
window never has the late or overflow flag, and an incomplete one is never
absent, so the code 11 was free.

Scan and test
-------------

The block has 12 scan chains on ``scan_in[11:0]`` and ``scan_out[11:0]``.
Chains 0 to 3 are the top's, and chain 4 + 2i + k is chain k of lane i. Every
flop is a mux-D scan flop, and shift runs on ``clk_scan`` at 25 MHz. The flow
stitches each level's chains by location after its first global placement
and lists every chain with its flops. The spare flops of the islands are in
no chain until a change uses them. Each lane's two chains hold 1,939 flops
(3,878 in all), and the top's four chains 788, 788, 787 and 787 flops (3,150
in all), with a lockup latch in chains 0 and 3. The scan-shift check passes a
pattern through every chain on the final netlists. Every clock gate passes
``clk_scan`` while
``scan_en`` is 1, so the gates leave the chains as they are.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Head
     - Lockup latch
   * - 0
     - top
     - rising edge
     - ``scan_lockup_0`` between the ``clk_cfg`` and ``clk_lhc`` trees
   * - 1, 2
     - top
     - rising edge
     -
   * - 3
     - top
     - rising edge
     - ``scan_lockup_1`` between the ``clk_lhc`` and ``clk_ro`` trees
   * - 4, 6, 8, 10 (lane chain 0)
     - lane
     - 48 falling-edge flops
     -
   * - 5, 7, 9, 11 (lane chain 1)
     - lane
     - rising edge
     -

The two lockup latches are ``sg13g2_dllrq_1`` with their reset tied
inactive, placed in the top where a chain passes from one clock tree to
another. The falling-edge flops at the head of lane chain 0 are the first
sampling stages of the lane's 48 strips. The PDK has no falling-edge flop, so
each is a rising-edge scan flop on the inverted clock. A chain headed by them
shifts one cycle less than its flop count, because its first bit is taken
half a cycle after the launching edge.

.. list-table::
   :header-rows: 1

   * - Input
     - Func
     - Shift
     - Effect in shift
   * - ``scan_mode``
     - 0
     - 1
     - Every clock mux (``sg13g2_mux2_2``) selects ``clk_scan`` at the roots
       of ``clk_lhc``, ``clk_ro`` and ``clk_cfg``, so ``clk_scan`` also
       leaves on ``clk_cfg_out``. The lane clock gates are held open, and
       every internal reset, the divider's included, is held inactive.
   * - ``scan_en``
     - 0
     - 1
     - Every scan flop takes its scan input.
   * - ``clk_scan``
     - not used
     - 40 ns period
     - Clocks every flop of the block.
   * - ``rst_lhc_n``, ``rst_cfg_n``, ``rst_ro_n``
     - see Resets
     - no effect
     -

Only the func and shift modes are constrained. The capture cycle, with
``scan_mode`` at 1 and ``scan_en`` at 0, is not timed in any run, so capture
has no timing sign-off at any clock rate.

SRAMs
-----

The block holds 11 SRAMs of the PDK, each behind a wrapper that ties its test
and timing pins.

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
   * - lane ring
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 4, one in each lane
   * - lane record store
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 4, one in each lane
   * - coincidence pipeline
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 1, in the top
   * - derandomizer
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 2, in the top

``A_DLY`` and ``B_DLY`` are tied to 1. Every BIST input (``*_BIST_EN``,
``*_BIST_CLK``, ``*_BIST_MEN``, ``*_BIST_WEN``, ``*_BIST_REN``,
``*_BIST_ADDR``, ``*_BIST_DIN`` and ``*_BIST_BM``) is tied to 0. In the
two-port macros port A only writes, with ``A_BM`` at all ones and ``A_REN``
at 0, and port B only reads, with ``B_WEN``, ``B_DIN`` and ``B_BM`` at 0. The
SRAM arrays are in no scan chain and their BIST is tied off, so the memories
cannot be tested from the block's pins.

Hand-off views
--------------

``make handoff`` writes the views of both levels from the final databases and
committed files, lists each view with the checksums of its sources, and reads
every view back once. Each level has 15 views.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Built from
     - Read back
     - Not checked
   * - GDS
     - ``LEVEL.gds``
     - the final GDS with fill, the block's with the four lanes and the SRAMs
       merged in
     - top cell, outline and every instance of the final DEF, each master
       with a layout
     - DRC, LVS and the shapes themselves
   * - LEF
     - ``LEVEL.lef``
     - an abstract of the final database with every used layer obstructed
       (the lane's is the one that the top was built against)
     - one macro of the die's size, signal pins on the floorplan's edges and
       layers, supply pins, obstructions
     - antenna values, pin shapes against the GDS
   * - Liberty, func
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - a timing model of the func mode, one session for each corner with its
       parasitics, without the input driver (the lane's are the views that
       the top was built against)
     - cell and pins, voltage and temperature, clock insertion arcs, the
       arcs of every pin, the arc of ``clk_cfg_out``
     - the delays other than those of ``clk_cfg_out``
   * - Liberty, shift
     - ``LEVEL_shift_slow.lib``, ``LEVEL_shift_typ.lib``,
       ``LEVEL_shift_fast.lib``
     - a timing model of the shift mode with ``scan_en`` free, one session
       for each corner, the top's against the lane's shift views
     - as for func, and the arcs of the scan ports
     - as for func
   * - netlist
     - ``LEVEL.v``
     - the final netlist
     - linked at the typical corner, every instance with a timing model
     - function and timing
   * - netlist with supplies
     - ``LEVEL_pg.v``
     - the final database, every instance with its supply pins
     - every supply pin on ``VDD`` or ``VSS``
     - LVS against the GDS
   * - SPEF, slow, typical and fast
     - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - the final extraction with every R and C scaled by 1.11, 1.00 and 0.89
     - every driven net annotated, the total capacitance scaled by the factor
     - the extraction against another extractor
   * - SDC, func and shift
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the committed constraints, written with the clock tree, the slow and
       fast views and the parasitics loaded, which fixes the reference
       registers
     - every name matches, no end without a constraint
     - slack, and the ports without a delay (clocks, resets, strips, stops)

The SPEF corners share one extraction because the PDK's extraction rules
hold one process corner. The read-back lists the arcs of each Liberty view
in its log folder, by pin, and fails a view in which a pin other than those
below has no arc, or a required arc is missing.

.. list-table::
   :header-rows: 1

   * - Block view
     - Required arcs
     - Pins without arcs
   * - func
     - ``clk_cfg_out``, clock to output from the rising edge of ``clk_lhc``
     - ``clk_scan``, ``scan_en``, ``scan_mode``, ``scan_in``, and
       ``s_axi_araddr[1:0]`` and ``s_axi_awaddr[1:0]``, which the slave
       ignores
   * - shift
     - ``scan_in`` and ``scan_en``, setup and hold to ``clk_scan``;
       ``scan_out``, clock to output from ``clk_scan``; ``clk_cfg_out``,
       combinational from ``clk_scan``
     - ``clk_lhc``, ``clk_ro``, ``scan_mode``, the resets and stop requests,
       and the functional inputs, which reach only the scan flops' functional
       data pins

The func views of the block have 117 hold, 510 setup and 174
clock-to-output arc sets, and its shift views 15 hold, 399 setup, 172
clock-to-output and 4 combinational arc sets. The lanes' shift views give
``scan_in``, ``scan_en`` and ``scan_out`` their arcs to the lane's clock pin,
which carries ``clk_scan`` in this mode. Four ``scan_in`` pins of the block
have their checks on the falling edge of ``clk_scan`` (``scan_in[4]``,
``scan_in[6]``, ``scan_in[8]`` and ``scan_in[10]``), since lane chain 0 is
headed by falling-edge flops.

The timing model gives no arc to a port on which a clock leaves. The arcs of
``clk_cfg_out`` are therefore taken from a second model, written in the same
session without the clock on that port: in func also without ``clk_cfg``, so
that the divider's output is data launched by ``clk_lhc``, and in shift
without ``clk_scan``, so that the clock reaches the port through the mux as
data. The func arc thus holds the block's ``clk_lhc`` insertion to the
divider, the divider and the ``clk_cfg`` tree up to the port.

Like every arc of the views, it is written without derates. The chip's own
derates then apply to it as to any cell delay.

Release 1.9's views were written by ``make handoff`` and read back there:
all 36 read-back lines pass. The read-back leaves out the clock pins of the
spare flops, which are tied low by a tie cell by design, as the placed check
does; the timer's constraint check (``check_setup``) would list them as
unclocked.

Timing the block in the chip
----------------------------

A chip's timing across modes links a set of libraries for each scenario, so
the block has one Liberty view for each mode and corner. The two modes give
the same pins different clocks. In func every tree hangs from ``clk_lhc`` or
``clk_ro`` and the scan data takes no part, and in shift ``clk_scan`` clocks
every register through the same muxes. A single cell with the arcs of both
would put the checks of ``clk_lhc`` into the chip's shift scenario and those
of ``clk_scan`` into func, and a case on ``scan_mode`` in the chip cannot
remove an arc inside a cell. The chip's func scenario links
``hre_top_CORNER.lib`` with ``scan_mode`` and ``scan_en`` tied to 0, and its
shift scenario links ``hre_top_shift_CORNER.lib`` with ``scan_mode`` at 1.

The chip defines the forwarded clock on the instance's ``clk_cfg_out`` pin
and propagates it. Its source latency then comes through the view's arc, so
the chip must not add the block's latency again. In func::

    create_generated_clock -name clk_cfg_out -source [get_ports clk_lhc] \
      -divide_by 2 [get_pins u_hre/clk_cfg_out]

and in shift the same with ``-source [get_ports clk_scan] -divide_by 1``.

The AXI4-Lite master runs on this clock. The view refers the checks and
clock-to-output arcs of the slave's ``clk_cfg`` registers to ``clk_lhc``,
the pin of their clock's master, while ``clk_cfg`` runs at half that rate. A
transfer between master and slave therefore has two ``clk_lhc`` cycles, and
the chip gives the interface two multicycle pairs::

    set axi [get_pins u_hre/s_axi_*]
    set_multicycle_path 2 -setup -end -from [get_clocks clk_cfg_out] -to [get_clocks clk_lhc] -through $axi
    set_multicycle_path 1 -hold -end -from [get_clocks clk_cfg_out] -to [get_clocks clk_lhc] -through $axi
    set_multicycle_path 2 -setup -start -from [get_clocks clk_lhc] -to [get_clocks clk_cfg_out] -through $axi
    set_multicycle_path 1 -hold -start -from [get_clocks clk_lhc] -to [get_clocks clk_cfg_out] -through $axi

In shift, ``scan_in`` and ``scan_en`` are checked against ``clk_scan`` at the
block's pin, and ``scan_out`` is launched by it. Their budgets count from the
mean arrival at the top's flops (see Port budgets), so the tester side of the
chip must be clocked about one block insertion later than the block's
``clk_scan`` pin. A chip register on a bare ``clk_scan`` net misses hold at
``scan_in[0]`` by 3.534 ns at the slow corner and 1.319 ns at the fast
corner, and at ``scan_en`` by 4.609 ns and 1.782 ns, in the read-back's chip
sessions below.

The read-back checks this use in a small chip at each corner and mode. It
instantiates the block from its view beside one register on the forwarded
clock (the AXI master, between ``s_axi_rdata[0]`` and ``s_axi_wdata[0]``),
and in shift beside tester registers on ``scan_in[0]``, ``scan_en`` and
``scan_out[0]``. Its constraints are the lines above, with the block's 5%
derates, ``sg13g2_buf_4`` driving the clock pin and 20 fF on the forwarded
clock, as in the block's own constraints. The latency of the forwarded clock
at the register must lie within 1% of the flat timing figure of the same
mode and corner, or 0.02 ns where that is more, both early and late. The
view is written against the lanes' views, so the top's tree sees the lanes'
pin loads and not their netlists and wires, and the chip's timer
interpolates the arc between the points of its tables on the clock's slew
and the load. Every interface end must be timed, and its slack is reported
but not judged, since this chip has no tree of its own.

.. list-table:: Latency of the forwarded clock at the chip's register
   :header-rows: 1

   * - Mode
     - Slow, chip and flat
     - Typical
     - Fast
   * - func
     - 2.520 to 2.840 ns, 2.507 to 2.820 ns
     - 1.543 to 1.747 ns, 1.532 to 1.730 ns
     - 0.984 to 1.117 ns, 0.975 to 1.106 ns
   * - shift
     - 5.161 to 5.772 ns, 5.156 to 5.754 ns
     - 3.124 to 3.500 ns, 3.121 to 3.491 ns
     - 1.988 to 2.234 ns, 1.987 to 2.228 ns

Open items
----------

Release 1.9's sign-off passed both levels (30 checks at the lane and 31 at
the block, 31 and 32 with ``--release``). Two items stand on the pending
list. One is a fault of the sign-off command and not of the design: its power
check weighs each clock-pin state of an SRAM by the product of its enable
pins' duties, which puts every SRAM low (the ring at 0.722 mW against
2.456 mW from its 4,239 writes and 7,297 reads). ``make sram-power`` stands
in for those figures. The other is the top's spare reach: two slew repair
buffers (``sg13g2_buf_16``) on the net of ``rst_lhc_n``, along the north edge
near the west corner, lie beyond the 140 um that a metal-only change may add
from a spare island (``load_slew19709`` at 278.3 um and ``load_slew23457`` at
177.3 um). A metal-only change that moves that net through a spare gate near
them needs legs longer than the budget, each with an island's diode, or new
cells; every other logic cell of both levels lies within reach.

The hand-off views have these known limits.

- The arcs of ``clk_cfg_out`` are put into each view from a second model by
  a text merge in the hand-off script. The read-back reads the merged file
  and times it in the chip sessions, each at one load (20 fF) and one clock
  slew (that of ``sg13g2_buf_4``).
- The read-back compares only the forwarded clock's delays with flat timing.
  The other arcs are not compared with a timing run.
- The capture cycle is not modelled, as it is not timed in any run.

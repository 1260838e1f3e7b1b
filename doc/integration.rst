Hit readout engine integration notes
====================================

The hit readout engine ``hre_top`` is a hard block of the trigger ASIC in IHP
SG13G2, clocked at 120.24 MHz. Four copies of the hardened lane ``hre_lane``
stand in a row along its south edge, lanes 0 to 3 from west to east with
29.76 um channels between them, and each takes the strips of one RPC layer
from the block's south pins. The top band along the north edge holds the
accept logic, the event builder, the derandomizer and the AXI4-Lite slave,
with three of the block's 11 SRAMs. Coincidence results and accepts enter on
the north edge, event frames leave on the east edge, and configuration and
test use the west edge. Ports, registers and protocols are specified in Hit
readout engine interface, and the floorplan, clocking, scan and power grid
are derived in Hit readout engine implementation plan.

The figures below are from the layouts of release 1.0, signed off in run
R018 (commit 9ba8e7a), unless another run is named. Those layouts are the
ones first built at commit 6545fc4, and every later build came out with the
same final DEF of both levels.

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
     - 866.40 x 1,099.98 um
     - 191, on Metal4 (143 north, 48 south)
     - ``VDD``, ``VSS`` on TopMetal1
   * - block
     - ``hre_top``
     - 3,635.52 x 1,470.42 um (2.47:1)
     - 426, on Metal3 and Metal4
     - ``VDD``, ``VSS`` on TopMetal2

The outlines are those of the final DEF of both levels at commit 6545fc4, and
the ``make handoff`` read-back finds the same sizes in both LEF views. The
lane's pins are reached only through the top and are listed here for
reference.

Pins
----

The counts below were taken from the PINS section of the block's final DEF at
commit 6545fc4 and agree with the read-back of the block's LEF. Positions are
pin centres in um from the block's south-west corner, along the edge (x on
the north and south edges, y on the west and east edges).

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
     - 727.20
   * -
     -
     -
     - ``acc_bcr``, ``stop_lane_req[3:0]``, ``acc_strobe``, ``acc_bcid[11:0]``,
       ``clk_lhc``, ``stop_lhc_req``
     - 1,297.44 to 1,453.92, ``clk_lhc`` at 1,404.00
   * -
     -
     -
     - ``coin_valid``, ``coin_data[31:0]``
     - 1,710.24 to 1,861.92
   * - west
     - Metal3
     - 143
     - ``s_axi_*`` (114 pins), ``scan_in[11:0]``, ``scan_out[11:0]``,
       ``scan_en``, ``scan_mode``, ``clk_scan``, ``clk_cfg_out``,
       ``rst_cfg_n``
     - 1,131.06 to 1,250.34, ``clk_cfg_out`` at 1,241.10, ``clk_scan`` at
       1,241.94
   * - east
     - Metal3
     - 37
     - ``ro_data[31:0]``, ``ro_ready``, ``ro_valid``, ``stop_ro_req``,
       ``rst_ro_n``, ``clk_ro``
     - 1,159.62 to 1,231.86, ``clk_ro`` at 1,231.86
   * - south
     - Metal4
     - 192
     - ``strip0[47:0]``
     - 56.16 to 890.88
   * -
     -
     -
     - ``strip1[47:0]``
     - 952.32 to 1,787.04
   * -
     -
     -
     - ``strip2[47:0]``
     - 1,848.48 to 2,683.20
   * -
     -
     -
     - ``strip3[47:0]``
     - 2,744.64 to 3,579.36

The strip pins are at a 17.76 um pitch with bit 0 at the west end, each
directly below the lane's own strip pin. The specification's sampling spread
of 0.4 ns within a lane is counted from the block's strip pins, so skew
between the strips of one layer outside the block adds to it.

Supplies and power grid
-----------------------

The block has one supply pair, ``VDD`` and ``VSS``. The SRAMs' ``VDD!`` and
``VDDARRAY!`` pins are joined to ``VDD`` and their ``VSS!`` pins to ``VSS``
inside the block. The supply pins are the block's TopMetal2 straps, which run
east to west across the whole block. TopMetal2 carries power only, since
signals are routed on Metal2 to TopMetal1. The LEF obstructs Metal1 to
TopMetal2 over the whole outline, so the chip routes nothing across the block.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Width
     - Pitch
     - ``VDD`` to ``VSS`` spacing
   * - TopMetal2
     - block supply pins, horizontal, 24 ``VDD`` and 25 ``VSS`` straps, and
       one narrow strap of each net near the south edge (2.5 and 2.0 um)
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
     - 16 um
     - 2.0 um
   * - Metal1
     - standard-cell rails
     - 0.44 um
     - row
     -

The lanes' TopMetal1 supply pins are joined by vias from the top's TopMetal2
straps that cross them, so every lane draws its supply from the same straps
that the chip grid connects to. The widths and counts of the TopMetal2
straps are those of the block's LEF.

The PDK's rule TM2.bR requires 5 um between TopMetal2 shapes wider than 5 um
that run side by side for more than 50 um, in straps and rings alike. The
block's pairs are 6 um apart. ``make tm2-spacing`` found no TM2.bR fault in
the block's final GDS in run R018. The only pair closer
than 5 um is the two narrow straps at the south edge, 4.26 um apart, to which
the rule does not apply. The chip grid must keep the same rule where it joins
the block. The northernmost strap (``VSS``, 10 um wide) ends 1.64 um inside
the north edge, so a chip TopMetal2 shape wider than 5 um that runs along
that edge for more than 50 um must stay at least 3.36 um outside the block.
The nearest wide strap to the south edge is 18.78 um inside it.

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
     - 0.043% (0.52 mV)
     - 0.043% (0.52 mV)
     - 1.5%
     - R018
   * - top
     - 0.050% (0.60 mV)
     - 0.050% (0.60 mV)
     - 1.5%
     - R018

The sign-off command reports the worse rail of each level, given here for
both.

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
``clk_cfg_out`` stops with ``clk_lhc``, and it is held low while
``rst_lhc_n`` and ``rst_cfg_n`` are both asserted.

Insertion and skew
~~~~~~~~~~~~~~~~~~

The figures were measured by ``make clock-check`` in run R018. The
check times the top with the four lanes' netlists and extracted wires, from
each clock pin to the clock pin of every register and SRAM. The wires are
scaled by 1.11 at the slow corner (1.08 V, 125 C), 1.00 at the typical corner
(1.20 V, 25 C) and 0.89 at the fast corner (1.32 V, -40 C). Insertion is the
latest arrival at any register or SRAM. Skew is the spread across the flops
of the top and all four lanes, without the SRAMs, which may be clocked early
or late on purpose. The limits are those of Hit readout engine
implementation plan, section Timing budgets.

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
     - 2.800 ns, 0.265 ns
     - 1.716 ns, 0.145 ns
     - 1.092 ns, 0.073 ns
     - 5.1 ns, 0.7 ns
   * - ``clk_ro``
     - func
     - 0.945 ns, 0.027 ns
     - 0.584 ns, 0.016 ns
     - 0.377 ns, 0.013 ns
     - 2.7 ns, 0.5 ns
   * - ``clk_cfg``, from the ``clk_lhc`` pin
     - func
     - 2.491 ns, 0.030 ns
     - 1.538 ns, 0.020 ns
     - 0.997 ns, 0.013 ns
     - none
   * - ``clk_cfg_out``, rising edge at the port after ``clk_lhc``'s at its pin
     - func
     - 2.666 ns
     - 1.645 ns
     - 1.066 ns
     - none
   * - ``clk_scan``
     - shift
     - 4.019 ns, 1.861 ns
     - 2.421 ns, 1.141 ns
     - 1.503 ns, 0.723 ns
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
     - top flops (2,284)
     - 2.600 to 2.800 ns
     - 1.596 to 1.716 ns
     - 1.019 to 1.092 ns
   * - ``clk_lhc``
     - lane flops (4 x 3,774)
     - 2.535 to 2.688 ns
     - 1.571 to 1.661 ns
     - 1.019 to 1.071 ns
   * - ``clk_lhc``
     - SRAM clock pins (19)
     - 2.499 to 2.784 ns
     - 1.522 to 1.702 ns
     - 0.964 to 1.080 ns
   * - ``clk_ro``
     - top flops (290)
     - 0.918 to 0.945 ns
     - 0.568 to 0.584 ns
     - 0.364 to 0.377 ns
   * - ``clk_ro``
     - SRAM clock pins (2)
     - 0.763 to 0.764 ns
     - 0.471 to 0.472 ns
     - 0.300 ns
   * - ``clk_cfg``
     - top flops (192)
     - 2.462 to 2.491 ns
     - 1.518 to 1.538 ns
     - 0.984 to 0.997 ns
   * - ``clk_scan``
     - top flops (2,767)
     - 2.158 to 4.019 ns
     - 1.280 to 2.421 ns
     - 0.779 to 1.503 ns
   * - ``clk_scan``
     - lane flops (4 x 3,774)
     - 3.640 to 3.907 ns
     - 2.188 to 2.366 ns
     - 1.399 to 1.482 ns
   * - ``clk_scan``
     - SRAM clock pins (21)
     - 3.624 to 4.003 ns
     - 2.161 to 2.407 ns
     - 1.336 to 1.491 ns

The ``clk_cfg_out`` edge leaves the block 0.18 to 0.20 ns after the
``clk_cfg`` edge at the slave's flops at the slow corner, 0.11 to 0.13 ns at
the typical corner and 0.07 to 0.08 ns at the fast corner. The clock check
reports ``clk_cfg_out`` in the func mode only, so no figure was measured for
it in shift, where it carries ``clk_scan``.

Each lane's own insertion, from its ``clk_lhc`` pin to its registers, is part
of the figures above. The lane's Liberty views give it as the minimum and
maximum clock tree path at the smallest input slew: 0.838 to 0.984 ns at the
slow corner, 0.526 to 0.622 ns at the typical corner and 0.350 to 0.417 ns at
the fast corner. These views were written by ``make lane-views`` from the
lane layout of commit 6545fc4.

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
arrival lies nearest the mean at every corner. In the views of an earlier layout (commit 6b6a559)
these were ``u_accept.entry_coin[0][11]`` for ``clk_lhc``,
``u_axi.bridge_wdata[20]`` for ``clk_cfg``, ``u_readout.entry_data[0][9]``
for ``clk_ro`` and ``u_accept.lost_count[20]`` for ``clk_scan``. They can
change with every layout.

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

The clock divider is held only while ``rst_lhc_n`` and ``rst_cfg_n`` are
both asserted, and it restarts 2 ``clk_lhc`` cycles after the first of the
two is released. Because ``clk_cfg`` does not run while both are asserted,
the 8 cycles of ``rst_cfg_n`` can only be counted once ``rst_lhc_n`` has been
released. A reset of the whole block is therefore done in this order.

#. Assert ``rst_lhc_n``, ``rst_cfg_n`` and ``rst_ro_n``, with ``scan_mode``
   and ``scan_en`` at 0.
#. Run ``clk_lhc`` and ``clk_ro`` for at least 16 cycles each while their
   resets are asserted, then release ``rst_lhc_n`` and ``rst_ro_n``.
#. Release ``rst_cfg_n`` after at least 8 rising edges of ``clk_cfg_out``
   that follow the release of ``rst_lhc_n``. The testbench's ``reset_all``
   run counts them on ``clk_cfg_out`` in the same way.
#. Send a counter reset on ``acc_bcr`` at least 8 ``clk_lhc`` cycles after
   ``rst_lhc_n`` is released. The lanes join at that counter reset, and
   frames before it show every lane absent.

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
       No accept is admitted until the request falls, and frames are flagged
       unaligned until the next counter reset. The lanes rejoin at the first
       counter reset sampled at least 8 cycles after the request falls.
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

Scan and test
-------------

The block has 12 scan chains on ``scan_in[11:0]`` and ``scan_out[11:0]``.
Chains 0 to 3 are the top's, and chain 4 + 2i + k is chain k of lane i. Every
flop is a mux-D scan flop, and shift runs on ``clk_scan`` at 25 MHz. The chain
lengths are those of the chain lists written when the chains were stitched
after placement, a stage that commit 6545fc4 did not redo. The shift cycles
were measured by ``make scan-shift`` on the final netlists in run R018, in
which every chain passed its pattern through.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Flops
     - Head
     - Lockup latch
     - Shift cycles
   * - 0
     - top
     - 692
     - rising edge
     - ``scan_lockup_0`` between the ``clk_cfg`` and ``clk_lhc`` trees
     - 692
   * - 1, 2
     - top
     - 692 each
     - rising edge
     -
     - 692
   * - 3
     - top
     - 691
     - rising edge
     - ``scan_lockup_1`` between the ``clk_lhc`` and ``clk_ro`` trees
     - 691
   * - 4, 6, 8, 10 (lane chain 0)
     - lane
     - 1,887 each
     - 48 falling-edge flops
     -
     - 1,886
   * - 5, 7, 9, 11 (lane chain 1)
     - lane
     - 1,887 each
     - rising edge
     -
     - 1,887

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
every view back once.

.. list-table::
   :header-rows: 1

   * - View
     - Built from
     - Read back
     - Not checked
   * - GDS
     - the final GDS with fill, the block's with the four lanes and the SRAMs
       merged in
     - top cell, outline and every instance of the final DEF, each master
       with a layout
     - DRC, LVS and the shapes themselves
   * - LEF
     - an abstract of the final database with every used layer obstructed
       (the lane's is the one that the top was built against)
     - one macro of the die's size, signal pins on the floorplan's edges and
       layers, supply pins, obstructions
     - antenna values, pin shapes against the GDS
   * - Liberty, slow, typical and fast
     - a timing model of the func mode, one session for each corner with its
       parasitics, without the input driver
     - cell and pins, voltage and temperature, clock insertion arcs, arc sets
     - the delay values against a timing run
   * - netlist
     - the final netlist
     - linked at the typical corner, every instance with a timing model
     - function and timing
   * - netlist with supplies
     - the final database, every instance with its supply pins
     - every supply pin on ``VDD`` or ``VSS``
     - LVS against the GDS
   * - SPEF, slow, typical and fast
     - the final extraction with every R and C scaled by 1.11, 1.00 and 0.89
     - every driven net annotated, the total capacitance scaled by the factor
     - the extraction against another extractor
   * - SDC, func and shift
     - the committed constraints, written with the clock tree, the slow and
       fast views and the parasitics loaded, which fixes the reference
       registers
     - every name matches, no end without a constraint
     - slack, and the ports without a delay (clocks, resets, strips, stops)

The SPEF corners share one extraction because the PDK's extraction rules
hold one process corner. The Liberty views model the func mode alone. They
give no arc to ``clk_cfg_out``, ``clk_scan``, ``scan_en``, ``scan_mode``,
``scan_in`` or ``scan_out``, nor to ``s_axi_araddr[1:0]`` and
``s_axi_awaddr[1:0]``, which the slave ignores. Chip timing through the
Liberty view therefore does not see the forwarded clock, whose edge is given
under Clocks, and shift is timed with the netlist, the SPEF and the shift
SDC.

The views of release 1.0 were written by ``make handoff`` from a clean
checkout of the release commit, and every read-back line passed (run R021).

Open items
----------

Both levels are signed off in both modes (run R018) and the pending list is
empty. The known limitations of the release are listed in Hit readout engine
release 1.0, section Known limitations.

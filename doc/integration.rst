Hit readout engine integration notes
====================================

The hit readout engine ``hre_top`` is one hard block of the trigger ASIC in
IHP SG13G2. It takes the strips of four RPC layers on its south edge, the
coincidence results and accepts on its north edge, and sends event frames on
its east edge. Its ports, registers and protocols are specified in Hit readout
engine interface. These notes give what the chip needs around it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Provided by the chip
     - Relation
   * - ``clk_lhc``
     - 120.24 MHz from the chip clock pad
     - three times the crossing rate
   * - ``clk_ro``
     - 100 MHz from the readout serializer
     - asynchronous to ``clk_lhc``
   * - ``clk_scan``
     - 25 MHz from a test pad
     - used in scan shift only
   * - ``clk_cfg_out``
     - output of the block, 60.12 MHz
     - ``clk_lhc`` divided by 2 inside the block

The AXI4-Lite master must run on ``clk_cfg_out``. The ``s_axi_*`` budgets
(6.6 ns in and out) count from that clock, so that master and slave use the
same edges. The block's clock insertion from its ``clk_lhc`` pin is at most
5.1 ns, and from ``clk_ro`` at most 2.7 ns. The budgets of the block's ports
count from the mean clock arrival at the block's port registers, not from its
clock pins, so the chip's registers on those paths must be balanced against
the block's insertion as given in its Liberty model.

Resets
------

``rst_lhc_n``, ``rst_cfg_n`` and ``rst_ro_n`` come from the chip's reset
controller, one for each domain. Each can be asserted at any time and is
released through a synchronizer inside the block. The minimum lengths, and the
outcome of each reset alone, are given in Hit readout engine interface,
section Resets. The domain's clock must run during the last cycles of its
reset.

The clock divider is held while ``rst_lhc_n`` and ``rst_cfg_n`` are both
asserted, so ``clk_cfg_out`` does not toggle in that time.

Stop requests
-------------

The chip's reset controller raises ``stop_lhc_req`` before it stops
``clk_lhc`` and ``stop_ro_req`` before it stops ``clk_ro``, and lowers each
after its clock runs again. The minimum times between request, stop, restart
and release are given in Hit readout engine interface, section Stop and
restart. Each clock must stop and restart without a shortened pulse.
``clk_cfg_out`` stops with ``clk_lhc``. ``stop_lane_req[3:0]`` needs no clock
action from the chip, because the block gates the lane clocks itself.

Outline and pins
----------------

The block is a rectangle of about 3,450 x 1,360 um. The derivation is in Hit
readout engine implementation plan, section Floorplan, and the exact outline
and pin positions are in the block's LEF.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - north
     - ``coin_*``, ``acc_*``, ``clk_lhc``, ``rst_lhc_n``, ``stop_lhc_req``,
       ``stop_lane_req[3:0]``
   * - east
     - ``ro_*``, ``clk_ro``, ``rst_ro_n``, ``stop_ro_req``
   * - west
     - ``s_axi_*``, ``clk_cfg_out``, ``rst_cfg_n``, ``clk_scan``, ``scan_en``,
       ``scan_mode``, ``scan_in[11:0]``, ``scan_out[11:0]``
   * - south
     - ``strip0`` to ``strip3``, each under its lane in strip order

The specification's sampling spread of 0.4 ns is counted from the block's strip
pins. Any skew between strips outside the block adds to it.

Power
-----

The block's supply pins are its TopMetal2 straps, which carry power only. The
chip grid joins them on TopMetal2 and keeps 5 um from any of them where both
shapes are wider than 5 um and run side by side for more than 50 um (TM2.bR).
The block routes no signal on TopMetal2, and the chip should route none over
the block. The specification's 3% static drop is counted from the block's
supply pins, 1.5% in the top grid and 1.5% in the lanes. The chip grid's own
drop to those pins comes on top of it.

Scan
----

The block has 12 chains on ``scan_in[11:0]`` and ``scan_out[11:0]``. Chains 0
to 3 are the top's, and chain 4 + 2i + k is chain *k* of lane *i*. Shift runs
on ``clk_scan`` at 25 MHz with ``scan_mode`` and ``scan_en`` at 1, and every
scan port has a 10 ns budget of the 40 ns period. In ``scan_mode`` every clock
mux selects ``clk_scan`` and the internal resets are held inactive. Only the
functional and shift modes are constrained, so capture cycles are not timed.
Chain lengths: see the run record.

Hand-off views
--------------

``make handoff`` builds the views from the block's latest routed database.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the block, with the four lanes and the SRAMs merged in
   * - LEF
     - abstract with outline, pins and obstructions
   * - Liberty
     - one timing model for each corner: slow (1.08 V, 125 C), typical
       (1.20 V, 25 C) and fast (1.32 V, -40 C)
   * - netlist
     - gate-level Verilog of the top and the lane
   * - SPEF
     - parasitics for each corner
   * - SDC
     - constraints of the ``func`` and ``shift`` modes

Status
------

The block is not signed off. The sign-off status, the figures measured so far
and the open items are in the README.

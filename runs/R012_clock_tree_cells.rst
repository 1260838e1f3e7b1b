R012: cells added at the clock tree stage and after
===================================================

Commit 6b6a559, ``make THREADS=3 cell-breakdown``, on the layouts of that
commit's flow (their stage stamps match it). The working tree also held
changes to the clock check and the testbench, which this target does not read.
The target compares the saved databases of each level stage by stage (the
power grid stage, whose netlist is that of global placement, then placement,
clock tree, routing, ECO and final) instance by instance, and writes a summary
and a list of every added cell for each stage to ``build/reports/``.

The cell counts of R007 for placement (17,974 and 11,451) were taken right
after global placement, before the scan stitch and the repair of the
placement stage. Of the lane's 3,035 cells between those counts and the tree,
2,221 come from placement itself (1,237 slew buffers, 512 tie cells named
after the SRAMs whose pins they tie, 483 setup buffers and 188 port buffers
among them). The top has been synthesized again since R007, so its count after
global placement differs. The layouts read here have the counts below.

.. list-table::
   :header-rows: 1

   * - Stage
     - Lane
     - Top
   * - After global placement
     - 17,974
     - 11,507
   * - Placement
     - 20,195
     - 14,252
   * - Clock tree
     - 21,009
     - 14,873
   * - Routing
     - 21,265
     - 15,999
   * - ECO and final
     - 21,265
     - 16,005

The cells that the clock tree stage adds are these (count, cell area in um2
from the masters).

.. list-table::
   :header-rows: 1

   * - Group
     - Lane
     - Top
   * - Clock tree buffers and inverters
     - 588, 8,591.18
     - 437, 9,614.50
   * - Clock gates
     - 0
     - 0
   * - Shift-clock balance delay cells (``sg13g2_dlygate4sd1_1``)
     - none
     - 12, 174.18
   * - Divider scan delay and divider clock buffer
     - none
     - 2, 30.85
   * - Hold cells
     - 183, 2,747.00
     - 208, 2,610.92
   * - Setup repair (rebuffered, restructured, cloned)
     - 11, 119.75
     - 535, 4,056.99
   * - Slew and fanout repair
     - 40, 453.60
     - 51, 508.03
   * - Added in all
     - 822, 11,911.54
     - 1,245, 16,995.48
   * - Removed (earlier repair buffers, restructured gates)
     - 8, 72.58
     - 624, 5,602.87

The lane's tree has 499 buffers and 89 inverters on ``clk_lhc``. The top's
has 357 buffers under ``u_clocks.u_lhc_mux``, 45 under ``u_ro_mux``, 34 under
``u_cfg_mux`` and one between the ``clk_lhc`` port and its mux. No clock gate
is added, since the four lane gates are instantiated in the RTL. Routing then
adds the diodes at the block edges (176 and 746), fanout and slew buffers, and
more hold cells (9 and 246), and the top's ECO adds five hold cells and one
balance delay cell.

Every added cell is recognised by its name, and where a name is shared, by
its connections. The tree builder names its cells ``clkbuf_*``, and the tree
of each is found by tracing its input up through buffers, inverters, delay
cells and clock gates to a clock mux or port. Repair names its cells
``hold*``, ``load_slew*``, ``fanout*``, ``max_cap*``, ``max_length*``,
``rebuffer*``, ``clone_*``, ``remap*``, ``input*`` and ``output*``. The cells
that ``flow/cts.tcl`` and the ECO insert are named ``buf*``, and are told apart
by what they drive: the A1 pin of a clock mux (balance delay), the SCD pin of
a flop fed from the divider's Q (divider scan delay) or a flop's clock pin
(divider clock buffer).

Hold cells
----------

A hold cell is assigned to the mode in which the paths through it have the
least hold slack, at either corner, on the wires of the stage that added it
(placement estimate at the tree, extraction after routing). Within 5 ps the
cell counts for both modes. Its end point class comes from the pins it
reaches. The lane's 197 hold cells (2,892.15 um2) all sit in front of SRAM
inputs, and each has the same slack in both modes, because the lane's shift
mode puts the scan clock on the same single tree. The top's are below.

.. list-table::
   :header-rows: 1

   * - Mode, end point
     - Clock tree stage
     - Routing
   * - shift, flops fed from an input port
     - 60, 943.49
     - 72, 631.41
   * - shift, other functional D pins
     - 32, 297.56
     - 68, 845.51
   * - shift, output ports
     - 8, 85.28
     - 42, 448.16
   * - shift, scan data pins (SCD)
     - 4, 45.36
     - 5, 36.29
   * - both, SRAM inputs
     - 104, 1,239.24
     - 13, 101.61
   * - both, lane outputs to top flops
     - 0
     - 36, 304.82
   * - both, other (five D pins, one port flop)
     - 0
     - 6, 43.55
   * - func, other
     - 0
     - 4, 29.03
   * - lockup latches, reset pins
     - 0
     - 0

The least slack through the cells of a group lies between 0.099 and 0.136 ns
at the clock tree stage, near the repair's margin of 0.1 ns, and at 0.154 ns
or more on the routed wires.

Shifted scan data needs only 9 of the top's 454 hold cells from these two
stages. Most shift-mode cells sit on functional D pins, which are timed in
shift as well. The library's hold and setup checks on the D pin of
``sg13g2_sdfrbpq_1`` carry no scan enable condition, and the shift SDC leaves
the clock to D arc enabled, whereas the func SDC disables the clock to SCD
arc.
Judged by their end pins alone, 282 of these cells would be counted as
functional. A shift-mode exception on the D pins, the counterpart of the func
one, would take away the checks behind the 232 cells on D pins (2,717.97 um2),
but it is a timing exception and needs its own reason and proof first.

Of the shift-mode cells, 105 lie between registers of different trees, which
measures the skew left between the shift-mode trees after their mean arrivals
were lined up:

.. list-table::
   :header-rows: 1

   * - Launch tree to capture tree
     - Clock tree stage
     - Routing
   * - ``u_ro_mux`` to ``u_lhc_mux``
     - 22
     - 27
   * - ``u_lhc_mux`` to ``u_ro_mux``
     - 7
     - 0
   * - ``u_cfg_mux`` to ``u_lhc_mux``
     - 2
     - 3
   * - ``u_lhc_mux`` to ``u_cfg_mux``
     - 1
     - 43

The cells between ``u_ro_mux`` and ``u_lhc_mux`` delay the first stages of
the derandomizer's synchronizers, which have no hold check in func, since the
two clocks are asynchronous there. Most of the ``u_lhc_mux`` to ``u_cfg_mux``
cells at routing (35) sit in front of the AXI bridge's read data
(``u_axi.op_rdata``). A further 41 cells (36 at routing, five in the ECO) lie
between a lane's outputs and the top's flops on the ``u_lhc_mux`` tree.

::

    hre_top, cts against place: 14873 cells, 621 net
    added                                                        1245    16995.48
    removed                                                       624     5602.87
    hold cells, that mode against the mode of their end pins
      shift by slack, func by pin                                 100     1326.33 0.099
    hold cells needed in shift between trees (launch>capture)
      u_clocks.u_ro_mux.u_cell>u_clocks.u_lhc_mux.u_cell           22      206.84 0.104

Not checked: whether a cell is still needed once the others are in place (the
slack is measured with every cell present, and no cell was taken out to see),
and the typical corner. The hold cells of the placement stage (five in the
lane, one at the top) are in the reports and in the lane's total, not in the
top's table.
A hold cell whose fanout reaches end points of several kinds is put in one
class by a fixed order (scan data in shift, then SRAM, lane input, reset,
output port, port flop, lane output). No added cell was left unrecognised.

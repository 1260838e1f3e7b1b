R050: sampling spread and window selector slack
===============================================

Release 1.6 asks for a sampling spread of at most 0.25 ns at the slow corner in
every lane, and for at least 0.5 ns of setup slack at every register of the
window selector, the cost of one spare stage at 140 um (Hit readout engine
implementation plan, section Spare cells). Both levels were built from the
working tree on commit 5e7a089, with release 1.6's lane RTL and the changes
below, through to GDS (``make THREADS=4 lane-final lane-views``, then ``make
THREADS=4 top-final``). The figures before are those of release 1.4's layouts,
built by the same flow from release 1.4's RTL, and, where named, of release
1.6's RTL through the flow of commit 5e7a089.

Sampling spread
---------------

``make sampling-parts`` takes the spread apart in each lane. On release 1.4's
layouts the strip delay from the block pin spread by 0.248 ns at the slow
corner, the clock's arrival over the 96 first stages by 0.071 to 0.095 ns, and
the rising-edge stages came 0.012 to 0.044 ns after the falling-edge ones, of
which the top's tree gave 0.007 to 0.034 ns at the lane's clock pin.

The strip part came from the placement. The falling-edge first stages share
one clock net from an inverter, which the placer drew together: strip 47's
falling-edge stage stood at x 258 um under a pin at x 854 um, and strip 0's
rising-edge stage 319 um east of its pin. The placement stage now puts each
strip's four stages in a column over its pin in the four lowest rows, found
from the strip pins and held firm.

The clock part came from the leaves. The rising-edge stages hung on 18
leaves of different depths, mixed with other registers, and the falling-edge
stages on six copies of the inverter, themselves loads of other leaves. The
clock tree stage now takes the first stages off the tree before it is built and
gives them a branch of their own (Hit readout engine implementation plan,
section Clocks and modes). The flow's own choice of leaf cells reads:

::

    sampler leaves: sg13g2_buf_4, inverter sg13g2_inv_1, the rising-edge stages -0.009 ns after the falling-edge ones
    sampler branch, pass 3: 0.508 ns deep, the other sinks at 1.429 to 1.541 ns, tapped at clknet_leaf_4_clk_lhc (0.986 ns, 1.033 ns wanted)

The columns spread the falling-edge stages along the whole south edge. The
reset then reached them after 25 buffers of one tree for the whole lane, and
their recovery, with half a cycle, fell to -1.035 ns after the clock tree.
They now take the reset through a net of their own, and the branch is tapped
at the latest arrival of the other registers rather than at their mean:
recovery is +0.258 ns after the clock tree and +0.425 ns at the final stage.

Window selector
---------------

The window selector's worst path is the stream match, from the ring's read
data registers under the ring to ``stage_past`` and ``stage_in_range`` in the
north band, about 30 gates. Its logic stood in the east side channel, which it
shared with the traffic between the south band and the north edge. Release
1.6's RTL through the flow of commit 5e7a089 overflowed the route stage's
global route there (20 tracks on 11 gcell edges, 122 congested edges at
placement), so that flow does not build the lane at all. The side channels
beside the macros now hold no cells, and the window selector's registers are
repaired against 0.5 ns more setup uncertainty than the constraints' 0.25 ns.
The signed-off constraints are unchanged, and the added uncertainty is taken
off again before any figure is read. At the clock tree stage, with the
placement's estimates, the worst window register has 0.712 ns without the
added uncertainty and 1.286 ns with it, for 185 more cells.

``make window-slack`` reports the slack by register group, flat, at the slow
corner. Five ``stage_record`` registers have a tied D and no path, and are
counted apart.

::

    lane     group         registers  tied   slack_ns   below  worst_endpoint
    u_lane0  entries             280     0      2.721       0  u_lane0/u_window.g_entry[4].count[4]$_DFFE_PN0P_/D
    u_lane0  stream_match         67     5      1.133       0  u_lane0/u_window.stage_past[3]$_DFF_PN0_/D
    u_lane0  marks_ages          117     0      1.718       0  u_lane0/u_window.start_crossing[11]$_DFF_PN0_/D
    u_lane0  descriptors          25     0      2.857       0  u_lane0/u_window.write_pointer[7]$_DFFE_PN0P_/D
    PASS window selector setup slack at the slow corner: every group at 0.5 ns or more

The four lanes give the same figures. With the window selector out of the
channels, 37 of its 514 registers lie more than 140 um from a spare island,
190 um at most, against 159 of 510 and 335 um in release 1.4's lane (distance
from the register's centre to the island's outline, Manhattan).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 layouts
     - R050
   * - sampling spread, slow, lanes 0 to 3 (ns)
     - 0.304, 0.332, 0.306, 0.301
     - 0.087, 0.091, 0.092, 0.105
   * - sampling spread, fast, lanes 0 to 3 (ns)
     - 0.101, 0.104, 0.100, 0.101
     - 0.045, 0.043, 0.042, 0.034
   * - strip delay spread, slow / fast (ns)
     - 0.248 / 0.081
     - 0.084 to 0.085 / 0.026
   * - clock arrival spread over the first stages, slow (ns)
     - 0.071 to 0.095
     - 0.010 to 0.028
   * - rising-edge stages after falling-edge ones, slow (ns)
     - 0.012 to 0.044
     - 0.003 to 0.022
   * - the same at the lane's clock pin, from the top's tree, slow (ns)
     - 0.007 to 0.034
     - 0.020 to 0.039
   * - lane's own sampling spread, clock tree / final stage, slow (ns)
     - 0.308 / 0.274
     - 0.054 / 0.044
   * - window selector, worst slack by group, slow: entries, stream match,
       marks and ages, descriptors (ns)
     - 3.226, 0.440, 1.242, 2.863
     - 2.721, 1.133, 1.718, 2.857
   * - lane setup / hold, sign-off timing checks (ns)
     - +0.281 / +0.093 (R045)
     - +0.471 / +0.096
   * - block setup / hold, sign-off timing checks (ns)
     - +0.634 / +0.129 (R045)
     - +0.459 / +0.120
   * - flat setup, slow / hold, fast, func (ns)
     - +0.440 / +0.093
     - +0.520 / +0.065
   * - flat recovery, slow / removal, fast (ns)
     - +0.664 / +0.314
     - +0.805 / +0.266
   * - flat shift hold / output hold, fast (ns)
     - +0.093 / +0.269
     - +0.090 / +0.297
   * - ``clk_lhc`` insertion / skew, block, slow (ns)
     - 2.847 / 0.452
     - 3.323 / 0.554
   * - ``clk_lhc`` spread within a lane, slow (ns)
     - 0.194
     - 0.138
   * - ``clk_ro`` insertion / skew, slow (ns)
     - 1.176 / 0.035
     - 1.106 / 0.048
   * - cells after routing, lane / top
     - 20,150 / 16,522
     - 20,154 / 16,724
   * - lane cells at placement, spare islands
     - 16,276, 24
     - 16,342, 25

::

    lane      stages  strip_ns  clock_ns  clk_rise  clk_fall    offset   pin_off    spread
    u_lane3       96     0.085     0.028     2.857     2.835     0.022     0.039     0.105
    PASS sampling spread at the slow corner: every lane within 0.4 ns
    PASS clk_lhc: insertion 3.323 ns (at most 5.1), skew 0.554 ns (at most 0.7)
    SIGNOFF PARTIAL hre_lane (not signed off): 8 passed; not run: lock, design, ...
    figures: period_ns=8.3167 setup_slack_ns=0.4706 hold_slack_ns=0.096261 ...

``make flat-timing clock-check sampling-spread sampling-parts window-slack
reset-release check-channels scan-shift``, ``make lane-checks lane-equiv
check-floorplan`` and the sign-off command's timing group of each level
(``--only timing``, each with its own output folder) passed on these layouts.

Weaknesses
----------

- Half of the remaining strip delay spread comes from the top. The lane's own
  figure from its pins is 0.040 ns at the slow corner, and from the block pins
  it is 0.084 ns. The top's part was not traced.
- The offset between the edges at the lane's clock pin, 0.020 to 0.039 ns, is
  the top's tree, and is now the larger part of the offset in every lane.
- The block's ``clk_lhc`` insertion rose by 0.476 ns and its skew by 0.102 ns.
  The top's tree now has a buffer ahead of the clock mux, the mux is a
  ``sg13g2_mux2_1`` in place of the RTL's ``sg13g2_mux2_2``, and one more level
  stands before the lane gates. The top's flow is unchanged, and the cause
  was not traced.
- Flat hold at the fast corner fell from +0.093 to +0.065 ns, at the top's
  input registers of ``coin_data``, clocked 0.24 ns after the mean arrival.
  The block's own sign-off hold is +0.120 ns.
- The block's sign-off setup fell from +0.634 to +0.459 ns, on the recovery
  from ``top_release_q`` to the builder's fragment registers, through 23
  slew buffers and the deeper tree.
- The lane's worst setup-type check is still the recovery of the falling-edge
  first stages from ``rst_lhc_n``: +0.425 ns at the final stage.
- The side channels' blockage takes 55,453 um\ :sup:`2` of rows, which puts
  the other rows at about 61%. The floorplan check's utilization, 55.9%, does
  not count it.
- The leaf cells of the sampler branch are chosen by the flow from six pairs
  at the slow corner. The fast corner's offset, -0.006 to -0.017 ns, is not
  part of the choice.
- The sampler rows hold the four stages at 35 of 37 sites, so repair and hold
  cells for those rows stand in the rows above.

Not run
-------

The whole sign-off of either level, the hand-off, ``make ci`` and ``make
ci-cases`` (of the bad-input cases only ``window_slack_lane_rc.sh`` and
``sampling_spread_slow_strip.sh`` ran, and both failed as they should), the
own checks ``reset-check``, ``latency``, ``ring-stale``, ``stop-restart``,
``stop-restart-netlist``, ``sync-delay``, ``sram-power``,
``rate-saturation``, ``chains``, ``tm2-spacing`` and ``antenna-strict``, the
spare probe, and a second placement seed. ``make window-slack`` on release
1.4's layouts fails, with 4 stream match registers under 0.5 ns. The window
selector's RTL change that is being made in parallel was not built.

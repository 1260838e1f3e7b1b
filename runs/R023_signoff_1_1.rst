R023: whole sign-off of the 1.1 floorplan
=========================================

First run
---------

``make signoff THREADS=8 SIGNOFF_CORES=8`` on the layouts of commit 4917b9f
(the floorplan of R022, row H, with TopMetal1 at 3.28 um and the readout pins
facing the corridor) passed the lane and failed the block on one item:

::

    SIGNOFF PASS hre_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    FAIL  electrical   18 of 19 items passed, 40 s
            fail port_buffers: 192 ports meet logic with no buffer or pad between: strip0[0], strip0[10], strip0[11], strip0[12], strip0[13] and 187 more
    SIGNOFF FAIL hre_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record

R022 had taken the strip pins' port buffers out with the three rows under the
lanes that held them, because each lane buffers its own inputs. The sign-off
wants a buffer at the block's own pins, so the buffers came back, and with
them a row under the lanes. Every other check of the block passed in that
run, the goals among them (4,972,795 um\ :sup:`2`, 2.49:1).

Finding a row for the strip buffers
-----------------------------------

Each attempt was built to the power grid stage, and the ones that passed it
to placement, in worktrees of 4917b9f with their own build folders.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - one row under the lanes, the lanes' halo 0 on their south side, lanes
       on the row (y 7.56 um)
     - the grid stops (PDN-0179): the row's upper rail runs into the lanes
   * - the same with the lanes 1.68 um above the row (y 9.24 um)
     - the grid stops (PSM-0069): the row's VDD rail reaches no strap, since
       the lanes' grid halo of 15 um keeps the TopMetal1 straps out
   * - lanes 15 um above one row (y 22.68 um), channels of 9.60 um and a
       1,800-site lane to win back the area
     - the grid stops above the lanes (PDN-0179); at 12.48 um as well, at
       14.88 and 19.68 um it builds
   * - the same at 19.68 um
     - no row under the lanes: the cut takes it with the halo, the strip
       buffers land in the band, 26,917 tracks over at placement
   * - the same at 14.88 um, the bottom row made again after the cut, the
       lanes' grid halo 2 um
     - grid built, 6 tracks over at placement, none at the route stage, no
       routing violation

The last is commit 156b5aa: block 3,548.64 x 1,406.58 um (4,991,446
um\ :sup:`2`, 2.52:1), lane 873.60 x 1,073.52 um (937,827 um\ :sup:`2`, 1,800
sites, 282 rows).

Clean checkout
--------------

``make signoff THREADS=8 SIGNOFF_CORES=8`` from a clean clone of 156b5aa with
an empty build folder ended with exit 0 after 31 min 24 s. The clone stood in
a folder where the sign-off's lock check finds nothing to compare, so it was
not applicable there; runs R024 and R025 ran it.

::

    SIGNOFF PASS hre_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS hre_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    goals die_area_um2 4.9914e+06 (at most 5e+06)
    goals die_aspect/min 2.5229 (at least 2.4)
    goals die_aspect/max 2.5229 (at most 2.6)

Every own check passed. Figures against release 1.0 (R018):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (R018)
     - 1.1 (R023)
   * - Block outline (um), die area (um2)
     - 3,635.52 x 1,470.42, 5,345,741
     - 3,548.64 x 1,406.58, 4,991,446
   * - Lane outline (um), die area (um2)
     - 866.40 x 1,099.98, 953,023
     - 873.60 x 1,073.52, 937,827
   * - Cells after routing, lane / top
     - 21,265 / 15,812
     - 20,142 / 15,710
   * - Setup, lane / block / flat func slow (ns)
     - +0.659 / +0.338 / +0.283
     - +0.689 / +1.003 / +0.642
   * - Hold, lane / block / flat (ns)
     - +0.101 / +0.106 / +0.097
     - +0.102 / +0.100 / +0.078
   * - Flat shift output hold, slow / fast (ns)
     - +0.556 / +0.254
     - +0.295 / +0.101
   * - ``clk_lhc`` insertion and skew, slow (ns)
     - 2.800, 0.265
     - 3.321, 0.270
   * - ``clk_ro`` insertion and skew, slow (ns)
     - 0.945, 0.027
     - 1.052, 0.020
   * - Sampling spread, worst lane, slow / fast (ns)
     - 0.156 / 0.061
     - 0.212 / 0.069
   * - Worst flat recovery / removal (ns)
     - +1.032 / +0.266
     - +0.978 / +0.313
   * - IR drop, lane / block
     - 0.043% / 0.050%
     - 0.054% / 0.049%
   * - Block power, bench activity (mW)
     - 163.0
     - 161.5

The lane's worst setup path is now an SRAM read (``u_ring`` port B to
``u_ring.stream[18]``); the recovery of ``rst_lhc_n`` to the falling-edge
first stages follows at +0.816 ns. ``clk_lhc`` insertion grew by 0.52 ns,
because the top's tree now reaches lane 3's clock pin under the
derandomizers. The sampling spread grew by 0.056 ns with the strips' port
buffers in one row.

Not checked here: the hand-off views and the release bars, which R024 and
R025 run.

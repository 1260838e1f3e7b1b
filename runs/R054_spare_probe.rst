R054: the spare probe routed in detail and judged by the antenna check
======================================================================

The commit that adds this record, on release 1.6's final lane.
``flow/spare_probe.tcl`` now routes the probe's changed nets in detail, runs
the router's antenna check on them and times them on their extracted wires.
``PROBE_DESIGN`` chooses the mapping, one file each in ``flow/``
(``spare_probe_nearest.tcl``, ``spare_probe_diodes.tcl`` and
``spare_probe_north.tcl``). ``nearest`` is release 1.6's mapping, and
``north``, the one that passes, is the default. The probe read release 1.6's final lane from the build cache
(``final.odb``, sha256 ef3082f1, with its slow and fast SPEF) and wrote
nothing back. Every figure below is from ``make THREADS=4
PROBE_DESIGN="nearest diodes north" spare-probe``, which took about 6 s a
design.

The check
---------

The plan's reach of 140 um stands in for the antenna rule of a gate input
without a diode (Hit readout engine implementation plan, section Spare
cells). The probe now reads the rule itself. Once the change is wired in
memory and globally routed, its nets are routed in detail with the router's
own antenna cure turned off. Every other net is held as fixed metal, except
the nets whose wires' bounding box comes within 2 um of a cell that a changed
net joins. In a trial of the first attempt with every net held, the router
found no access to five spare output pins (DRT-0073). Of the 1,572 to 1,723
nets released in each route, the router moved 5 to 10, and these count as
changed nets for the check and for timing.

``check_antennas`` then checks every net, and each changed or moved net is
checked again on its own in verbose mode. That gives each gate input's share
of its allowed ratio, where the ratio is the cumulative metal area over the
gate area, 200 on a net whose part up to that layer reaches no diffusion. The
two counts must agree, and a report line that the probe cannot read stops
it. The routed nets are extracted in memory with the flow's rules, scaled by
the corner factors of 1.11 and 0.89 and read over the final SPEF, so that
setup at the slow corner and hold at the fast one are timed on routed wires.
On the unchanged final layout this extraction gave the capacitance of the
final SPEF before its corner scaling exactly (0.0944749 pF on ``_03081_``).
A design passes when no gate input is over its ratio, the router leaves no
violation, setup and hold are not negative and the change adds no slew, load
or fanout fault.

Cause
-----

The first attempt keeps its 71 legs beyond 140 um, but only two gate inputs
are over the ratio. A gate input fails only where the part of its net that it
sees up to some layer is long and reaches no diffusion. Most long legs run on
Metal4 in the side channels or on Metal5 over the macros and meet their
driver on the same layer, so their gates see short stubs alone. Both failures
are on lane nets to which the change adds a load beside or below the ring,
and one of them is a cell of the lane, which no island's diode stands near::

      violated hold14477/A                  u_window.g_entry[5].fresh            1.010 (Metal3 cumulative area 201.91 against 200.00)
      violated spare_38_08/A_N              u_window.g_entry[7].fresh            1.435 (Metal4 cumulative area 287.02 against 200.00)

The first attempt also adds two fanout faults that the probe had not checked
before. The reset net of ``u_window.chain`` takes all three spare flops (11
loads against the library's limit of 8), and ``ren_b`` drives 9. On routed
wires its setup falls from the estimate's +0.483 ns to +0.430 ns, at
``stage_in_range[2]``.

Designs
-------

Both new designs drop the repeaters, which served only the leg budget. Each
cell goes to the free spare with the least weighted sum of squared route
lengths to its joins and to the cells on its nets, and a leg between points
north and south of a macro is counted round its nearer side. The stage
registers' in-range nets weigh 8, because their end points have the least
slack among the change's (0.737 to 1.121 ns before the change).
``twice_next`` reads renumber through ``ren_a``, and each spare flop takes the
clock leaf and the reset net nearest to it that have room for one load more.
After each route the nearest free diode of an island is wired to every gate
input over 90% of its ratio, the route stage's margin, and the nets are routed
again. A pin gets one diode, and a net at the fanout limit gets none.

- ``diodes`` maps the cells anywhere. The entries' not-cut gates land beside
  the stage registers or in the east channel, so all eight of the entries'
  fresh flag nets gain a load beside or below the ring (440 to 618 um).
- ``north`` maps every cell but each entry's last ``and2`` into the islands
  north of the macros. Only the eight new not-cut nets cross, each through a
  buffer (``buf_2``, or an ``and2`` or ``a21o`` with its inputs joined) that
  the mapping puts in the east channel's islands or beside the entries.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - nearest
     - diodes
     - north
   * - spares, islands, by a stand-in kind
     - 98, 11, 9
     - 83, 12, 13
     - 91, 12, 12
   * - repeaters, buffers of the design
     - 15, 0
     - 0, 0
     - 0, 8
   * - legs beyond 140 um, longest (um)
     - 71 of 198, 586.1
     - 73 of 177, 957.4
     - 91 of 191, 675.3
   * - lane nets with a new load beside or below the ring
     - 4
     - 8
     - 0
   * - gate inputs over the ratio, first route
     - 2
     - 3
     - 3
   * - diodes wired
     - 0
     - 3
     - 4
   * - gate inputs over the ratio, last route
     - 2
     - 1
     - 0
   * - worst share of the allowed ratio
     - 1.435
     - 1.219
     - 0.897
   * - other nets moved by the router
     - 10
     - 5
     - 10
   * - setup, slow, estimated and routed (ns)
     - +0.483, +0.430
     - +0.485, +0.477
     - +0.485, +0.485
   * - hold, fast, estimated and routed (ns)
     - +0.072, +0.071
     - +0.093, +0.093
     - +0.093, +0.093
   * - worst in-range end point, routed setup (ns)
     - +0.430
     - +0.477
     - +0.488
   * - spare flops, worst routed hold (ns)
     - +0.071
     - +0.111
     - +0.094
   * - slew, load and fanout faults added
     - 2
     - 0
     - 0
   * - verdict
     - FAIL
     - FAIL
     - pass

Before the change the lane has +0.485 ns of setup (``u_ring.data[0]``) and
+0.093 ns of hold (the record store's ``B_REN``) in the probe's own session.
The router left no violation in any route. From the last check of each new
design::

      violated spare_38_08/A_N              u_window.g_entry[2].fresh            1.219 (Metal4 cumulative area 243.73 against 200.00)
      diode spare_38_22  on u_window.g_entry[2].fresh            for spare_38_08/A_N                32.6 um
    FAIL  diodes: missed antenna rule (1 gate input)

      diode spare_20_22  on _12533_                              for spare_20_13/A                  20.6 um
      diode spare_39_07  on spare_probe_not_cut_0                for spare_39_02/A                  10.6 um
      diode spare_38_22  on spare_probe_cross_2                  for spare_38_10/B                  27.8 um
      diode spare_27_07  on spare_probe_kept_4                   for spare_27_04/B                   5.8 um
    summary north: setup +0.485 ns, hold +0.093 ns (routed, extracted), antenna violations 0 (worst share 0.897), diodes wired 4, legs beyond 140 um 91 of 191, longest 675.3 um, router violations 0, slew, load and fanout faults 0, router seed 0
    pass  north: antenna rule, router, setup, hold and the slew, load and fanout limits met

Outcome
-------

``north`` meets the kit's antenna rule as ``check_antennas`` reads it, with
four diodes, and meets setup and hold on routed wires with the change's paths
no worse than the lane's own. The pending row ``spare_probe_legs`` can
therefore close on it, within the limits listed below. Its worst gate input,
0.897 of its ratio, is the setup clock gate of entry 7 on ``_03081_``, a net
of the lane that already crosses the macros, with the same share before the
change. Its legs are not shorter than the first attempt's, because the
islands beside the entries hold too few cells for the entries' logic, which
spreads west along the band.

``diodes`` misses the rule at one gate input. The diode of the same island,
32.6 um away, joins the fresh flag net of entry 2 only on Metal5, so up to
Metal4 the gate still sees 243.73 against 200. Of the seven diodes wired in
the two designs, six took. The one that did not is on a lane net with a new
load below the ring, whose tree the router builds round the net's other
loads in the north band, while another on such a net (entry 0's fresh flag)
took. One case makes no rule, but it is the exposure that ``north`` avoids,
since no net of the lane gains a load beside or below the ring there.

Weaknesses and what was not run
-------------------------------

- Each design was routed once. The router's seeds 1 to 3
  (``PROBE_SEED``) moved slacks by 2 ps at most and no antenna figure. The
  mapping moves the verdict more: while the weights were being set, one
  version of ``diodes`` passed and another failed at the lane's own
  ``hold14477/A`` with diodes wired on its net. Only the versions above are
  recorded.
- The stricter antenna deck, in which a diode counts only where it joins on
  the same layer (``make antenna-strict``), was not run, since it reads a GDS
  and the probe writes none. The layer on which each diode joins was not
  checked, so some of ``north``'s four diodes may not count under it.
- About 1,700 nets near the joined cells were free to move, and 10 did. The
  unchanged neighbours of the new wires keep their final parasitics, without
  couplings to those wires.
- As in R049 the probe is a timing and antenna trial. It applies the
  equations on top of the RTL that already holds them, so it changes the
  function, and no equivalence was run. The spare flops are in no scan chain,
  and the ``shift`` mode was not timed.
- ``make spare-probe`` fails when any design it runs misses, so a run of
  ``nearest`` or ``diodes`` fails; the default runs ``north``. A design name without a file also fails,
  and the report reader was seen to stop on a copy of ``nearest``'s antenna
  report with one ratio written as ``2.8702e+02``.
- Not run: the sign-off command, the own checks, a DRC or LVS beyond the
  router's own check, and CI.

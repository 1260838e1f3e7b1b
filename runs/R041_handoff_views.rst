R041: hand-off views of both modes
==================================

A work tree of commit f4661bb, with the changes to the hand-off script, its
make file, its read-back, the flat timing check and two view constraints
applied and not committed, built both levels with ``make lane-final top-final
lane-views THREADS=4`` and then ran ``make clock-check``, ``make
flat-timing`` and ``make handoff``. This is not a release run, and no
sign-off was run.

At f4661bb ``make handoff`` stopped at once ("No rule to make target
'/final.gds'"): the Makefile now names the design that ships after it reads
the hand-off's make file, whose rules are made as it is read. The make file
now gives those names itself when they are not yet set.

Cause and fix
-------------

The Liberty views modelled the func mode alone, and the timing model gives
no arc to a port on which a clock leaves, so ``clk_cfg_out`` had none. Each
mode now has a view at each corner (``LEVEL_CORNER.lib`` for func,
``LEVEL_shift_CORNER.lib`` for shift), because a chip's timing links a set of
libraries for each scenario. The shift views are written with ``scan_en``
free (``constraints/hre_top_view_shift.sdc``,
``constraints/hre_lane_view_shift.sdc``), the top's against the lanes' shift
views. The arcs of ``clk_cfg_out`` come from a second model of the same
session without the clock on that port: in func also without ``clk_cfg``,
so that the divider's output is data launched by ``clk_lhc``, and in shift
without ``clk_scan``.

The flat timing check now prints the rising edge at ``clk_cfg_out``, early
and late, after its source's edge. ``make handoff`` runs it at all three
corners in both modes, and its read-back times each block view as a cell of a
small chip (a generated clock on the instance's ``clk_cfg_out`` pin, a
register on it, and in shift tester registers on the scan ports) against
that figure, within 1% or 0.02 ns.

Results
-------

::

    flat func slow: clk_cfg_out rise after clk_lhc, early and late, ns 3.093 3.501
    PASS hre_top/hre_top_slow.lib in a chip: clk_cfg_out latency at a chip register 3.097-3.513 ns from the chip's clk_lhc, the flat timing's 3.093-3.501 ns within 0.035 ns ...
    PASS hre_top/hre_top_shift_slow.lib: cell hre_top of the shift mode, 426 pins, ... scan_en (1 pins): hold from clk_scan, setup from clk_scan; ...
    36 passed, 0 failed

.. list-table:: Forwarded clock latency, chip session against flat timing, ns
   :header-rows: 1

   * - Mode and corner
     - Chip, early and late
     - Flat, early and late
   * - func slow
     - 3.097, 3.513
     - 3.093, 3.501
   * - func typ
     - 1.909, 2.175
     - 1.905, 2.166
   * - func fast
     - 1.240, 1.420
     - 1.238, 1.414
   * - shift slow
     - 3.812, 4.285
     - 3.802, 4.268
   * - shift typ
     - 2.322, 2.620
     - 2.316, 2.608
   * - shift fast
     - 1.499, 1.697
     - 1.495, 1.689

.. list-table:: Hand-off before and after
   :header-rows: 1

   * - Figure
     - Before (f4661bb)
     - After
   * - views
     - 24 (``make handoff`` stopped before writing any)
     - 30
   * - read-back lines passed
     - none
     - 36 (30 views, 6 chip sessions)
   * - arcs of ``clk_cfg_out`` in the block's func views
     - none
     - clock to output from ``clk_lhc``, early and late
   * - scan ports without arcs in the block's shift views
     - no shift view
     - none

In the chip sessions the AXI paths were timed with the multicycle pairs of
the integration notes (setup slack 14.334 ns at ``s_axi_wdata[0]``, slow).
The tester registers on a bare ``clk_scan`` net missed hold at
``scan_in[0]`` by 2.278 ns (slow), as the port budgets count from the
block's mean arrival. Slack in the chip sessions is reported and not judged.

Two bad inputs were given once. The block's func views of typ and fast
without the ``clk_cfg_out`` arcs failed ("1 arcs missing: clk_cfg_out (Reg
Clk to Q from clk_lhc)"), and a flat summary whose late figure at slow was
raised to 3.601 ns failed the chip session ("late latency 3.513 ns against
the flat 3.601 ns, off by more than 0.036 ns").

Not run or not checked
----------------------

No sign-off, no own check other than the clock check and flat timing, and no
release run. The views' arcs other than those of ``clk_cfg_out`` were not
compared with a timing run, and the chip sessions use one load and one clock
slew. The arcs of ``clk_cfg_out`` are merged into each view as text. The
lane's func views are the layout's own, as before. The chip sessions ran in
the layout tool, not in another timer.

R039: the lane's gate-level runs inside a netlist of the top
============================================================

The lane is tested where it stands in the block. Its bench is the block's,
and the lane's configuration named the top's RTL among the bench's files.
The sign-off's gate-level runs put the lane's synthesized or final netlist
in place of the four lanes and started everything from three random states
and from ones, the top's RTL included. That broke the rule of R034, under which
a partition that is RTL runs from zeros or from X and never from a random
start. The aim was a top that is a netlist in the lane's gate-level runs and
its RTL in the lane's RTL runs.

Trial configurations, each a copy of ``signoff/hre_lane.toml`` and where
named of ``designs/hre_lane.json``, ran with ``--only`` and an ``--out``
folder of their own on the working tree of commits f4661bb to 30a0718, whose
RTL and bench do not differ, with the lane of release 1.3
(``build/hre_lane_eco/synth.v`` and ``final.def``) and the top of release
1.3. The configurations and logs were kept in the run's build folder and are
not committed.

What the sign-off does with the top
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - What the sign-off did
   * - ``topnet``
     - ``[[macro]] hre_top`` with the top's final netlist as ``model``
     - the gate-level build of the synthesized lane read ``rtl/top/*.sv``
       and included no model
   * - ``topmacro``
     - as ``topnet``, and ``hre_top`` among the design's macros
     - design passed, and the same build still read the top's RTL
   * - ``simmodels``
     - ``[sim] models`` with the top's final netlist
     - neither the bench's build nor the gate-level build read it
   * - ``var``
     - a ``[vars]`` entry in the design's bench files
     - design failed: ``there is no file $top_dir/hre_top.sv``
   * - ``topbox``
     - the top's RTL out of the bench's files, ``hre_top`` a macro of the
       design with the top's final netlist as ``model``
     - the model was included in the bench's build and in the gate-level
       builds. The bench passed 15 of 15 items and the synthesized lane its
       12 entries, and the final lane's build failed: ``macro hre_top: there
       is no file (no lef given)``
   * - ``topsynth``
     - as ``topbox`` with the top's synthesized netlist as ``model``, and the
       LEF and Liberty of the top's hand-off views
     - design, macros, bench, gatesim, coverage and mutants passed, levels
       not applicable
   * - ``nolef``
     - as ``topsynth`` with the LEF and Liberty missing
     - design passed

The first three trials were stopped once their builds had shown which files
they read. In these trials the sign-off included the top's model only when
no file of the bench defined ``hre_top``. The block's configuration shows
that it also includes the model of a macro that the design's netlist
instantiates, as the top's netlist does the lane, but the bench's top is
outside the lane's netlist. Once the top's RTL is left out, its model
stands in every run, the RTL runs included. One configuration can therefore
not keep the top's RTL for the bench, coverage and mutants and give the
gate-level runs a netlist.

Change
------

The top becomes a black box of the lane's configuration whose model is the
top's synthesized netlist, in every run (``top_model``,
``build/hre_top/synth.v``). That netlist has no clock tree. A lane's
``clk_lhc`` pin is two cells from the port there, the clock mux and the
lane's clock gate, which the RTL instantiates as the same kit cells, against
six in the top's final netlist. So the rule holds in both kinds of run.

.. list-table::
   :header-rows: 1

   * - Runs of the lane's configuration
     - Top
     - Lanes
     - Start
   * - bench, coverage, mutants, before
     - RTL
     - RTL
     - zeros
   * - gatesim, before
     - RTL
     - synthesized or final netlist
     - random, ones (rule not held)
   * - bench, coverage, mutants, after
     - synthesized netlist, no clock tree
     - RTL
     - zeros
   * - gatesim, after
     - synthesized netlist
     - synthesized or final netlist
     - random, ones

The top's RTL keeps its own RTL runs in the block's configuration, whose
gate-level runs take the top's synthesized and final netlists around the
lane's final netlist. The lane's sign-off now needs the top's synthesized
netlist and, for the final netlist's build, the top's LEF and Liberty, which
the top's hand-off writes from its final layout. ``signoff-lane`` therefore
depends on ``build/hre_top/synth.v`` and the top's hand-off views, and
``ci-signoff`` on the top's synthesized netlist, which synthesis makes
against a black box while the lane has no layout. With the top's LEF and
Liberty missing the design check still passed (trial ``nolef``), so CI
should need no views of the top. Its bench, coverage and mutants were not
tried without them.

Results
-------

::

    PASS  design       14 of 14 items passed, 8 s
    PASS  macros       11 of 11 items passed, 22 s
            note: hre_top is not placed at this level, so its views were not compared
    PASS  bench        15 of 15 items passed, 306 s
            note: tested through a level above, as hre_tb.dut.u_lane0, hre_tb.dut.u_lane1, hre_tb.dut.u_lane2, hre_tb.dut.u_lane3
    PASS  gatesim      24 of 24 items passed, 442 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  coverage     3 of 3 items passed, 218 s
    PASS  mutants      2 of 2 items passed, 770 s

.. list-table:: The lane's configuration with the top's RTL and with its synthesized netlist
   :header-rows: 1

   * - Figure
     - Top RTL (``signoff/hre_lane.toml``)
     - Top netlist (``topsynth``)
   * - lines covered
     - 99.739 %, 764 of 766
     - 99.735 %, 754 of 756
   * - branches covered
     - 99.587 %, 241 of 242
     - 99.580 %, 237 of 238
   * - mutants caught, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - gatesim
     - not run here, top RTL from random starts
     - 24 of 24, no RTL in the runs

The mutants are the same draw with the same verdicts and survivors. The
coverage counts 10 lines and 4 branches fewer. They lie in ``hre_reset_sync``
and ``hre_sync``, which only the top instantiates, so they were counted
through the top's RTL and the block's coverage still counts them. The
uncovered line and branch are the same.

What was run and what was not
-----------------------------

Run: the trials above, ``topsynth`` with design, macros, bench, gatesim,
coverage and mutants, and coverage and mutants of the unchanged
configuration. Not run: the lane's whole sign-off and ``--release`` with the
change, its power, record and the layout, logic and timing checks, and the
changed make targets. The top's views in the trial came from a hand-off
build of release 1.3, and its synthesized netlist from the working tree's own
synthesis of the same RTL.

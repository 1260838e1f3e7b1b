R034: lane RTL inside the top's netlist, the R029 failures traced
=================================================================

Release 1.2 layouts (``build/hre_top/final.v``, ``build/hre_lane/final.v``)
with the RTL, bench and model of the working tree at d8d456e, whose RTL, bench
and lane netlist equal the inputs of the release run of R032. The scripts,
file lists and logs named here were kept in the build folder of the run and are not committed.

Configurations
--------------

The Verilator builds repeat the sign-off's gate-level build of the top
(``vl_build.sh``) with its options, its flattened top netlist and its cell
models. In ``mixed`` the include of the lane's netlist is dropped from the
models, so that the lanes come from ``rtl/lane/*.sv`` as in the top's
gate-level runs of release 1.1. Runs start as the sign-off's do, from random
states (seeds 1 to 3) and from ones (``vl_run.sh``, ``vl_matrix.sh``). The
simulator runs take the kit's cell models with ``-nospecify``, as
``simulate_netlist`` does (``poppy_run.sh``, lists ``poppy_*.f``).

.. list-table::
   :header-rows: 1

   * - Name
     - Top
     - Lanes
   * - mixed
     - final netlist
     - RTL
   * - netlane
     - final netlist
     - final netlist
   * - rtl
     - RTL
     - RTL

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Start
     - Result
   * - Verilator mixed, the 12 bench entries (``m_mixed.summary``)
     - seeds 1 to 3, ones
     - 48 of 48 pass
   * - Simulator mixed, the 12 bench entries (``p_mixed_*.log``)
     - X, seed 1
     - 12 of 12 pass
   * - Simulator netlane and rtl, ``marks`` and ``registers,rate_clears``
     - X, seed 1
     - 4 of 4 pass
   * - Verilator netlane, ``marks`` and ``registers,rate_clears``
     - seed 1
     - 2 of 2 pass
   * - Verilator rtl, ``registers,rate_clears``
     - zeros, ones
     - 2 of 2 pass
   * - Verilator rtl, ``registers,rate_clears``
     - seeds 1, 2, 3
     - 3 of 3 fail, 21, 36 and 10 errors
   * - Verilator rtl, ``marks``
     - seed 1
     - fails, 60 errors

The R029 failure does not reproduce with the release 1.2 top: the lanes'
RTL inside the top's final netlist passes every bench entry in both
simulators. The shortest failing case found is the pure RTL in the
sign-off's gate-level set-up, ``+test=registers,rate_clears`` from seed 2,
whose first error is::

    ERROR at 2217.214 ns: read 1000: 8e8c7b58, expected 00000000 (mask ffffffff)

Trace
-----

The first wrong register is ``hre_tb.dut.u_lane0.u_regs.g_mask[0].word``,
lane 0's first mask word, read at its reset value. A probe of the lane's
reset pin (``reset_probe.sv``, build ``vl_rtl_probe``, log
``vlp_rtl_registers_seed2.log``) shows why::

    RESETPROBE hre_tb.dut.u_lane0.u_reset_probe at 500: reset input 0
    RESETPROBE hre_tb.dut.u_lane0.u_reset_probe at 153846: reset released after 0 falling edges, mask word 0 8e8c7b58
    RESETPROBE hre_tb.dut.u_lane1.u_reset_probe at 153846: reset released after 1 falling edges, mask word 0 00000000
    RESETPROBE hre_tb.dut.u_lane2.u_reset_probe at 153846: reset released after 0 falling edges, mask word 0 2add3c0d

Times are in ps. The lane's reset is ``u_clocks.lane_release_q``, a flop
that the random start may leave at 0. The bench's reset then clears it
without a change, and the lane sees no falling edge. The mask word is
``always_ff @(posedge mask_clk or negedge rst_n)``, and its gate opens only
for a write of that word, so it has neither a clock edge nor a reset edge
before the release and keeps the random start value. Lanes 1 and 3 saw the
falling edge and are clear. From zeros and from ones the same runs pass, and
in the simulator a start from X gives the falling edge.

With the release 1.2 top netlist around the same lane RTL (build
``vl_mixed_probe``, log ``vlp_mixed_registers_seed2.log``) every lane pin
starts at 1 and falls once, and the run passes::

    RESETPROBE hre_tb.dut.u_u_lane0.u_reset_probe at 500: reset input 1
    RESETPROBE hre_tb.dut.u_u_lane0.u_reset_probe at 153846: reset released after 1 falling edges, mask word 0 00000000

The sign-off's flop model also acts on a power-on event at time zero, when
the bench holds ``rst_lhc_n`` high, so the netlist's release flops leave
time zero at 1 whatever their start. Whether the R028 top, on which R029
failed, drove its lane resets the same way is not known.

This is neither a same-edge path (a) nor a clock that passes more zero-delay
cells than its data (b). It is an artefact of two-state simulation from a
random start: an asynchronous reset written as an edge acts only on a
transition, while the flop's reset pin in silicon acts on the level. The
ungated flops are cleared anyway by their clock edges during reset, and the
lane's gated banks are not, which fits R029's finding that the gated banks
and the mask words above all made the errors. R029 failed only from random
starts (``fails from seed1, seed2``), which a delta race, being independent
of the start, would not do.

The delta order of the mixed configuration was measured as well. In the
top's final netlist (``depth.py``, ``depth_top_final.txt``) the lanes'
``clk_lhc`` pins are 6 cells from the ``clk_lhc`` port, the top's flops 15
or 16, and the earliest data launched by a top flop reaches a lane pin after
16 cells. A probe of every lane's data inputs against its clock pin
(``lane_probe.sv``, ``pp_mixed_registers.log``) found no input changing
before the lane's clock edge in the same time step in 40,372 edges of each
lane, and about 650 changes after it. The lane's RTL registers take the
same sequence of values in the mixed and rtl runs of the simulator
(``tr_mixed_registers.txt`` against ``tr_rtl_registers.txt``). From the
release sweep of lane 2 on, the mixed run reaches each value up to 32 cycles
later. The bench's handshake probe (``tb_probe.sv``) shows the same 16
added ``clk_cfg_out`` cycles in netlane. The offset is therefore the top's
netlist against its RTL and not the lanes. Its cause is not traced.

Inside the netlists the smallest margin at a flop's D pin, data cells less
clock cells, is +1 in the top and 0 in the lane (22 hit map odd fields,
``depth_lane_final_d.txt``). The kit's flop adds its output buffer and input
multiplexer to the data, so the capture still sees the old value. In
Verilator the sign-off's models update every flop with a nonblocking
assignment and settle the clock buffers first, so no cell count can order a
capture there.

Rule
----

The gate-level runs follow two rules. A partition is simulated in one
abstraction, and its RTL never runs under a netlist clock tree. A partition
that is RTL runs from zeros or, in the simulator, from X, and never from a
random start.

.. list-table::
   :header-rows: 1

   * - Run
     - Abstraction
     - Start
     - Rules
   * - ``reset-check-netlist``, ``scan-shift``, ``stop-restart-netlist``
     - both final netlists
     - X
     - held
   * - ``latency-netlist``, ``ring-stale-netlist``
     - lane final netlist
     - X
     - held
   * - RTL runs of the own checks, ``sync-delay``
     - RTL
     - X
     - held
   * - sign-off ``hre_top.toml``, gatesim
     - top netlist, lane final netlist (``lane_model``)
     - random, ones
     - held
   * - ``make ci-signoff``, ``make ci-early`` with ``lane_model`` the lane's RTL
     - no gate-level run (``not run: gatesim``)
     - zeros
     - held
   * - sign-off ``hre_lane.toml``, gatesim
     - lane netlist under the top's RTL
     - random, ones
     - not held: the top's RTL runs from random starts

The lane's own gate-level runs keep the top as RTL from random starts, and
the top's RTL has the same pattern (``top_release_q`` and its gated banks).
They passed in R032. Whether any top bank there can keep its start value was
not checked.

What was run and what was not
-----------------------------

Run: the builds and runs in the tables above. Not run: the R029
configuration itself, since the top netlist of R028 with the gated bridge
is no longer kept. The mixed configuration from seeds 2 and 3 in the
simulator. Unit delays on the clock cells, since no failure of kind (b)
was found to fix. The fix of the random start, since it needs a change to
the bench or the RTL.

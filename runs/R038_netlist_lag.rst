R038: the top netlist's lag behind its RTL traced
=================================================

Release 1.3's final netlists (``build/hre_top_eco/final.v`` and
``build/hre_lane_eco/final.v`` of the earlier build that equals release 1.3)
with the RTL and testbench of commit f4661bb, which carry release 1.3's
function and are unchanged since. The simulator ran as ``simulate_netlist``
does: four-state, from X, seed 1, ``+define+FUNCTIONAL`` and ``-nospecify`` with
the kit's cell and SRAM models. The RTL run took the same list with the RTL
in place of the netlists and the RTL models of the two kit cells, as the own
checks' RTL runs do. The scripts, file lists, probes and logs named here were
kept in the run's build folder and are not committed.

The smallest case is the bench entry ``+test=registers`` alone, the first
half of the sign-off's ``registers,rate_clears``. It shows the whole lag of
R034.

.. list-table:: ``+test=registers``, seed 1, from X
   :header-rows: 1

   * - Run
     - ``clk_lhc`` cycles
     - ``clk_cfg_out`` rising edges
     - Result
   * - RTL (``p_rtl_registers.log``)
     - 17,923
     - 8,953
     - BENCH PASS
   * - both final netlists (``p_net_registers.log``)
     - 17,955
     - 8,969
     - BENCH PASS

Port traces
-----------

A probe bound into the bench (``port_trace.sv``) printed every output port
of ``hre_top`` on change: the AXI4-Lite outputs sampled at each falling edge
of ``clk_lhc``, ``ro_data`` and ``ro_valid`` at each falling edge of
``clk_ro``, and the phase of ``clk_cfg_out`` against ``clk_lhc``. It also
printed the reset and stop inputs and every handshake that the bench's
master completes at a rising edge of ``clk_cfg_out``. ``scan_out`` was left
out, because in the netlist it is the last flop of each chain and in the RTL
it is tied low. ``compare_traces.py`` matched the two runs event by event::

    clk_lhc ports and handshakes: 2430 events, equal in value and order; the offset changes 16 times
      from cycle 1 (second run 1): offset +0, at PT lhc 000000000000000000
      from cycle 6575 (second run 6577): offset +2, at AX ar 1810
      from cycle 6685 (second run 6689): offset +4, at AX ar 1810
      ...
      from cycle 8141 (second run 8173): offset +32, at AX ar 1810
    ro ports (in clk_ro edges): 345 events, equal in value and order
      offsets +0, +26, +27

Every port takes the same values in the same order in both runs. The
divided clock leaves reset at cycle 18 in the same phase in both, and
nothing is offset through the bring-up with its three resets and
synchronizers, nor in the first 6,574 cycles. The offset grows by two
``clk_lhc`` cycles at each of the 16 reads of lane 2's ``DEAD_TIME``
(address ``1810``) in the release sweep, where the bench reads the stopped
lane as its clock gate opens (Hit readout engine interface, section Stop and
restart), and by nothing else. ``ro_*`` follow 32 ``clk_lhc`` cycles later,
which is 26 or 27 ``clk_ro`` cycles. The first difference is the read
address taken::

    RTL:      AX 6575 cfg 3279 ar 1810
    netlist:  AX 6577 cfg 3280 ar 1810

``arready`` is high in both runs when the address is taken, so the master
raised ``arvalid`` one ``clk_cfg`` cycle later on the netlist.

Cause
-----

Each step of the sweep waits 30 ``clk_lhc`` cycles and then forks the read
and the release of lane 2. The wait ends on a rising edge of ``clk_lhc`` at
which ``clk_cfg_out`` also rises, and the forked read then waits for a rising
edge of ``clk_cfg_out`` before it raises ``arvalid``. In the RTL the divider
is a flop written by a nonblocking assignment, so ``clk_cfg_out`` rises after
the forked process has begun to wait, and the master takes that edge. In the
netlist ``clk_cfg_out`` comes from ``clk_lhc`` through 15 cells (the clock
tree, the clock mux, the divider's flop, the ``clk_cfg`` mux, its tree and
the output buffer), all of them cell models that change within the same time
step. Here the simulator settled that chain before the forked process began
to wait, so the master missed the edge and took the next one, two
``clk_lhc`` cycles later.

A second probe (``order_probe.sv``) marked every start of an access whose
master began to wait after a rising edge of ``clk_cfg_out`` in the same time
step::

    RTL:      ORDER end: 382 claims, 0 after a clk_cfg_out edge of the same step
    netlist:  ORDER 6573: the master waits for clk_cfg_out after its edge in the same step (54656.910 ns)
              ... one line for each sweep step, the last at cycle 8169 ...
              ORDER end: 382 claims, 16 after a clk_cfg_out edge of the same step

The 16 late starts are the 16 forked reads of the sweep, which add 16
``clk_cfg_out`` cycles and 32 ``clk_lhc`` cycles, as R034 saw. Each step
times the release of lane 2 from the acceptance of the read, so the sweep
still crosses the moment the gate opens (14 of 16 reads refused in both
runs) and the later traffic is the same, only later.

The lag is an artefact of zero-delay simulation and of the bench, not of
the design: the order of a forked process and of a clock derived from
``clk_lhc`` within one time step. It is neither a different phase of the
divided clock after reset nor a different count of reset or synchronizer
cycles from X, since the runs agree cycle for cycle up to the sweep. The
netlist and the RTL differ at no port, so no fault is listed and no failing
test is added.

The sign-off's own simulator shows no lag. Verilator builds made as the
sign-off's bench and gate-level builds (``vl_build.sh``: its options, its
cell and SRAM models, its flattening of release 1.3's top, the lane's final
netlist), with the same port probe, ran ``+test=registers`` with
``+verilator+seed+1``: the RTL from zeros, the netlists from random seed 1
and from ones. All three passed in 17,863 ``clk_lhc`` cycles and 8,923
``clk_cfg_out`` edges, and their traces match event for event with no
offset (2,428 events of the ``clk_lhc`` side, 344 of ``ro_*``). The counts
differ from the other simulator's because the bench's random draws differ
between simulators. There every flop of the cell models takes a nonblocking
assignment, as in the RTL.

The bench's sweep start depends on the simulator's order within a time step.
That weakness of the bench is listed here. The bench is locked and was not
changed.

What was run and what was not
-----------------------------

Run: ``+test=registers`` from X with seed 1 on the RTL and on both final
netlists, each once with the port probe and once with the probe of the
master's wait as well, all four passing, and the three Verilator runs above.
Not run: the other bench entries and seeds, the full
``registers,rate_clears`` entry on release 1.3, and any simulation with cell
delays.

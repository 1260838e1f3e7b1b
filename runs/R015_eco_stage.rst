R015: scan clock balance and repair on the routed wires
=======================================================

Commits caae26b, 6b6a559 and 6545fc4, each built with ``make THREADS=8
top-final`` and judged with ``make flat-timing`` and ``signoff run
signoff/NAME.toml --only slack,electrical`` (at 6545fc4 also sdc,
constrained and exceptions) under their own output folders.

Three causes were behind the figures that R009 and R010 left open. First, in
shift, every tree of the top hangs from ``clk_scan`` through its own mux, and the
clock tree stage lines up the trees' mean arrivals with delay cells on
estimated wires. Once routed, the readout tree was clocked 0.29 ns before the
core tree and the AXI tree 0.26 ns after it, so the readout ports missed
output hold against the flat mean arrival (R010). Second, the flow extracted
its wires once, at nominal, while sign-off times the slow corner with wires
about 11% over nominal and the fast corner 11% under. The top's AXI read-back
path read +0.354 ns in the flow and -0.144 ns at sign-off after the rebuild
at caae26b. Third, the shift constraints timed the scan flops' functional data
pins, which take no part in shift, and the hold repair added cells for them
(R012).

Fixes, one commit each:

- caae26b: a new ``eco`` stage between routing and finishing. It measures each
  tree's mean arrival on the extracted wires against the tree that holds most
  registers (a lane's clock pin counts for every register behind it, at its
  view's latency), adds or takes out delay cells in front of the muxes, and
  routes those nets again. The clock tree stage uses the same step.
- 6b6a559: the extraction is scaled by corner (``flow/scale_spef.py``, factors
  in ``flow/corners.tcl``) in the eco and final stages, the lane's views and
  the flat checks, and the eco stage repairs setup and hold on those wires
  (margins 0.05 ns and 0.02 ns), routing only the nets that changed.
- 6545fc4: the shift SDC disables the clock to D arc of the scan flops, the
  counterpart of the func SDC's clock to SCD arc. Flat timing fails unless
  every one of the 17,867 scan enables is held high in shift. The lane's shift SDC
  lost the exception again at a56cec0, because the lane's early check needs
  the strips' data paths timed (R021); the lane's layout is the same with and
  without it.

.. list-table::
   :header-rows: 1

   * - Figure
     - R009, R010
     - caae26b
     - 6b6a559
     - 6545fc4
   * - Flat shift output hold, slow / fast (ns)
     - -0.142 / -0.118
     - +0.197 / +0.005
     - pass
     - +0.556 / +0.254
   * - Block setup, func, slow (ns, sign-off)
     - +0.108
     - -0.144
     - +0.449
     - +0.338
   * - Block hold, worst (ns, sign-off)
     - +0.017
     - +0.090
     - +0.104
     - +0.106
   * - Lane setup / hold (ns, sign-off)
     - +0.659 / +0.101
     - same layout
     - +0.659 / +0.101
     - +0.659 / +0.101
   * - Top cells after routing
     - 16,284
     - 16,240
     - 16,005
     - 15,812
   * - Top hold cells, tree and routing stages
     - not counted
     - not counted
     - 454 (R012)
     - 262

At 6545fc4 the eco stage measured the readout tree 0.069 ns before the core
tree and the AXI tree 0.098 ns after it, within the tolerance of half a delay
cell (0.1 ns), after one round that added one delay cell and took one out.
Its repair found nothing to mend. The flow's own figures came within 0.05 ns
of sign-off's slack check (+0.401 ns against +0.449 ns at 6b6a559).

::

    shift clock against u_clocks.u_lhc_mux.u_cell: u_clocks.u_cfg_mux.u_cell 3.715 ns, u_clocks.u_lhc_mux.u_cell 3.617 ns, u_clocks.u_ro_mux.u_cell 3.349 ns
    eco round 1: 1 delay cells added, 0 taken out, 4 nets routed again
    PASS  slack        42 of 42 items passed, 50 s
    figures: period_ns=8.3167 setup_slack_ns=0.3384 hold_slack_ns=0.10592

The top's layout differs from run to run by more than these fixes: each
rebuild synthesizes the top again against the lane's new views, and the
worst setup path moved between +0.28 and +0.45 ns at the flow's own check.

Tried and taken back: lining the shift trees up once more on the global
routes, ahead of the routing stage's hold repair. The global-route estimate
put the AXI tree 0.30 ns late and the readout tree 0.34 ns early, the opposite
of the extraction, so the eco stage had to move them back, and the top ended
with 312 hold cells instead of 263.

Also tried and taken back: taking every hold cell of the earlier stages out
in the eco stage and letting its repair put back what the routed wires need.
At a margin of 0.02 ns the top lost 93 cells net (229 out, 136 in) with
+0.029 ns of hold left at the fast corner. At 0.05 ns the lane gained 22
cells (197 out, 219 in), and the rebuilt top ended with 15,880 cells and a
slew miss of 0.14 ns at an SRAM data pin, which no repair followed up. The
margin that the area gain needs leaves too little against sign-off, so the
stage keeps the earlier cells.

Not done: 41 hold cells that the routing stage put on the shift paths to the
readout ports, while that tree was still early, keep 0.261 ns of hold slack
once the eco stage has lined the trees up (``make cell-breakdown``). No step
takes out a hold cell that is no longer needed.

R031: sampling spread and flat hold with the gates in the tree
==============================================================

The layouts of R030 met every target, but two figures that release 1.1 had
left as they were came out worse: the sampling spread at the slow corner
(0.250 to 0.259 ns against at most 0.212 ns in release 1.1) and the hold
slack of flat timing (+0.043 ns against +0.078 ns). Each attempt rebuilt both
levels from the clock tree stage in a build folder of its own and ran
``make flat-timing sampling-spread clock-check``.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Lane tree skew limit
     - Top ECO hold margin
     - Lane ECO hold margin
     - Sampling spread, slow
     - Flat hold
     - ``clk_lhc`` insertion, slow
   * - R030
     - 0.15 ns
     - 0.02 ns
     - 0.02 ns
     - 0.250 to 0.259 ns
     - +0.043 ns
     - 3.078 ns
   * - 1
     - 0.10 ns
     - 0.07 ns
     - 0.02 ns
     - 0.208 to 0.213 ns
     - +0.057 ns
     - 3.286 ns
   * - 2
     - 0.08 ns
     - 0.10 ns
     - 0.02 ns
     - 0.243 to 0.245 ns
     - +0.070 ns
     - 3.531 ns
   * - 3 (A)
     - 0.12 ns
     - 0.13 ns
     - 0.02 ns
     - not reached: the top's global route left 1 track over
     -
     -
   * - 4 (B), sampler region exclusive
     - 0.10 ns
     - 0.13 ns
     - 0.02 ns
     - 0.226 to 0.230 ns
     - +0.076 ns
     - 2.892 ns
   * - 5, kept
     - 0.10 ns
     - 0.10 ns
     - 0.05 ns
     - 0.196 to 0.201 ns
     - +0.093 ns
     - 3.103 ns

The sampling spread is set by the strips' data paths rather than the clock:
in attempt 4 the clock reaches lane 0's first stages between 2.455 and 2.545
ns, while the delay from a strip pin to its first stages runs from 0.294 ns
(strip 8) to 0.524 ns (strip 47). The tree's skew limit moves the placement
of the sampler row's neighbours and with it these delays, and its effect is
not monotonic. In R030 the limiting hold paths were the top's input ports
(``coin_data`` and ``acc_bcid`` into their port registers, +0.043 ns flat,
which the top's own view read some 0.05 ns higher); with the top's ECO margin
at 0.13 ns they are the lanes' record store write data (+0.076 ns), and that
margin cost 1,012 hold cells in the top (241 at 0.10 ns).

The settings kept (attempt 5) are a lane skew limit of 0.10 ns, an ECO hold
margin of 0.10 ns in the top (324 hold cells) and 0.05 ns in the lane (6);
the sampler row stays inclusive. Flat setup is then +0.446 ns at the slow
corner (release 1.1 +0.642 ns), and shift hold +0.093 ns.

R019: stop and restart of every domain and lane
===============================================

Run within R018 (commit 9ba8e7a): ``make stop-restart`` on the RTL and
``make stop-restart-netlist`` on the final netlists of both levels, seeds 1 to
5 each. Each seed stops and restarts ``clk_lhc`` (with ``clk_cfg``),
``clk_ro`` and each lane's clock five times at random phases within about
52,300 core cycles, under traffic, and checks every frame against the
reference model. An event counts as lost or corrupted beyond those flagged
when a frame is missing without being counted lost in a later header, or
arrives wrong without a partial or absent flag.

.. list-table::
   :header-rows: 1

   * - Seed
     - RTL: accepts, whole, partial, counted lost, wrong
     - Netlists: accepts, whole, partial, counted lost, wrong
   * - 1
     - 393, 390, 1, 2, 0
     - 392, 387, 2, 3, 0
   * - 2
     - 388, 386, 1, 1, 0
     - 400, 395, 1, 4, 0
   * - 3
     - 395, 389, 2, 4, 0
     - 393, 389, 1, 3, 0
   * - 4
     - 398, 395, 1, 2, 0
     - 388, 386, 1, 1, 0
   * - 5
     - 403, 399, 1, 3, 0
     - 387, 382, 1, 4, 0

Every seed of both runs ends with 0 events lost or corrupted beyond those
flagged. The figures differ between RTL and netlist because the netlist run
is made in the four-state simulator and the RTL run in Verilator, whose random
streams differ, so the stops fall at other phases.

Each stop gives one line with the domain, the times at which the clock
stopped and ran again (for a lane, the stop request and its release), and the
events that it touched: those not yet sent at the stop, those sampled until
the restart, and later ones that still show it. From the RTL run, seed 1:

::

    stop-restart: clk_lhc stopped 19359.6 ns, restarted 21286.6 ns, events 11 to 14: 4 sent, 3 flagged partial or absent, 0 lost or corrupted, 0 of them unflagged
    stop-restart: clk_ro stopped 29871.0 ns, restarted 47086.6 ns, events 20 to 46: 27 sent, 0 flagged partial or absent, 0 lost or corrupted, 0 of them unflagged
    stop-restart: lane 0 stopped 32368.4 ns, restarted 38865.1 ns, events 20 to 96: 77 sent, 74 flagged partial or absent, 0 lost or corrupted, 0 of them unflagged
    stop-restart: lane 3 stopped 41623.5 ns, restarted 50483.4 ns, events 20 to 150: 130 sent, 117 flagged partial or absent, 1 lost or corrupted, 0 of them unflagged
    stop-restart: 5 clk_lhc stops, 5 clk_ro stops, lane stops 5 5 5 5 in 52309 cycles
    stop-restart: 393 accepts, 390 frames whole, 1 partial, 2 counted lost, 0 wrong

In these lines, lost or corrupted events are those counted lost in a frame
header, and unflagged ones would be real failures. None was unflagged in any
stop of either run. The full lists of stop and restart times are in the logs
(``build/stop_restart/seed*.log`` and ``build/checks/final/stop_restart_*.log``),
which are not committed.

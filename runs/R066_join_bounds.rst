R066: the joining distance after a reset or a clk_lhc stop
==========================================================

A lane wait before joining one cycle shorter in the top's accept unit
(``JOIN_DELAY`` 8 instead of 9 in ``top_accept``) passed every test in CI at
commit 36d2dae. With it, the lanes join at a counter reset sampled 11 edges
after the edge before the release of ``rst_lhc_n`` or the fall of
``stop_lhc_req``, which is less than 11 periods after it, where the interface
joins no lane (Hit readout engine interface, History marks).

The bench did not see it because the model took the bounds of a lane stop
(no join before 8 cycles, a join from 24) for every join, and no run
sampled a counter reset between 8 and 24 cycles after a release with an
accept behind it. The model now arms every lane whose mark is pending at
each release and fall with the interface's bounds: a counter reset at 11
edges or fewer after the edge before it joins no lane, one at 13 or more
joins, and one at 12 is a fault of the bench's plan. The new run
``join_bounds`` (in the sign-off's run with ``resets`` and ``lhc_reset``)
samples a counter reset at 11 and at 13 edges after a release of
``rst_lhc_n`` and after a fall of ``stop_lhc_req``, reads ``STATUS`` 40
cycles later and checks three accepts with two hits a lane in each crossing
of their windows.

Results at commit c802ddc, on the RTL:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL as committed
     - ``JOIN_DELAY`` 8
   * - ``join_bounds``, bench runner (``tests/bench/run.sh``)
     - BENCH PASS, 4 cases, 12 frames matching
     - BENCH FAIL: ``STATUS`` reads lanes joined after both 11-edge counter
       resets, and their six frames carry 16 records a lane where every lane
       must be absent
   * - ``join_bounds``, ``make regressions-rtl REGRESSION_TESTS=join_bounds``
     - BENCH PASS
     - 38 error lines (``tests/cases/join_delay_short``)

::

    join bounds 11 edges after the release of rst_lhc_n: counter reset at cycle 124, lanes absent, 3 accepts checked
    join bounds 13 edges after the release of rst_lhc_n: counter reset at cycle 942, lanes joined, 3 accepts checked
    join bounds 11 edges after the fall of stop_lhc_req: counter reset at cycle 1990, lanes absent, 3 accepts checked
    join bounds 13 edges after the fall of stop_lhc_req: counter reset at cycle 2878, lanes joined, 3 accepts checked

    ERROR at 2225.530 ns: read 000c: 0000003f, expected 00000000 (mask 0000000f)
    ERROR at 7192.711 ns: event 0 lane 0 (crossing 60, window distance 60): seen absent 0 ... count 16, expected absent 1 ... count 0

Every run of the sign-off's bench list and the runs ``coin_latency``,
``absent_bound``, ``ro_reset_lost``, ``axi_lhc_reset``, ``divider_reset``,
``ring_latency``, ``stop_restart``, ``reset_pairs``, ``closing_slot``,
``pending_cut``, ``incomplete_status`` and ``rate_saturation`` pass with the
new model on the RTL under the bench runner. ``derand_write`` fails there, as
it needs the write-port watch that only ``make regressions`` compiles; it
was not run through ``make regressions`` here.

The counter reset at 12 edges, which the interface leaves open, joins in the
RTL: a probe with the first case moved to 12 edges (a copy of the testbench,
not committed, run once) read ``STATUS`` with every lane joined, and its
frames carried every lane's records. A wait one cycle longer (``JOIN_DELAY`` 10) still joins at 13 edges and
is not seen at the pins, as the interface allows it. The lane-stop path is
not held to an exact distance: the interface counts it from the opening of
the lane's clock gate, which no pin shows within a cycle.

CI rehearsal of commit c802ddc on a clean clone with an empty ``HOME``:
exit 0 in 1,285 s; the sign-off's bench, coverage and mutants checks pass at
both levels on the RTL, and 59 of 59 bad-input cases fail as they should,
``join_delay_short`` among them.

Not run: the whole sign-off command and ``make signoff`` with the new bench run,
so the bench on the final netlists, coverage and mutants with it are not
measured. The RTL, constraints and layouts are those of R063.

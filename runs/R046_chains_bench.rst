R046: the chains test against release 1.4 and the patched RTL
=============================================================

Commit fdc9954, which adds the bench's ``chains`` test and the model of
release 1.5 as a patch on a copy of the testbench (``make eco-sources``).
``make chains-1.4`` runs the patched testbench's ``+test=chains`` on release
1.4's RTL and on its final netlists (both lanes' and the top's, from the
layouts of run R045, rebuilt byte for byte from the same sources), and
``make chains-rtl`` runs it on the patched RTL. Each run takes 2 to 4 s.

The test holds 14 cases of two, three and four renumbering counter resets
around held windows (WINDOW.offset +1, +3 and +7 in lanes 0 to 2, -2 in lane
3), with 0 to 4 hits in every crossing, 312 lane windows in all, and checks
each window's records, flags and closing time against the table of Hit
readout engine interface, section History marks, and against the model.

Release 1.4 fails on the RTL and on the netlists in the same way:

::

  chains: 14 cases, 312 windows: ...; 2173 records; 80 against the interface, 80 against the model,
    12 frames later than the table; errors 222; in 35789 cycles
  BENCH FAIL
  ERROR at 30814.938 ns: chains two: event 7, accept at cycle 2428: frame header at cycle 3328, 201 cycles
    after the latest the table allows (windows closed by cycle 2955)
  ERROR at 45393.679 ns: event 15 lane 0 (crossing 96, window distance 3563): seen absent 0 late 0
    overflow 0 count 1, expected absent 0 late 0 overflow 0 count 3
  ERROR at 61573.679 ns: event 21 lane 1 (crossing 2, window distance 3561): seen absent 0 late 0
    overflow 1 count 22, expected absent 0 late 0 overflow 0 count 13

Event 7 is a window held across two counter resets 303 cycles apart, which
release 1.4 holds until the slots after the second (DR27). Event 21 takes
records of the new crossing numbers written after the first counter reset,
9 more than the interface gives. Event 15 is the case of DR40: a window
opened less than 520 cycles after an earlier counter reset stops taking
records at the second of two later ones, and misses 2 of its 3.

The patched RTL passes:

::

  chains: 14 cases, 312 windows: no counter reset 37, one 4, two before the first 48, two between 22,
    chain 72, third before the middle 81, third between the middle and the third 37, absent 11;
    1743 records; 0 against the interface, 0 against the model, 0 frames later than the table;
    errors 0; in 33321 cycles
  BENCH PASS

The patched RTL with the patched testbench also passes ``workload``,
``marks,future,counter_resets,early_reset,chains``, ``random`` with seed 1,
``stops``, ``reset_all`` with seed 1, the other bench tests, and ``chains``
with seeds 1 to 8. Two hand-made mutants of the new logic fail the test:
``lost`` never set (67 errors) and the fresh flag kept at a second counter
reset (146 errors); they are the bad-input cases
``tests/cases/chain_lost_never.sh`` and ``tests/cases/chain_fresh_kept.sh``.
``tests/cases/chains_release_1_4.sh`` fails the test on release 1.4's RTL in
CI.

Not tested: the counter reset at which a lane joins, which the interface
counts as one of a chain (the test keeps 520 cycles away from it), and the
close time of the first two rows to better than about 15 cycles. With its
guard on hits near a counter reset taken away, the test found DR46, which
release 1.4 shares.

R064: the sign-off's power check on the lane, tried again
=========================================================

The pending row ``sram_power`` is a fault of the sign-off command. It was
tried again with the command at version 1.6d, on release 1.9's final lane
of run R063 (commit 5a7cff8, the lane's layout equal to release 1.8's)::

    signoff run signoff/hre_lane.toml --only power -j 4 --out build/signoff/power_retry

::

    PASS  power        3 of 3 items passed, 966 s
    figures: power_mw=8.713
    SIGNOFF PARTIAL hre_lane (not signed off): 1 passed; ...

The check's instance table (``power/instances.tsv``) gives the ring SRAM
``u_ring.u_ring.u_macro`` 0.722 mW and the record store
``u_buffer.u_store.u_macro`` 0.032 mW, as in R063. From their accesses on
the same workload (4,239 writes and 7,297 reads of the ring, 960 and 960 of
the store, ``make sram-power`` in R063) the kit's Liberty gives 2.456 mW and
0.327 mW. The check still weighs each clock-pin state by the product of the
enable pins' duties, so the row stays, and ``make sram-power`` stands in.
The run took 16 minutes on 4 threads. Nothing else was run.

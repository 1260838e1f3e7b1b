R002: first placement of both levels at 48 strips
=================================================

Commit 83bddc3. The lane outline kept the width derived for 64 strips, 1,895
sites (919.20 um), and took its height from the netlist at 56% utilization.

::

    lane  utilization_free 0.5574  utilization_core 0.6572
    lane  wns_clk_lhc_ns 0.783     congested_gcell_edges 0
    top   outline: die 3846.72 x 1394.82 um
    top   wns_clk_lhc_ns 0.346  wns_clk_cfg_ns 3.487  wns_clk_ro_ns 1.704

Timing met at placement, but the block came out 2.76:1, not the
specification's 2.5:1, because the lane had shrunk in height only. The width
was derived again for 48 strips. With the lane's die area A of about
952,000 um2, the block width
4w + 179.5 um and height A/w + 359.1 um give 2.5:1 at w = 866.4 um, which is
1,785 sites. Run R003 uses it.

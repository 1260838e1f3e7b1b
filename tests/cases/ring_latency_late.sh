# a write count realigned one cycle late must fail the ring's latency assertion on the RTL
make -s regressions-rtl RTL_EDIT=tests/cases/ring_latency_late.sed REGRESSION_TESTS=ring_latency > /dev/null 2>&1
grep -q 'first slot written where the sampling count read' build/checks/$(sed -n "s/^RELEASE := //p" Makefile)/rtl/fault${CASE:+/$CASE}/regression_ring_latency.log

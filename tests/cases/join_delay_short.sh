# with a lane's wait before it may join one cycle short, the counter reset 11 edges after the release of rst_lhc_n
# and after the fall of stop_lhc_req must be seen to join the lanes on the RTL
make -s regressions-rtl RTL_EDIT=tests/cases/join_delay_short.sed REGRESSION_TESTS=join_bounds > /dev/null 2>&1
log=build/checks/$(sed -n "s/^RELEASE := //p" Makefile)/rtl/fault${CASE:+/$CASE}/regression_join_bounds.log
grep -q '^ERROR.*join bounds 11 edges after the release of rst_lhc_n: the accept' $log \
  && grep -q '^ERROR.*join bounds 11 edges after the fall of stop_lhc_req: the accept' $log

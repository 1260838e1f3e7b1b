#!/bin/sh
# usage: stop_restart_verdict.sh LOG
# A stop-restart run passes with BENCH PASS, no error, and its summary of zero events lost or corrupted.
log=$1
grep -q '^BENCH PASS' "$log" || exit 1
! grep -q '^BENCH FAIL\|^ERROR' "$log" || exit 1
grep -q '^stop-restart: 0 events lost or corrupted beyond those flagged' "$log"

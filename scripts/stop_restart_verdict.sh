#!/bin/sh
# usage: stop_restart_verdict.sh LOG
log=$1
grep -q '^BENCH PASS' "$log" || exit 1
! grep -q '^BENCH FAIL\|^ERROR' "$log" || exit 1
grep -q '^stop-restart: 0 events lost or corrupted beyond those flagged' "$log"

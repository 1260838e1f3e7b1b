#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

VERILATOR=${VERILATOR:-verilator}
BUILD=${BUILD:-build/bench}
JOBS=${JOBS:-4}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# runs from the arguments, else the design's plusargs list
runs=()
if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(python3 -c 'import json; [print(p) for p in json.load(open("designs/hre_top.json"))["bench"]["plusargs"]]')
fi

mkdir -p "$BUILD"
build_start=$(date +%s)
"$VERILATOR" --binary --timing --threads 1 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j "$JOBS" -DFUNCTIONAL \
  --x-initial unique --x-assign unique --top-module hre_tb -Mdir "$BUILD/obj" \
  rtl/hre_pkg.sv rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  tests/models/sg13g2_slgcp_1.v tests/models/sg13g2_mux2_2.v \
  tb/hre_model.sv tb/hre_tb.sv > "$BUILD/build.log" 2>&1 \
  || { echo "build failed, see $BUILD/build.log"; exit 1; }
echo "build $(( $(date +%s) - build_start )) s"

# a run passes only when its last line is BENCH PASS and nothing failed before it
run_one() {
  local args=$1
  local name log status start seconds
  name=$(echo "$args" | tr -d '+' | tr ' =' ',-')
  log="$BUILD/$name.log"
  status=0
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$BUILD/obj/Vhre_tb" $args +period_ns=8.3167 > "$log" 2>&1 || status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  if [ $status -eq 0 ] && [ "$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)" = "BENCH PASS" ] \
     && ! grep -q "^BENCH FAIL\|^ERROR\|%Error\|Assertion failed" "$log"; then
    printf "%-28s pass %6.1f s\n" "$args" "$seconds"
  else
    printf "%-28s FAIL %6.1f s (exit %d), see %s\n" "$args" "$seconds" "$status" "$log"
    return 1
  fi
}
export -f run_one
export BUILD

printf "%s\n" "${runs[@]}" | xargs -P "$JOBS" -I{} bash -c 'run_one "$@"' _ {} | sort -k1,1 > "$BUILD/summary.txt" || true
cat "$BUILD/summary.txt"
! grep -q " FAIL " "$BUILD/summary.txt"

#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

VERILATOR=${VERILATOR:-verilator}
BUILD=${BUILD:-build/stop_restart}
SOURCES=${SOURCES:-.}
SEEDS=${SEEDS:-"1 2 3"}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$BUILD"
"$VERILATOR" --binary --timing --threads 1 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 -DFUNCTIONAL \
  --top-module hre_tb -Mdir "$BUILD/obj" \
  "$SOURCES"/rtl/hre_pkg.sv "$SOURCES"/rtl/common/*.sv "$SOURCES"/rtl/lane/*.sv "$SOURCES"/rtl/top/*.sv \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  tests/models/sg13g2_slgcp_1.v tests/models/sg13g2_mux2_2.v \
  "$SOURCES"/tb/hre_model.sv "$SOURCES"/tb/hre_tb.sv > "$BUILD/build.log" 2>&1 \
  || { echo "build failed, see $BUILD/build.log"; exit 1; }

# a run passes only with its summary, no error and BENCH PASS
misses=0
for seed in $SEEDS; do
  log="$BUILD/seed$seed.log"
  status=0
  "$BUILD/obj/Vhre_tb" +test=stop_restart +seed="$seed" +period_ns=8.3167 > "$log" 2>&1 || status=$?
  summary=$(grep -h "^stop-restart: .* beyond those flagged" "$log" || true)
  if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$log" || grep -q "^BENCH FAIL\|^ERROR" "$log" \
     || [ -z "$summary" ] || ! echo "$summary" | grep -q "^stop-restart: 0 events"; then
    echo "seed $seed: FAIL (exit $status) ${summary:-no summary}, see $log"
    misses=$((misses + 1))
  else
    echo "seed $seed: pass, $summary"
    grep -h "^stop-restart:" "$log" | grep -v "beyond those flagged"
  fi
done

echo "$misses of $(echo $SEEDS | wc -w) seeds failed"
[ $misses -eq 0 ]

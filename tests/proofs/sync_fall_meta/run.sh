#!/bin/sh
d=$(dirname "$0"); o=${PROOF_OUT:-build/mutant_proofs}/sync_fall_meta; mkdir -p "$o" && python3 "$d/mutate.py" rtl/common/hre_dual_edge_sync.sv > "$o/mutants.sv" && PROOF_DIR="$d" MUTANTS="$o/mutants.sv" exec sby -f --prefix "$o/run" "$d/sync_fall_meta.sby" "${1:-proof}"

#!/bin/sh
d=$(dirname "$0"); o=${PROOF_OUT:-build/mutant_proofs}/selector_map; mkdir -p "$o" && python3 "$d/mutate.py" rtl/lane/lane_selector.sv > "$o/mutants.sv" && PROOF_DIR="$d" MUTANTS="$o/mutants.sv" exec sby -f --prefix "$o/run" "$d/selector_map.sby" "${1:-proof}"

#!/bin/sh
d=$(dirname "$0"); o=${PROOF_OUT:-build/mutant_proofs}/window_stream; mkdir -p "$o" && python3 "$d/mutate.py" rtl/lane/lane_window.sv > "$o/mutants.sv" && PROOF_DIR="$d" MUTANTS="$o/mutants.sv" exec sby -f --prefix "$o/run" "$d/window_stream.sby" "${1:-proof}"

#!/bin/sh
d=$(dirname "$0"); o=${PROOF_OUT:-build/mutant_proofs}/ring_slot; mkdir -p "$o" && PROOF_DIR="$d" exec sby -f --prefix "$o/run" "$d/ring_slot.sby" "${1:-proof}"

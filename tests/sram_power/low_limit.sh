# a block power goal of 10 mW must fail the SRAM power check on its limit, not on its inputs
out=$(python3 scripts/sram_power.py "$@" --limit 10); test $? -eq 1 && printf '%s\n' "$out" | grep -q '^FAIL sram power: block [0-9.]* mW (check [0-9.]* mW) > 10 mW$'

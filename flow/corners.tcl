# the kit's corner names; the SRAM fast view is characterized at -55 C
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

# wires are timed 11% over the nominal extraction at the slow corner and 11% under it at the fast one
array set rc_factor {slow 1.11 typ 1.0 fast 0.89}

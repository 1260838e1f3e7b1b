/^ *hre_lane u_lane1 /,/;$/s/\.rst_lhc_n([^)]*)/.rst_lhc_n(rst_lhc_n)/

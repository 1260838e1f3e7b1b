s/^\( *\)entry_valid <= '0;/\1entry_valid <= entry_valid;/

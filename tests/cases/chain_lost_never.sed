s/^\( *lost *<= *\)!previous_fresh;/\11'b0;/

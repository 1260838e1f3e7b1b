s/^\( *assign lost_start *= *\)renumber && !previous_fresh;/\11'b0;/

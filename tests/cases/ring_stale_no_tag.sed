s/^\( *assign data_fresh = data_read \&\& data_primed\) \&\& .*;/\1;/

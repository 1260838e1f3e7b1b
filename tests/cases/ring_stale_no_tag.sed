s/^\( *assign fresh = data_read \&\& data_primed\) \&\& .*;/\1;/

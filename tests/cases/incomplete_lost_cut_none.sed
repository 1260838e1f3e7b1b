s/^\( *assign lost_cut *= *\)chain && !stream_fresh && lost;/\11'b0;/

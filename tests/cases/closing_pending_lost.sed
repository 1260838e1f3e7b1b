s/^\( *whole\[w\] = start_previous && past\[w\] && !window_fresh\[w\]\) && !stage_lost\[w\];/\1;/

s/^\( *whole\[w\] = start_previous && past\[w\]\) && !window_fresh\[w\]/\1/

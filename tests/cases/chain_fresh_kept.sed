s/^\( *\)window_fresh_next\[w\] = 1'b0;/\1window_fresh_next[w] = window_fresh[w];/

s/^\( *window_incomplete_next\[tail\] = \)1'b0;/\1window_incomplete[tail];/
